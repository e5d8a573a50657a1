Run release_10
==============

Commit 2474bff, built by one ``make signoff`` in a clean clone with an empty
build folder, the locked files beside it, on 8 threads: synthesis, the base
stages with the spare cells, the ECO, leakage recovery, GDS, the hand-off
views, both sign-off runs with ``--release`` and the project's own checks.
``make signoff`` exited 0 after 103 minutes, with both blocks in SIGNOFF
PASS against release 1.3's record. Two ``--record`` runs on its databases
followed from the main checkout and wrote release 1.4's record. The
metal-only trial ran on the same databases afterwards (runs/spare_trial_1.rst).

.. image:: release_10.png

The picture is the recovered block. The black frames are the 57 spare
groups.

Spare cells
-----------

The spares were created after global placement and passed their check on
the placed block in CI and on the recovered block among the own checks::

   [INFO FLW-0950] spares: 57 groups of 18 cells on a 20.91 x 18.81 um grid
   spares: 57 groups, 1026 cells, 1.61% of 63825 standard cells, nearest neighbour at most 21.1 um, every one of 6959 registers within 21.0 um of a group, flops on clk_cfg 4, clk_core 110

The share is 1.61% of the routed block's 63,825 cells and 1.68% of the
61,211 cells at global placement, before the tree and hold repair. Their
leakage at TT is 0.12 uW on either block, about 0.01% of the block's
(scripts/spare_leakage.tcl, which times the cells alone, without the
macros). Their cell area is 122.2 um2.

Scan chains and hold repair
---------------------------

::

   scan chains by placement, flops/crossings: 849/492 849/516 849/499 850/528 849/521 849/491 849/469 850/560 158/91
   scan chains in tree order, flops/crossings: 849/74 849/82 849/75 850/75 849/84 849/80 849/73 850/73 158/15
   [INFO RSZ-0046] Found 1076 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1199 hold buffers.
   [INFO RSZ-0046] Found 46 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 48 hold buffers.

ECO
---

Flavour swaps met both margins on this base, so the ECO added no cell,
routed no net and kept every wire of the base route::

   eco: start setup 12.8 ps, hold -8.7 ps
   eco: hold at the fast corner, worst -8.7 ps, 35 endpoints under 5 ps, 35 of them macro inputs, worst -8.7 ps
   eco: placed pass 0, setup 12.8 ps, hold -8.7 ps, 86 cells change flavour
   eco: after the placed flavour swaps setup 12.8 ps, hold 5.5 ps
   eco: no net was routed
   compare_wires: 0 of them rerouted
   PASS wires: every other signal net has the wires of the base route

Sign-off's [frozen] check judged the closed block against the base route
and passed placement, clock tree, pins, pin order and outline with no
change, with cells_added 0, cells_resized 86 and nets_rerouted 0. The route
of the changed nets alone was measured on release 1.3's change of 9 cells
and 18 nets (runs eco_route_2 and eco_route_3): 0.9 minutes of detailed
route and 2.0 minutes of marker clean-up, against 40.4 minutes in
release_9, and the metal-only trial routed its 3 nets in 0.7 minutes on
these databases.

Stage times
-----------

=====================================  =========
stage                                  minutes
=====================================  =========
synthesis                              2.5
floorplan                              1.4
global placement and spares            3.0
resize, detailed placement             3.5
clock tree                             6.4
global route                           6.1
detailed route                         41.5
  of which the router                  38.9
final report and GDS                   5.1
ECO: swaps, no route                   1.3
ECO: final report, swaps, report, GDS  10.2
recovery, report and GDS               7.6
views                                  2.5
own checks, both sign-off runs         12.0
total (make signoff)                   103
=====================================  =========

The times are the log files' dates. The clock tree and global route took
longer than in release_9 because a trial run of the flow shared the
machine during them.

Sign-off
--------

