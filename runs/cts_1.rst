First clock tree
================

The place_2 database was taken through the stock tree builder (``make cts``)
to try the repair hook, which reads the constraints again with the tree built
and then repairs setup and hold at both corners. The hook ran to its end, but
the tree it was given is not one that closes.

The repair reported::

   [INFO RSZ-0046] Found 7831 endpoints with hold violations.
       final |  2 |  180 |  0 |  +8.1% | -123.401 | -8488.691 | u_moment_banks/read_pending[0]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -63.96
   worst slack min -122.87

The cell count rose from 65,351 to 81,794, nearly all of it hold buffers, and
the repair took 14 minutes. Timed afterwards at the slow corner alone, the
clk_core registers spread from 204 ps (the gradient bank's clock gate) to 541
ps of latency::

   Clock clk_core
     540.8 source latency u_accumulate/issue_row[0]$_DFF_P_/CLK ^
    -203.6 target latency u_gradient_banks/u_clock_gate/u_icg/CLK ^
      35.0 clock uncertainty
     372.2 setup skew

Cause
-----

The builder put the six macros on trees of their own (``clk_core`` for
macros, 7 sinks, and one per bank-pair gate) and balanced the gated lane and
bank branches against the free registers only coarsely. Most hold failures
are scan shift paths from a free or lane register into a bank-pair register,
whose clock arrives later.

Next
----

.. list-table::
   :header-rows: 1

   * - figure
     - place_2
     - cts_1
   * - setup WNS (ns)
     - +0.078
     - -0.064
   * - hold WNS (ns)
     - -0.008
     - -0.123
   * - cells
     - 65,351
     - 81,794
   * - standard-cell area without taps (um2)
     - 8,059
     - 9,460

The tree needs the macro clock pins moved onto the register tree after
clock_tree_synthesis, clock wires estimated at M5 resistance, and a look at
the skew of the gated branches before any hold repair. None of this was tried
here.
