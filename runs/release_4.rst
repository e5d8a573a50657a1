Run release_4
=============

Commit 98fe161, built by one ``make signoff`` in a clean clone with an empty
build folder: synthesis, the base stages, the ECO, leakage recovery, GDS,
the hand-off views, both sign-off runs with ``--release`` and the project's
own checks, on 8 threads. ``make signoff`` exited 0 after 153.5 minutes.
Release 1.2 is this commit. Between ce42c36 (release 1.1, run release_3) and
98fe161 only the ECO stage changed (flow/eco.tcl and three procedures added to
flow/routed.tcl): an endpoint under the guarded hold margin whose worst hold
path the repair leaves as it was now gets a delay cell in front of its pin.

.. image:: release_4.png

The picture is the recovered block, coloured by unit as in release_1.png.

Stage times
-----------

=====================================  =========
stage                                  minutes
=====================================  =========
synthesis                              2.4
floorplan                              1.7
global placement                       3.5
resize, detailed placement             3.4
clock tree                             6.9
global route                           7.6
detailed route                         46.6
final report and GDS                   5.0
ECO: swaps, 170 delay cells, route     47.2
  of which detailed route              37.5
ECO: final report, swaps, report, GDS  9.0
recovery, report and GDS               6.7
views                                  2.4
sign-off, both blocks side by side     11.1
  own checks, alongside                2.1
=====================================  =========

The base stages gave the same results as in release_1 (18,568 router
violations after the first pass, 0 at the end; setup +25.2 ps and hold
+0.4 ps at the start of the ECO).

Hold margin
-----------

The ECO read the same start as release_1 and release_3, and its swaps and
repair did the same as in release_3 (145 delay cells from repair_timing).
What is new is the check after the repair: 25 endpoints under 25 ps on the
extracted routing had a worst hold path with no new or resized cell, and each
got an HB4xp67 in front of its pin. Among them were the scan input that
release_3 left at 15.9 ps and nine macro data inputs. The block was routed
again from its guides (18,319 markers after the first pass, 0 after the
last). On the new route's parasitics setup read -7.9 ps at SS, and 12 cells
moved to SLVT brought it to +11.9 ps; one cell went back to RVT for hold::

   eco: hold at the fast corner, worst 0.4 ps, 364 endpoints under 20 ps, 118 of them macro inputs, worst 0.4 ps
   eco: after the guarded flavour swaps setup 17.3 ps, hold 15.7 ps
   [INFO RSZ-0046] Found 155 endpoints with hold violations.
   eco: u_gradient_banks/rdata_q_odd[74]$_DFFE_PP_/SI at 15.7 ps of hold, path unchanged by the repair, delay cell eco_hold_0, 27.2 ps before and 76.9 ps after it on the repair's parasitics
   eco: 25 delay cells at endpoints under 25 ps whose path the repair left as it was
   eco: 170 new cells, 0 cells resized or moved, 340 nets with new guides
   eco_routed: hold at the fast corner, worst 21.8 ps, 0 endpoints under 20 ps, 0 of them macro inputs
   eco: routed pass 0, setup -7.9 ps, hold 21.8 ps, 12 cells change flavour
   eco: end setup 11.9 ps, hold 21.8 ps
   recover: hold at the fast corner, worst 21.5 ps, 0 endpoints under 20 ps, 0 of them macro inputs

.. list-table::
   :header-rows: 1

   * - figure (fast corner, flow timing)
     - before ECO
     - release_3 after ECO / recovery
     - release_4 after ECO / recovery
   * - worst hold slack (ps)
     - 0.4
     - 15.9 / 15.9
     - 21.8 / 21.5
   * - endpoints under 20 ps
     - 364
     - 1 / 1
     - 0 / 0
   * - macro inputs under 20 ps
     - 118
     - 0 / 0
     - 0 / 0
   * - setup at the slow corner (ps)
     - 25.2
     - 17.7 / 10.0
     - 11.9 / 10.0
   * - cells
     - 72,350
     - 72,495
     - 72,520

