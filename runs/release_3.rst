Run release_3
=============

Commit ce42c36, from the ECO stage onwards, on the base stages (synthesis to
the final report) of run release_1. Between 298abe6, the commit of
release_1, and ce42c36 only the ECO stage changed (flow/eco.tcl, the new
flow/eco_swap.tcl, the eco target of flow.mk, and one procedure added to
flow/routed.tcl that the base stages do not call), so the base stages were
not run again. The ECO now repairs hold to the flow's 20 ps margin with
delay cells where flavour swaps cannot, routes the block again, and repeats
the swaps on the new route's parasitics. The stages ran on 8 threads in
/var/cache (build folder, not kept), then both sign-off runs with
``--release`` and the project's own checks, from the main checkout.

.. image:: release_3.png

The picture is the recovered block, coloured by unit as in release_1.png.

Stage times
-----------

=====================================  =========
stage                                  minutes
=====================================  =========
ECO: swaps, 145 delay cells, route     59.6
  of which detailed route              48.0
ECO: final report, swaps, report, GDS  11.0
recovery, report and GDS               8.2
views                                  3.0
own checks                             2.8
sign-off, both blocks side by side     12.7
=====================================  =========

The base stages took 93 minutes in release_1.

Hold margin
-----------

The ECO read the same start as release_1: 364 endpoints under 20 ps at the
fast corner, 118 of them macro inputs, worst 0.4 ps. Swaps to the margin
moved 754 cells to RVT and left 22 endpoints under it. Since those need a new
route, swaps then aimed at 25 ps (3,500 more cells), and repair_timing added
145 delay cells for the 155 endpoints still under 25 ps, reaching 25.0 ps.
The block was routed again from its guides (18,167 markers after the first
pass, 0 after the last). The final report extracted the new routing, and the
swaps on that SPEF found nothing left that a swap could mend::

   eco: hold at the fast corner, worst 0.4 ps, 364 endpoints under 20 ps, 118 of them macro inputs, worst 0.4 ps
   eco: after the placed flavour swaps setup 17.3 ps, hold 15.7 ps
   eco: after the guarded flavour swaps setup 17.3 ps, hold 15.7 ps
   [INFO RSZ-0046] Found 155 endpoints with hold violations.
       final |       0 |       9 |            0 |    +0.1% |  25.003 |   0.000 | u_update_sequencer/g_lane[2].u_lane/lane_seed_inc[19]$_DFFE_PP_/SI
   eco: 145 new cells, 0 cells resized or moved, 290 nets with new guides
   eco_routed: hold at the fast corner, worst 15.9 ps, 1 endpoints under 20 ps, 0 of them macro inputs
   eco: routed pass 0, setup 17.7 ps, hold 15.9 ps, 0 cells change flavour
   recover: hold at the fast corner, worst 15.9 ps, 1 endpoints under 20 ps, 0 of them macro inputs

.. list-table::
   :header-rows: 1

   * - figure (fast corner, flow timing)
     - before ECO
     - release_1 after ECO / recovery
     - release_3 after ECO / recovery
   * - worst hold slack (ps)
     - 0.4
     - 15.7 / 15.7
     - 15.9 / 15.9
   * - endpoints under 20 ps
     - 364
     - 22 / 23
     - 1 / 1
   * - macro inputs under 20 ps
     - 118
     - 2 / 2
     - 0 / 0
   * - setup at the slow corner (ps)
     - 25.2
     - 17.3 / 10.2
     - 17.7 / 10.0
   * - cells
     - 72,350
     - 72,350
     - 72,495

Sign-off's own tables (timing/MODE/CORNER/sta.tsv) agree: at FF, in func and
in shift, one endpoint is under 20 ps on each block and no macro input; at
SS and TT none is.

The one endpoint is the scan input of ``u_gradient_banks/rdata_q_odd[74]``,
fed straight from the QN of ``g_lane[1].u_lane/grad_term[24]`` (an LVT flop)
with no cell between them. The gated bank clock reaches the capture flop
25 ps after the lane's gated clock reaches the launch flop. The repair before
the route left every endpoint at 25.0 ps or more; after the route this one
read 15.9 ps (15.7 in release_1), and the swaps after the route changed no
cell. Why the repair left no delay cell on this net was not found in this
run; runs/release_4.rst gives the cause (the repair's global-route
parasitics) and the delay cell that release 1.2 puts on that pin.

