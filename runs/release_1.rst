Release 1.0: one make signoff of the release commit
===================================================

``make signoff`` was run on commit 298abe6 in a clean clone of main with an
empty build folder (RTL of c96497b, unchanged since freeze). Against
signoff_4 it adds the locked outline goal, hold repair to the flow's 20 ps
margin in the ECO stage, the per-mode constraint views, sign-off with the
release bars, and the testbench's new checks with the project macro model.
The command ran for 123 minutes on 8 threads and ended with exit status 0.
Both sign-off runs ended in SIGNOFF PASS with ``--release``, and the own
checks passed. Each block was then run once more with ``--record`` on the
same databases, which wrote runs/signoff.csv and also ended in SIGNOFF PASS.

.. image:: release_1.png

The picture is the recovered block, coloured as in signoff_4: update lanes
(green), accumulate unit (orange), drain and fill ports (violet), register
file (red), macros (blue). Grey is fill, taps and the hold buffers.

Stage times
-----------

==================  =========
stage               minutes
==================  =========
synthesis           3.3
floorplan           1.6
global placement    3.5
resize, detailed    3.3
clock tree          6.9
global route        9.7
detailed route      54.6
final report        5.5
ECO and report      7.9
recovery and report 9.0
views               2.7
sign-off, own       14.3
==================  =========

