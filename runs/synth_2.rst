First synthesis count
=====================

The complete RTL was synthesized at the slow corner (``make synth``, flow
variant ``base``) with hierarchy kept, the stock adder map removed, the quick
ABC pass of the generic script switched off, and LVT, RVT and SLVT offered
to ABC. Every DFFHQN flop was then swapped for its SDFH twin. The first run
(synth_1) gave 64,004 cells and 8,327 um2. The run below (synth_2) followed
an edit of ``wue_mode_control`` and is the netlist that was placed.

Cells by unit
-------------

Counts are taken from ``1_synth.odb``, so flops are already scan flops.
Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - update lane (each of 4)
     - 10,582
     - 1,046
     - 1,387
   * - u_accumulate
     - 10,593
     - 990
     - 1,307
   * - u_drain_port
     - 2,410
     - 416
     - 328
   * - u_gradient_port
     - 1,454
     - 279
     - 202
   * - u_gradient_banks
     - 1,090
     - 258
     - 158
   * - top level
     - 1,420
     - 1
     - 141
   * - u_register_file
     - 835
     - 153
     - 118
   * - u_update_sequencer (without lanes)
     - 981
     - 41
     - 105
   * - u_mode_control
     - 604
     - 138
     - 90
   * - u_moment_banks, u_weight_banks (each)
     - 550
     - 130
     - 85
   * - u_weight_port
     - 467
     - 84
     - 62
   * - u_fill_port
     - 291
     - 139
     - 58
   * - reset synchronizers (4)
     - 28
     - 8
     - 4
   * - total
     - 63,600
     - 6,951
     - 8,289

The total is 27% over the planned 50,000 cells, mostly in the lanes (10,600
against 6,500 planned) and within the specification's ceiling of 100,000. Of
the 63,600 cells 47% are RVT, 35% SLVT and 18% LVT. The SLVT share is over
the final limit of 32% before any recovery.

Floorplan derived from it
-------------------------

The floorplan hook reported::

   [INFO FLW-0910] netlist after scan swap: 6951 flops, 8289.3 um2 of standard cells, 5617.9 um2 of macros
   [INFO FLW-0911] die 234.900 x 117.450 um, 419 rows, about 4153 taps, starting utilization 53.78%

The floorplan check measured 53.76% with the 117.0 um2 of taps that tapcell
placed (4,012 cells). The lane files did not change between synth_1 and
synth_2, yet a lane went from 10,688 to 10,582 cells, so the outline can move
by a row between syntheses of the same RTL.