Sign-off's own tables (timing/MODE/CORNER/sta.tsv) agree: no endpoint is
under 20 ps at any corner, in func or in shift, on either block. The worst
hold is 21.8 ps (closed) and 21.5 ps (recovered) at FF, both scan inputs of
bank capture registers; the worst macro input is 22.2 ps (closed, weight
even wd_in[42]) and 22.9 ps (recovered, weight even wd_in[47]) at FF.

Why release_3 left one endpoint
   repair_timing reads the extracted parasitics of a net it has not changed
   only until the incremental global route estimates that net again, and the
   global route puts more capacitance on a short net: on the flop output
   that feeds ``u_gradient_banks/rdata_q_odd[74]``, 11.7 fF against 7.3 fF
   extracted, which reads 8.5 ps more clock-to-output and 9.7 ps more hold
   (probe below). The repair so read that endpoint as met and added no cell.
   The check after the repair now finds such endpoints from the paths
   themselves.

Runs on the way
---------------

Each ran the ECO stage up to the start of detailed routing, on the base
stages of run release_1, on 8 threads, with a copy of flow/eco.tcl that
printed the slack of that scan input before writing the database.

eco_probe_1 (a382af5)
   Each endpoint judged by its extracted slack plus the repair's gain, both
   read in the same session. The reading before the repair still came from
   the SPEF, so the gain came out as the parasitics' difference and no
   delay cell was added.

