Run release_12
==============

Commit a1d3f4f, built by one ``make signoff`` in a clean clone with an
empty build folder, the locked files beside it, on 8 threads: synthesis of
the RTL whose core handshake outputs are gated with the core reset, the
base stages with the spare cells, the ECO, leakage recovery, GDS, the
hand-off views, both sign-off runs with ``--release`` and the project's own
checks. The own checks passed, and both sign-off runs passed every check
but the record. ``make signoff`` therefore exited 2 after 136 minutes.
``--record`` on its databases then wrote release 1.5's record, and
``--release`` on the same databases passed on both blocks.

.. image:: release_12.png

The picture is the recovered block. The black frames are the 57 spare
groups.

The record check
----------------

Both ``--release`` runs failed one item of the record check::

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 975, recorded as 713 (within 0.02)
   SIGNOFF FAIL wue (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The exceptions are the same ten as in release 1.4, and in func mode they
cover what they covered before. The 262 more endpoints are in shift mode,
under the hold false path from clk_cfg to clk_core. In shift the reset
pins are timed as test inputs of both clocks and reach every core reset
through the synchronizer bypass. With grad_ready gated with rst, rst_core_n
now also reaches the 256 data flops of the gradient skid buffer through
the accept term, and a few flops of the other ports in the same way. The
sign-off tables of the timing check name them (paths from the project's
root)::

   start	clk_cfg	clk_core	u_gradient_port/entry_data[0][21]$_DFFE_PP_/D	rst_core_n
   covers	set_false_path	constraints/wue.sdc:168	527

The widening follows from the RTL change and the existing reason of that
exception holds for it (unrelated clocks in operation, and in shift no
data pin is captured across them). The record was written again with
``--record`` on this run's databases, for both blocks, and the
``--release`` runs that followed on the same databases passed::

   SIGNOFF PASS wue: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wue_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

Ports in the routed stages
--------------------------

The routed stages now read the constraints again on the routed parasitics
(runs/release_11.rst). The ECO read the closed block's worst hold as
5.7 ps at the fast corner, and sign-off measured 6.1 ps at FF. The three
endpoints that release 1.4 left under the margin have 16.7, 34.0 and
36.3 ps at FF on this layout (chain 4's head, entry_data[1][81] and
beat_valid).

Scan chains, spares and hold repair
-----------------------------------

::

   scan chains in tree order, flops/crossings: 849/69 849/84 849/76 850/72 849/83 849/81 849/76 850/73 158/15
   [INFO FLW-0950] spares: 57 groups of 18 cells on a 20.91 x 18.81 um grid
   [INFO RSZ-0046] Found 1109 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1166 hold buffers.
   [INFO RSZ-0046] Found 122 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 96 hold buffers.
   spares: 57 groups, 1026 cells, 1.60% of 63951 standard cells, nearest neighbour at most 21.2 um, every one of 6959 registers within 21.0 um of a group, flops on clk_cfg 8, clk_core 106

ECO and recovery
----------------

The flavour swaps met both margins, so the ECO added no cell and routed no
net. Sign-off's [frozen] check passed placement, clock tree, pins, pin
order and outline with cells_added 0, cells_resized 87 and
nets_rerouted 0::

   eco: start setup 7.0 ps, hold -11.5 ps
   eco: hold at the fast corner, worst -11.5 ps, 30 endpoints under 5 ps, 30 of them macro inputs, worst -11.5 ps
   eco: after the placed flavour swaps setup 12.8 ps, hold 5.7 ps
   compare_wires: 0 of them rerouted
   PASS wires: every other signal net has the wires of the base route

Recovery moved 24,865 cells to RVT and ended 0.1 ps under its own setup
margin of 10 ps, which the stage reports as a warning::

   recover: 24865 cells moved to RVT
   [WARNING FLW-0960] recovery ends with setup 9.9 ps and hold 5.8 ps

Sign-off measured +9.9 ps at SS on the recovered block.

Stage times
-----------

=====================================  =========
stage                                  minutes
=====================================  =========
synthesis                              3.1
floorplan                              2.2
global placement and spares            4.1
resize, detailed placement             4.0
clock tree                             3.9
global route                           7.5
detailed route                         52.9
final report and GDS                   6.5
ECO: swaps, no route                   2.7
ECO: final report, swaps, report, GDS  14.7
recovery, report and GDS               12.0
views                                  3.6
own checks, both sign-off runs         18.4
total (make signoff)                   135.6
=====================================  =========

The times are the log files' dates. A CI rehearsal shared the machine
during synthesis and placement. The detailed route took 11 minutes longer
than in release_10, in more repair passes.

Sign-off
--------

Own checks::

   PASS scan flush: 9 chains, 6952 flops, 914 cycles, at least 65 bits each, 114 spare flops off the chains
   PASS reset X check: 6 control outputs known at 330 samples over 300 ns after a 32.0 ns reset
   PASS Vt mix: SLVT 6.6%, LVT 4.7%, RVT 88.7% of 63951 cells (SLVT at most 32%, RVT at least 30%)
   own checks passed: scan-flush reset-x reset-x-synth reset-x-layout vt-mix spares

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - setup slack, func, SS / TT / FF (ns)
     - +0.013 / +0.283 / +0.339
     - +0.010 / +0.223 / +0.304
   * - hold slack, func, SS / TT / FF (ns)
     - +0.013 / +0.013 / +0.006
     - +0.035 / +0.021 / +0.010
   * - worst SRAM input hold, SS / TT / FF, func and shift (ps)
     - 80.7 / 43.2 / 20.7
     - 105.7 / 51.3 / 20.8
   * - setup slack, shift, SS (ns)
     - +3.71
     - +3.60
   * - clock-pin slew at TT (ps, limit 60)
     - 27.5
     - 27.3
   * - port register skew, clk_core (ns, limit 0.0588)
     - 0.037
     - 0.037
   * - static IR drop, VDD (limit 2%)
     - 1.14%
     - 1.14%
   * - power, workload at TT (mW)
     - 61.43
     - 60.68
   * - leakage at TT (mW)
     - 0.993
     - 0.830
   * - standard cells (SLVT, LVT, RVT)
     - 27.7%, 22.5%, 49.8% of 63,951
     - 6.6%, 4.7%, 88.7% of 63,951
   * - cell area (um2), utilization
     - 8,494.7, 54.8%
     - 8,494.7, 54.8%
   * - cells at synthesis
     - 62,328
     - 62,328
   * - mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%

The table is read from the ``--release`` runs' report.json, and the hold of
the endpoints from their timing tables (sta.tsv of each mode and corner).
No SRAM input is under 20 ps of hold at any corner in either mode, and no
other endpoint is under 5 ps. The leakage of the spare cells alone was not
measured in this run.

Worst paths
-----------

``make worst-paths`` on this run's flow folder gives the five worst setup
paths at SS and hold paths at FF in each mode, with each corner in a
session of its own, and its worst slacks equal sign-off's. Hold in shift
mode has the same five paths as in func, and setup in shift mode starts at
+3.60 ns (rst_cfg_n through the bypass to cfg_rdata). Skew is the capture
clock's arrival less the launch clock's, and the lane names drop the
u_update_sequencer prefix::

   closed, func, setup at SS
         12.76 ps  skew   -12.2  g_lane[3].u_lane/u_moment_add/s1_total[26] -> g_lane[3].u_lane/u_moment_add/sum[2]/D
         15.48 ps  skew   -12.2  g_lane[3].u_lane/u_moment_add/s1_total[26] -> g_lane[3].u_lane/u_moment_add/sum[3]/D
         17.58 ps  skew   -12.6  g_lane[3].u_lane/u_moment_add/s1_total[26] -> g_lane[3].u_lane/u_moment_add/sum[10]/D
         18.59 ps  skew   -12.3  g_lane[3].u_lane/u_moment_add/s1_total[26] -> g_lane[3].u_lane/u_moment_add/sum[4]/D
         18.76 ps  skew   -12.2  g_lane[3].u_lane/u_moment_add/s1_total[26] -> g_lane[3].u_lane/u_moment_add/sum[8]/D

   closed, func, hold at FF
          6.12 ps  skew   +42.7  u_moment_banks/read_pending[0] -> u_accumulate/w1_sum[69]/SI
          7.13 ps  skew   +20.7  g_lane[3].u_lane/weight_random_delay[1][7] -> g_lane[3].u_lane/u_weight_add/s1_inf/SI
          7.46 ps  skew   +16.3  g_lane[3].u_lane/moment_delay[0][24] -> g_lane[3].u_lane/moment_delay[0][40]/D
          7.50 ps  skew   +17.1  u_accumulate/issue_data[38] -> u_accumulate/p1_partial[38]/D
          8.87 ps  skew   +20.5  u_gradient_port/entry_data[1][59] -> u_gradient_port/entry_data[0][86]/SI

   recovered, func, setup at SS
          9.87 ps  skew   -12.3  g_lane[3].u_lane/u_moment_add/s1_total[26] -> g_lane[3].u_lane/u_moment_add/sum[8]/D
         10.07 ps  skew   -12.6  g_lane[0].u_lane/u_moment_add/s1_total[9] -> g_lane[0].u_lane/u_moment_add/sum[3]/D
         10.11 ps  skew   -27.7  g_lane[0].u_lane/grad_term[23] -> g_lane[0].u_lane/u_moment_add/s1_total[25]/D
         10.21 ps  skew    +1.5  u_accumulate/p1_operand[124] -> u_accumulate/lanes[3].adder/s1_total[20]/D
         10.33 ps  skew   -16.2  g_lane[2].u_lane/moment_term[23] -> g_lane[2].u_lane/u_moment_add/s1_total[25]/D

   recovered, func, hold at FF
         10.02 ps  skew   +10.7  u_accumulate/p1_partial[124] -> u_gradient_port/entry_data[1][17]/SI
         11.01 ps  skew    +6.9  u_accumulate/p1_operand[119] -> u_accumulate/w1_sum[124]/SI
         11.03 ps  skew    +6.2  g_lane[3].u_lane/step_term[24] -> g_lane[3].u_lane/u_weight_add/sum[26]/SI
         11.04 ps  skew   +15.1  u_accumulate/lanes[2].adder/s1_total[23] -> u_accumulate/p1_operand[75]/SI
         11.48 ps  skew    +3.8  g_lane[0].u_lane/step_term[25] -> g_lane[0].u_lane/moment_delay[0][19]/SI

Setup on both blocks is limited by paths of 22 cells inside the second
stage of a lane's moment adder, from s1_total to the sum registers, with
the capture clock 12 ps early. Next to try there is a few ps of useful
skew on those sum registers. The worst hold paths are one- and two-cell
paths, most of them into scan inputs, with 4 to 43 ps of capture skew.

Sign-off again with the testbench from the lock
-----------------------------------------------

The locked testbench was replaced at d9f2b22: its mode change time check
allows 8 clk_cfg cycles for a MODE write of the mode already current. At
commit ee1f741, ``--release`` on this run's databases, each configuration
with its own output folder, passed on both blocks with the bench at 16 of
16, the record at 17 of 17 and the same figures::

   PASS  bench        16 of 16 items passed, 156 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wue: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS wue_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run
----------------

The hold survey was not rebuilt for this release, and the metal-only trial
was not repeated on its databases.
