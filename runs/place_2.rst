Placed timing and congestion
============================

The synth_2 netlist was placed with the corrected constraints (``make place``,
then ``make ci-flow`` on the result). The die is 234.90 x 117.45 um, and the
six macros stand in their columns on the south edge.

.. image:: place_2.png

The update lanes (green) fill the west region and the weights and moments
channel, the accumulate unit (orange) fills the gradient channel below the
gradient pins, and the register file (red) lies at the west edge beside the
register port. The drain and fill ports (purple) sit under their north pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, slow and fast corners, flow constraints
     - +0.078 ns
   * - setup TNS
     - 0
   * - hold WNS before the clock tree
     - -0.008 ns
   * - cells (with 4,012 taps)
     - 65,351
   * - standard-cell area without taps
     - 8,059 um2
   * - starting utilization (floorplan check)
     - 53.76%
   * - Vt mix without taps (SLVT, RVT, LVT)
     - 29.5%, 49.0%, 21.5%
   * - trial global route overflow
     - 0

The SLVT share fell from 35% at synthesis to 29.5% between synthesis and
detailed placement, where the floorplan's timing repair (which swaps Vt) and
repair_design ran.

Worst paths
-----------

Timed in the functional mode at the slow corner with 35 ps uncertainty, 5%
derates, ideal clocks and placement parasitics, the worst path has 78 ps of
slack. Of the 323 endpoints within 150 ps, all lie in the first or second
stage of the FP32 adders:

.. list-table::
   :header-rows: 1

   * - paths
     - slack (ps)
     - from, to
   * - 39
     - 78
     - lane weight_delay, u_weight_add stage 1
   * - 58
     - 81
     - lane grad_term, u_moment_add stage 1
   * - 51
     - 82
     - u_accumulate p1_operand, adder stage 1
   * - 33
     - 85
     - lane step_term, u_weight_add stage 1
   * - 52
     - 90
     - u_moment_add stage 1, stage 2
   * - 44
     - 112
     - u_accumulate adder stage 1, stage 2

The worst path runs through 21 cells in 1,035 ps::

   weight_delay[5][7]/QN (SDFHx1_ASAP7_75t_L)       75.1   75.1
   _1446_/Y (INVx1_ASAP7_75t_R)          fanout 10   72.5  147.5
   u_weight_add/_1923_/Y (XNOR2x1)       fanout 19   80.5  228.1
   ...
   u_weight_add/_2097_/Y (AO221x1)       fanout 11   89.3  510.5
   u_weight_add/place3862/Y (BUFx5)      fanout 26   71.1  581.5
   ...
   u_weight_add/_3059_/Y (XOR2x2)                    32.6 1034.7
   s1_total[24]/D                        required 1112.9, slack 78.2

About 150 ps go to the flop and the inverter that restores its true output,
which drives ten loads from an x1 inverter. The magnitude compare and the
shift amount take the next 360 ps (to 510 ps) through two gates of fanout 11
to 19, and the alignment and the 28-bit add take the remaining 520 ps. The
operand registers in front of each adder (weight_delay, grad_term,
p1_operand) feed the compare, both exponent differences and the shifter, so
duplicating them or registering the exponent difference earlier would give
the lanes the most margin before the clock tree adds its skew.

Congestion
----------

A trial global route of the placed database (no clock tree, stock layer
adjustment of 0.25) routed 62,190 nets with no overflow::

   Layer  Resource  Demand  Usage (%)
   M2       574613  178160     31.01%
   M3       756219  235571     31.15%
   M4       583558   63342     10.85%
   M5       619561   35591      5.74%
   M6       450960   33856      7.51%
   M7       455859    1118      0.25%
   Total   3440770  547638     15.92%

Not checked
-----------

Hold is repaired after the clock tree, so the -8 ps above is not a result.
Macro timing rests on the typical-only fakeram view with a 10% derate, so
every figure that passes through an SRAM is an estimate.