gr_probe (uncommitted script, release_1's routed base)
   One endpoint read on the SPEF (12.6 ps), after global_route
   -start_incremental (12.6 ps) and after estimate_parasitics
   -global_routing (22.3 ps). This gave the figures above.

eco_probe_2 (8b5140f)
   estimate_parasitics -global_routing before the repair. The repair then
   worked on global-route parasitics throughout: 182 endpoints, 171 buffers,
   then 116 delay cells from the check, and setup read -19.5 ps before the
   route. Not taken.

eco_probe_3 (98fe161)
   The check of this commit: 145 repair cells as in release_3, 25 delay
   cells, every endpoint at 25.0 ps or more and setup +17.2 ps before the
   route. The release run repeated these figures exactly.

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
     - +0.012 / +0.258 / +0.308
     - +0.010 / +0.205 / +0.278
   * - hold slack, func, SS / TT / FF (ns)
     - +0.051 / +0.034 / +0.022
     - +0.058 / +0.036 / +0.022
   * - setup slack, shift, SS (ns), internal and output
     - +5.16 and +3.73
     - +4.95 and +3.61
   * - clock-pin slew at TT (ps, limit 60)
     - 37.5
     - 37.4
   * - port register skew, clk_core, worst corner (ns, limit 0.0588)
     - 0.040
     - 0.040
   * - data-pin slew, worst, SS (ns, limit 0.32)
     - 0.301
     - 0.298
   * - static IR drop, VDD and VSS (limit 2%)
     - 1.14% and 1.02%
     - 1.14% and 1.02%
   * - power, workload at TT (mW)
     - 61.89
     - 61.27
   * - leakage at TT (mW), sum over instances
     - 0.983
     - 0.835
   * - standard cells (SLVT, LVT, RVT)
     - 24.2%, 14.3%, 61.5% of 72,520
     - 6.5%, 4.1%, 89.4% of 72,520
   * - cell area (um2), utilization
     - 9,031.4, 56.9%
     - 9,031.4, 56.9%
   * - die area (um2, goal at most 27,463)
     - 27,462
     - 27,462
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%

In the clean clone every check that applies passed on both blocks (28 and
29), record among them; frozen passed on the recovered block (24 items). The
record check compared the figures with the record of release_3, all 17
within its bounds. The lock check found no locked copy to compare against
from the clone and reported itself not applicable there; the ``--record``
runs from the main checkout on the same databases ran it and passed (see
below). DRC ran the deck on 58 of the 288 windows that the command draws and
notes 30,557 markers in 17 rules that stock blocks also break. Routing found
no violation.

Two ``--record`` runs from the main checkout on the databases of the clean
build wrote runs/signoff.csv; both ended in SIGNOFF PASS (28 and 29 checks
passed, lock among them), and two more ``--release`` runs against that record
ended in SIGNOFF PASS as well (29 and 30 checks passed, lock and record among
them). The own checks passed on the recovered database: scan flush
of 9 chains (6,952 flops), the four-state reset simulation on RTL, the
synthesized and the final netlist, and the Vt mix (SLVT 6.5%, RVT 89.4%).

Worst paths of the recovered block
----------------------------------

Taken from the sign-off reports (timing/MODE/CORNER/sta.tsv).

.. list-table:: Setup at SS, func
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - g_lane[0].u_lane/grad_term[23]
     - g_lane[0].u_lane/u_moment_add/s1_total[27]
     - 0.0100
   * - g_lane[1].u_lane/grad_term[18]
     - g_lane[1].u_lane/u_moment_add/s1_total[20]
     - 0.0100
   * - g_lane[2].u_lane/grad_term[30]
     - g_lane[2].u_lane/u_moment_add/s1_total[20]
     - 0.0103
   * - u_accumulate/p1_partial[60]
     - u_accumulate/lanes[1].adder/s1_total[20]
     - 0.0104
   * - u_accumulate/lanes[3].adder/s1_total[10]
     - u_accumulate/lanes[3].adder/sum[5]
     - 0.0108

All five are the first or second stage of the FP32 adders, in the lanes'
moment adders and in the accumulate unit. They sit at the 10 ps setup margin
that leakage recovery keeps. The closed block has 11.9 ps on the moment adder
of lane 3; the new route lost setup there and the ECO's swaps to SLVT won it
back to the margin. Next to try is a recovery margin of 20 ps for the adder
stages alone.

.. list-table:: Hold at FF, func and shift (the same five)
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - g_lane[1].u_lane/moment[5]
     - u_moment_banks/rdata_q_even[11] (SI)
     - 0.0215
   * - u_drain_port/buffer[1][17]
     - u_weight_banks/rdata_q_odd[22] (SI)
     - 0.0219
   * - g_lane[1].u_lane/moment_term[18]
     - u_moment_banks/rdata_q_odd[11] (SI)
     - 0.0219
   * - g_lane[1].u_lane/moment[3]
     - u_moment_banks/rdata_q_even[13] (SI)
     - 0.0220
   * - u_drain_port/buffer[0][17]
     - u_weight_banks/rdata_q_even[24] (SI)
     - 0.0222

All five are scan connections into the bank capture registers, whose gated
clock arrives later than the lane's and the drain port's. Each is above the
20 ps margin. Next to try is stitching the chains in clock-arrival order,
which would also remove most of the 10,441 hold buffers after the tree.

.. list-table:: Setup at SS, shift
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
   * - rst_cfg_n
     - cfg_rdata[13]
     - 3.610
   * - rst_cfg_n
     - cfg_rdata[11]
     - 3.613
   * - rst_cfg_n
     - cfg_rdata[12]
     - 3.617
   * - rst_cfg_n
     - cfg_rdata[10]
     - 3.634
   * - rst_cfg_n
     - cfg_rdata[8]
     - 3.635

In shift mode the reset pins are timed inputs through the synchronizer
bypass, as in release_1, with more than a third of the period to spare.

Not run or not met
------------------

- SRAM timing rests on the macros' typical view with a 10% derate and is an
  estimate. The DRC deck saw only the windows that the command drew.
- The chip-level IR drop was not analysed. The 1.14% holds from the M9 pins.
- The ECO routes the whole block again (37.5 minutes of detailed route),
  since an incremental route stopped on pins without an access point
  (run eco_route_1).
- The probes above stopped before detailed routing; only the release run
  routed the change.