Excerpt of ``make signoff``'s output, the own checks and the end of each
``--release`` run::

   PASS scan flush: 9 chains, 6952 flops, 914 cycles, at least 65 bits each, 114 spare flops off the chains
   PASS reset X check: 6 control outputs known at 330 samples over 300 ns after a 32.0 ns reset
   PASS Vt mix: SLVT 7.2%, LVT 4.9%, RVT 87.9% of 63825 cells (SLVT at most 32%, RVT at least 30%)
   own checks passed: scan-flush reset-x reset-x-synth reset-x-layout vt-mix spares
   SIGNOFF PASS wue: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wue_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - verdict, with --release
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func, SS / TT / FF (ns)
     - +0.013 / +0.273 / +0.325
     - +0.010 / +0.220 / +0.294
   * - hold slack, func, SS / TT / FF (ns)
     - +0.005 / +0.011 / +0.005
     - +0.028 / +0.019 / +0.008
   * - worst SRAM input hold, SS / TT / FF, func and shift (ps)
     - 76.9 / 43.0 / 20.5
     - 115.5 / 59.6 / 22.4
   * - setup slack, shift, SS (ns)
     - +3.66
     - +3.61
   * - clock-pin slew at TT (ps, limit 60)
     - 36.4
     - 36.3
   * - port register skew, clk_core (ns, limit 0.0588)
     - 0.030
     - 0.030
   * - static IR drop, VDD (limit 2%)
     - 1.14%
     - 1.14%
   * - power, workload at TT (mW)
     - 61.47
     - 60.72
   * - leakage at TT (mW)
     - 0.994
     - 0.834
   * - standard cells (SLVT, LVT, RVT)
     - 27.9%, 22.5%, 49.6% of 63,825
     - 7.2%, 4.9%, 87.9% of 63,825
   * - cell area (um2), utilization
     - 8,483.2, 54.8%
     - 8,483.2, 54.8%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%

The table is read from the ``--release`` runs' report.json, and the hold of
the endpoints from their timing tables (sta.tsv of each mode and corner).
No SRAM input is under 20 ps of hold at any corner in either mode.

Miss: the routed hold margin on the closed block
------------------------------------------------

Outside the SRAM inputs, every endpoint of the recovered block, the one
handed off, has 8.1 ps of hold or more. On the closed block three endpoints
lie under the routed margin of 5 ps, though none under 0:

===========================================================  ============  ======  =======
endpoint                                                     from          corner  hold
===========================================================  ============  ======  =======
u_update_sequencer/g_lane[3].u_lane/u_moment_add/sum[29]/SI  scan_in[4]    SS      4.81 ps
u_gradient_port/entry_data[1][81]/D                          grad_data[81] FF      4.87 ps
u_fill_port/beat_valid/D                                     fill_valid    FF      4.99 ps
===========================================================  ============  ======  =======

The first is the head of chain 4, behind the port buffer of scan_in[4], and
the other two are registers behind input ports. Sign-off times these paths
from the ports' external delay, which starts at the port registers' mean
clock arrival (0.295 ns at SS). The ECO's own timing read the closed block
as met, with 18.0 ps of hold at the slow corner and 5.5 ps at the fast one
at its worst, so for these port paths the flow and sign-off differ by up to
13 ps at SS. Why was not found in this run. Next to try is reading the
constraints after the parasitics in the flow's routed sessions, so that the
port budgets start from the propagated clock arrival as in sign-off, or
aiming the ECO's swaps 1 ps above the margin on endpoints behind input
ports.

Worst paths
-----------

