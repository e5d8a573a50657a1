Clock tree to the plan
======================

The place_2 database was taken through the clock tree again with the
structure that the plan gives and that cts_1 lacked. The six SRAM clock pins
were taken off their gated nets before the build (``flow/cts_setup.tcl``)
and hung afterwards on the leaf net of their own bank-pair gate nearest to
the pin (``flow/cts.tcl``). Tree wires were estimated at M5 resistance
(19 ohm/um in place of the platform's 51), and the tree was built from
BUFx12 alone. The double width and spacing rule was put on every clock net
after repair.

The builder now sees three gated register nets and no macro trees::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 7 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2098 sinks.
   [INFO CTS-0010]  Clock net "u_weight_banks/gated_clk" has 128 sinks.
   [INFO CTS-0010]  Clock net "u_gradient_banks/gated_clk" has 256 sinks.

The seven sinks of the first net are the clock gates of the three bank pairs
and the four lanes. The macros went on leaf nets 6 to 52 um from their
drivers::

   u_gradient_banks/g_wide.u_odd/u_macro/clk on clknet_leaf_5_u_gradient_banks\/gated_clk, 52.5 um from its driver
   u_weight_banks/g_narrow.u_even/u_macro/clk on clknet_4_1_0_u_weight_banks\/gated_clk, 6.4 um from its driver

Arrivals
--------

Clock arrivals at the slow corner, placement parasitics, measured on
4_cts.odb after repair:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
   * - free registers
     - 2,090
     - 341
     - 359
     - 383
   * - lane 0 to 3 registers
     - 4 x 1,046
     - 317
     - 354 to 358
     - 368
   * - gradient bank registers
     - 258
     - 344
     - 355
     - 374
   * - weight and moment bank registers
     - 260
     - 350
     - 371 to 376
     - 389
   * - SRAM clock pins
     - 6
     - 387
     - 394
     - 405
   * - clock gates
     - 7
     - 157
     - 195
     - 261

The clk_core registers now lie within 72 ps of each other. Measured the same
way, the cts_1 database spreads them from 355 to 502 ps, with the lane means
36 ps apart and the macros at 431 to 476 ps. In cts_2 the SRAMs are clocked
16 to 45 ps after the mean of their bank's registers. The gated branches are
balanced against the free registers to within 20 ps of their means. The
clk_cfg tree has an insertion delay of 50 to 118 ps over both corners.
``report_clock_latency`` over both corners reads 155 to 405 ps for clk_core,
its minimum being the fast one.

Repair
------

Before repair the worst slack was -62.8 ps setup, only at the enables of the
four lane clock gates (the gates sit 160 ps earlier in the tree than the
registers that drive their enables), and -83.7 ps hold at 6,775 endpoints,
nearly all scan inputs. Six resized cells met setup, and hold repair at both
corners with a 20 ps margin ended clean::

   [INFO RSZ-0046] Found 6775 endpoints with hold violations.
       final |       0 |   10903 |            0 |    +5.7% |  20.001 |   0.000 | u_drain_port/buffer[2][20]$_DFFE_PP_/SI
   worst slack max 13.94
   worst slack min 4.94

.. list-table::
   :header-rows: 1

   * - figure
     - cts_1
     - cts_2
   * - clk_core register latency, slow corner, M5 estimate (ps)
     - 355 to 502
     - 317 to 389
   * - SRAM clock pins, same (ps)
     - 431 to 476
     - 387 to 405
   * - setup WNS after repair, both corners (ns)
     - -0.064
     - +0.014
   * - hold WNS after repair, both corners (ns)
     - -0.123
     - +0.005
   * - hold buffers
     - about 16,000
     - 10,903
   * - standard cells without taps
     - 77,781
     - 73,513
   * - their area (um2)
     - 9,460
     - 9,078
   * - Vt mix (SLVT, LVT, RVT)
     - not measured
     - 25.0%, 19.1%, 55.9%
   * - step time
     - 16.5 min
     - 7.2 min

The worst functional setup path at the slow corner has 51 ps of slack, in
the first stage of the lane 1 weight adder, as at placement.

Open
----

Most hold buffers serve scan inputs. The chains are stitched by placement
without regard to the tree, so a neighbour on another leaf can be clocked
up to 40 ps later. Ordering the chains by leaf net would remove most of
them, and was not tried.