Runs on the way
---------------

Each of these ran the ECO stage onwards on the base stages of run release_1,
on 8 threads.

eco_route_1 (a220f3c)
   The ECO added 20 delay cells where the swaps left hold under 20 ps, with
   every other cell locked (largest move 21 um), and routed incrementally:
   only the 40 touched nets lost their wires. The detailed router still
   worked over the whole block, 12.8 minutes a pass, with 627 and then 603
   markers (M1 and M2 spacing). In its third pass it stopped with DRT-1231 on
   pins of three nets that the ECO had not touched
   (``u_register_file/request_step[18]/SI`` among them).

release_2 (380b53b)
   The same 20 delay cells, then every signal wire destroyed and the block
   routed from its guides: 18,266 markers after the first pass, 0 after the
   last, in 49.0 minutes. The new route left 66 endpoints under 20 ps at FF
   (18 macro inputs, worst 16.1 ps), and the swaps after it 6 (one macro
   input at 18.5 ps, worst 15.3 ps). The ECO had extracted the new routing
   in its own session and written the database after it, which dropped the
   router's patches: sign-off failed routing (15,082 M2 minimum-area and
   4,192 M3 corner-spacing markers), drc and lvs on both blocks, where the
   router had reported none. Its own checks passed.

guard_probe (on the same base database)
   Swaps aimed above the margin before a route: at 25 ps they moved 4,362
   cells and left 157 endpoints under 25 ps at FF (16 macro inputs; 18 with
   no cell left to swap); at 30 ps they left 1,306 (62 macro inputs; 105).
   25 ps was taken, since 1,306 delay cells would crowd the route.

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
     - +0.018 / +0.263 / +0.313
     - +0.010 / +0.208 / +0.282
   * - hold slack, func, SS / TT / FF (ns)
     - +0.041 / +0.026 / +0.016
     - +0.041 / +0.026 / +0.016
   * - setup slack, shift, SS (ns), internal and output
     - +5.17 and +3.74
     - +4.96 and +3.61
   * - clock-pin slew at TT (ps, limit 60)
     - 36.8
     - 36.7
   * - port register skew, clk_core, worst corner (ns, limit 0.0588)
     - 0.041
     - 0.041
   * - data-pin slew, worst, SS (ns, limit 0.32)
     - 0.288
     - 0.284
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
     - 24.2%, 14.3%, 61.5% of 72,495
     - 6.5%, 4.1%, 89.4% of 72,495
   * - cell area (um2), utilization
     - 9,028.9, 56.9%
     - 9,028.9, 56.9%
   * - die area (um2, goal at most 27,463)
     - 27,462
     - 27,462
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%

Every check passed on both blocks (29 and 30, lock and record among them),
and frozen on the recovered block (24 items). The record check compared the
figures with the release_1 record, all 17 within its bounds. DRC ran the deck
on 58 of the 288 windows that the command draws and notes 30,515 markers in
17 rules that stock blocks also break. Routing found no violation. Two
``--record`` runs on the same databases wrote runs/signoff.csv (both
SIGNOFF PASS), and two more ``--release`` runs against that record ended in
SIGNOFF PASS as well (29 and 30 checks passed, lock and record among them).

The own checks passed on the recovered database: scan flush of 9 chains
(6,952 flops, 914 cycles), the four-state reset simulation on RTL, the
synthesized and the final netlist, and the Vt mix (SLVT 6.5%, RVT 89.4%).

Not run or not met
------------------

- The base stages were not run again for this record; release_1 ran them
  from a clean checkout at 298abe6.
- One endpoint stays under the 20 ps hold margin at FF (15.9 ps), as set out
  above. No macro input is under it.
- SRAM timing rests on the macros' typical view with a 10% derate and is an
  estimate. The DRC deck saw only the windows that the command drew.
- The chip-level IR drop was not analysed. The 1.14% holds from the M9 pins.