``make worst-paths`` on this run's flow folder gives the five worst setup
paths at SS and hold paths at FF in each mode, with each corner in a session
of its own. Its worst slacks equal sign-off's. Skew is the capture clock's
arrival less the launch clock's (for a port, the start of its external
delay), and the lane names drop the u_update_sequencer prefix::

   closed, func, setup at SS
        12.85 ps  skew   -16.9  g_lane[3].u_lane/u_moment_add/s1_total[24] -> g_lane[3].u_lane/u_moment_add/sum[3]/D
        13.42 ps  skew   -17.8  g_lane[3].u_lane/grad_term[23] -> g_lane[3].u_lane/u_moment_add/s1_total[20]/D
        17.92 ps  skew    -9.8  g_lane[3].u_lane/u_moment_add/s1_total[24] -> g_lane[3].u_lane/u_moment_add/sum[2]/D
        20.16 ps  skew   -17.8  g_lane[3].u_lane/grad_term[23] -> g_lane[3].u_lane/u_moment_add/s1_total[26]/D
        20.59 ps  skew   -20.5  g_lane[3].u_lane/grad_term[23] -> g_lane[3].u_lane/u_moment_add/s1_total[25]/D

   closed, func, hold at FF
         4.87 ps  skew   +54.9  grad_data[81] -> u_gradient_port/entry_data[1][81]/D
         4.99 ps  skew   +18.6  fill_valid -> u_fill_port/beat_valid/D
         5.11 ps  skew   +54.8  grad_data[81] -> u_gradient_port/entry_data[0][81]/D
         5.40 ps  skew   +55.5  grad_data[95] -> u_gradient_port/entry_data[0][95]/D
         5.83 ps  skew   +46.2  grad_data[123] -> u_gradient_port/entry_data[1][123]/D

   closed, shift, setup at SS
      3659.18 ps  skew  -255.6  rst_cfg_n -> cfg_rdata[13]
      3659.42 ps  skew  -255.6  rst_cfg_n -> cfg_rdata[11]
      3666.19 ps  skew  -255.6  rst_cfg_n -> cfg_rdata[12]
      3680.09 ps  skew  -255.6  rst_cfg_n -> cfg_rdata[10]
      3681.20 ps  skew  -255.6  rst_cfg_n -> cfg_rdata[14]

   closed, shift, hold at FF
         4.87 ps  skew   +54.9  grad_data[81] -> u_gradient_port/entry_data[1][81]/D
         4.99 ps  skew   +18.6  fill_valid -> u_fill_port/beat_valid/D
         5.11 ps  skew   +54.8  grad_data[81] -> u_gradient_port/entry_data[0][81]/D
         5.40 ps  skew   +55.5  grad_data[95] -> u_gradient_port/entry_data[0][95]/D
         5.83 ps  skew   +46.2  grad_data[123] -> u_gradient_port/entry_data[1][123]/D

   recovered, func, setup at SS
        10.01 ps  skew    -9.4  u_accumulate/p1_operand[57] -> u_accumulate/lanes[1].adder/s1_total[20]/D
        10.08 ps  skew   -16.6  g_lane[0].u_lane/moment_term[30] -> g_lane[0].u_lane/u_moment_add/s1_total[26]/D
        10.31 ps  skew   -22.2  u_accumulate/p1_partial[123] -> u_accumulate/lanes[3].adder/s1_total[20]/D
        10.68 ps  skew   -27.1  u_accumulate/p1_partial[55] -> u_accumulate/lanes[1].adder/s1_total[26]/D
        10.70 ps  skew    -6.3  g_lane[2].u_lane/step_term[23] -> g_lane[2].u_lane/u_weight_add/s1_total[20]/D

   recovered, func, hold at FF
         8.10 ps  skew   +14.8  g_lane[0].u_lane/moment[4] -> g_lane[0].u_lane/u_moment_add/s1_total[13]/SI
         8.31 ps  skew   +54.2  grad_data[81] -> u_gradient_port/entry_data[1][81]/D
         8.57 ps  skew   +54.2  grad_data[81] -> u_gradient_port/entry_data[0][81]/D
         8.98 ps  skew   +54.8  grad_data[95] -> u_gradient_port/entry_data[0][95]/D
         9.38 ps  skew   +47.6  grad_data[29] -> u_gradient_port/entry_data[1][29]/D

   recovered, shift, setup at SS
      3606.66 ps  skew  -254.6  rst_cfg_n -> cfg_rdata[13]
      3606.90 ps  skew  -254.6  rst_cfg_n -> cfg_rdata[11]
      3614.91 ps  skew  -254.6  rst_cfg_n -> cfg_rdata[12]
      3631.05 ps  skew  -254.6  rst_cfg_n -> cfg_rdata[10]
      3632.48 ps  skew  -254.6  rst_cfg_n -> cfg_rdata[14]

   recovered, shift, hold at FF
         8.10 ps  skew   +14.8  g_lane[0].u_lane/moment[4] -> g_lane[0].u_lane/u_moment_add/s1_total[13]/SI
         8.31 ps  skew   +54.2  grad_data[81] -> u_gradient_port/entry_data[1][81]/D
         8.57 ps  skew   +54.2  grad_data[81] -> u_gradient_port/entry_data[0][81]/D
         8.98 ps  skew   +54.8  grad_data[95] -> u_gradient_port/entry_data[0][95]/D
         9.38 ps  skew   +47.6  grad_data[29] -> u_gradient_port/entry_data[1][29]/D

Setup at SS, func. The closed block's worst paths run into the FP32 adder of
lane 3's moment update, from its first-stage register s1_total[24] and from
grad_term[23], about 1.08 ns of data through 21 to 24 cells, with 10 to
20 ps of clock skew against them. Sizing the SDFHx1 launch registers up, or
buffering their QN nets, would give a few ps each. On the recovered block the
worst paths are the accumulate adders' first stages at 10.0 ps, the margin
that recovery keeps, so a larger recovery margin for those stages is the
lever there.

Hold at FF, func and shift. The worst paths on both blocks are the input
ports of the gradient interface into the skid buffer (grad_data[81], [95],
[123], [29]), whose capture registers see the clock 46 to 55 ps after the
mean arrival at the port registers from which the external delay starts.
Next to try is a larger hold repair margin on endpoints behind input ports,
or building the gradient port's registers onto earlier leaves of the tree.
On the recovered block one direct scan hop in lane 0
(moment[4] to s1_total[13]/SI, 8.1 ps) leads, which a 10 ps margin on SI
pins would lift.

Setup at SS, shift. The worst paths run from rst_cfg_n, bypassed in shift,
to cfg_rdata, with over 3.6 ns of the 10 ns period left. Nothing is needed.