The flow stages through the base final report gave the same results as in
signoff_4 (18,568 router violations after the first pass, 0 at the end,
setup +25.2 ps and hold +0.4 ps at the ECO's start).

Hold margin
-----------

The ECO stage read 364 endpoints under the 20 ps margin at the fast corner,
118 of them macro inputs, and none at the slow corner. It moved 754 cells on
those paths to RVT where their setup slack exceeded 60 ps, and added no
cell::

   eco: hold at the fast corner, worst 0.4 ps, 364 endpoints under 20 ps, 118 of them macro inputs, worst 0.4 ps
   eco: pass 0, setup 25.2 ps, hold 0.4 ps, 738 cells change flavour
   eco: pass 1, setup 17.3 ps, hold 15.8 ps, 16 cells change flavour
   eco: hold at the fast corner, worst 15.7 ps, 22 endpoints under 20 ps, 2 of them macro inputs, worst 19.0 ps
   recover: hold at the fast corner, worst 15.7 ps, 23 endpoints under 20 ps, 2 of them macro inputs, worst 18.9 ps

.. list-table::
   :header-rows: 1

   * - figure (fast corner, flow timing)
     - before ECO
     - after ECO
     - after recovery
   * - worst hold slack (ps)
     - 0.4
     - 15.7
     - 15.7
   * - endpoints under 20 ps
     - 364
     - 22
     - 23
   * - macro inputs under 20 ps (worst, ps)
     - 118 (0.4)
     - 2 (19.0)
     - 2 (18.9)
   * - setup at the slow corner (ps)
     - 25.2
     - 17.3
     - 10.2

Every cell on the 22 remaining paths is RVT already, so swaps can do no
more. The two macro inputs (moment odd wd_in[8], weight even wd_in[26]) are
fed from fill port registers clocked 53 ps before the macro clock pin, and
the macro's typical view asks 50 ps of hold. The other 20 are scan inputs of
the bank capture registers, fed straight from lane registers through up to
three hold buffers, and the gated bank clock reaches the capture register
about 49 ps after the lane's clock. Reaching the margin there needs new
delay cells. A trial that added 20 hold buffers on the signoff_4 database
(build/flow6) began its incremental detailed route with 627 spacing markers
on M1 and M2 and cleared 24 in the first 12-minute iteration, so it was
stopped, and the ECO stage keeps new cells for real misses. Recovery ended
one endpoint more under the margin and the worst macro input 0.1 ps lower,
from the load changes of swaps off those paths.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - verdict, with --release
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func, SS / TT / FF (ns)
     - +0.017 / +0.308 / +0.356
     - +0.010 / +0.227 / +0.312
   * - hold slack, func, SS / TT / FF (ns)
     - +0.040 / +0.026 / +0.016
     - +0.041 / +0.026 / +0.016
   * - setup slack, shift, SS (ns), internal and output
     - +5.17 and +3.74
     - +4.96 and +3.61
   * - clock-pin slew at TT (ps, limit 60)
     - 36.1
     - 36.0
   * - port register skew, clk_core, worst corner (ns, limit 0.0588)
     - 0.040
     - 0.040
   * - data-pin slew, worst, SS (ns, limit 0.32)
     - 0.285
     - 0.281
   * - static IR drop, VDD and VSS (limit 2%)
     - 1.14% and 1.02%
     - 1.14% and 1.02%
   * - power, workload at TT (mW)
     - 61.97
     - 61.26
   * - leakage at TT (mW), sum over instances
     - 0.992
     - 0.831
   * - standard cells (SLVT, LVT, RVT)
     - 24.5%, 19.0%, 56.6% of 72,350
     - 6.0%, 4.2%, 89.8% of 72,350
   * - die area (um2, goal at most 27,463)
     - 27,462
     - 27,462
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%

Every check passed on both blocks, gatesim with the project macro model
among them, and frozen on the recovered block (24 items, no change). The
record check compared the figures with the signoff_4 record, all 17 within
its bounds. DRC ran the deck on 58 of the 288 windows that the command draws
and notes 30,491 markers in 17 rules that stock blocks also break. The
release run was made in a clone with no limits lock beside it, so its lock
check read N/A. The two ``--record`` runs were made from the main checkout
at the same commit, where the lock check passed. Two more runs with
``--release`` from the main checkout on the same databases, against the new
record, ended in SIGNOFF PASS as well (29 and 30 checks passed, lock and
record among them).

The own checks passed on the recovered database: scan flush of 9 chains
(6,952 flops, 914 cycles), the four-state reset simulation on RTL, the
synthesized and the final netlist, and the Vt mix (SLVT 6.0%, RVT 89.8%).
The views folder holds wue_func.sdc and wue_shift.sdc beside the Liberty,
SPEF, LEF, GDS and netlist views.

Worst paths of the recovered block
----------------------------------

Taken from the sign-off reports (timing/MODE/CORNER/sta.tsv and setup.rpt).

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - u_accumulate/p1_partial[119]
     - u_accumulate/lanes[3].adder/s1_total[20]
     - 0.0102
   * - u_accumulate/lanes[1].adder/s1_total[5]
     - u_accumulate/lanes[1].adder/sum[20]
     - 0.0102
   * - g_lane[1].u_lane/u_weight_add/s1_total[17]
     - g_lane[1].u_lane/u_weight_add/sum[3]
     - 0.0102
   * - g_lane[3].u_lane/weight_delay[5][11]
     - g_lane[3].u_lane/u_weight_add/s1_total[20]
     - 0.0105
   * - u_accumulate/p1_partial[25]
     - u_accumulate/lanes[0].adder/s1_total[27]
     - 0.0106

All five are the two stages of the FP32 adders, in the accumulate unit and
in the lanes' weight adders. The first is 28 cells deep at SS, from the
exponent compare through the alignment to the carry chain. They sit at the
10 ps setup margin that leakage recovery keeps, because recovery swaps to RVT
until a path reaches it; the closed block had 17.3 ps on the moment adder.
Next to try is a recovery margin of 20 ps for the adder stages alone, which
costs leakage only on their cones.

.. list-table:: Hold at FF, func and shift (the same five)
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - g_lane[0].u_lane/weight_delay[1][5]
     - u_weight_banks/rdata_q_odd[3] (SI)
     - 0.0157
   * - g_lane[1].u_lane/grad_term[24]
     - u_gradient_banks/rdata_q_odd[74] (SI)
     - 0.0157
   * - g_lane[0].u_lane/grad_term[2]
     - u_moment_banks/rdata_q_odd[24] (SI)
     - 0.0163
   * - g_lane[0].u_lane/moment_term[4]
     - u_moment_banks/rdata_q_odd[22] (SI)
     - 0.0165
   * - g_lane[0].u_lane/grad_term[25]
     - u_moment_banks/rdata_q_odd[39] (SI)
     - 0.0168

All five are scan connections from lane registers into the bank capture
registers, whose gated clock arrives about 49 ps later. The cells are RVT
already. Next to try is stitching the chains in clock-arrival order, which
also removes most of the 10,441 hold buffers after the tree, or a routed ECO
of delay cells once the incremental route above is understood.

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - rst_cfg_n
     - cfg_rdata[13]
     - 3.615
   * - rst_cfg_n
     - cfg_rdata[11]
     - 3.617
   * - rst_cfg_n
     - cfg_rdata[12]
     - 3.618
   * - rst_cfg_n
     - cfg_rdata[10]
     - 3.636
   * - rst_cfg_n
     - cfg_rdata[8]
     - 3.638

In shift mode the reset pins are timed inputs through the synchronizer
bypass, at 10 ns with the port budgets of the limits. The paths have more
than a third of the period to spare, and nothing is planned for them.

Not run or not met
------------------

- Hold at FF stays under the 20 ps margin on 23 endpoints of the recovered
  block (worst 15.7 ps, macro inputs 18.9 ps), as set out above.
- SRAM timing rests on the macros' typical view with a 10% derate and is an
  estimate. The DRC deck saw only the windows that the command drew.
- The chip-level IR drop was not analysed. The 1.14% holds from the M9 pins.
- gatesim of the release run used the macro model of the testbench. No other
  macro model was simulated.
