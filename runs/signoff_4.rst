Third full run to sign-off: one make signoff, both blocks signed off
===================================================================

``make signoff FLOW_WORK=build/flow5`` was started from a clean build folder
on commit 3383e6a (RTL of c96497b, unchanged since). Against signoff_3 it
adds two flow changes: the clock tree stage moves a register that the tree
builder left on a trunk net to the nearest leaf buffer, and leakage recovery
takes back swaps that put a pin over its slew limit. The one command rebuilt
synthesis, floorplan, placement with the scan chains, the clock tree, global
and detailed route, fill, the final report, the ECO and recovery stages,
the hand-off views, both sign-off runs and the own checks in 127 minutes on
8 threads, and ended with exit status 0. Both sign-off runs ended in
SIGNOFF PASS, and each was then run once more with ``--record``, which
wrote runs/signoff.csv from this run.

.. image:: signoff_4.png

The picture is the recovered block: update lanes (green), accumulate unit
(orange), drain and fill ports (violet), register file (red), macros (blue)
flush south, each weight macro above a moment macro with the gap of RR-1.
Grey is fill, taps and the hold buffers, which carry no unit name.

Stage times
-----------

==================  =========
stage               minutes
==================  =========
synthesis           3.2
floorplan           1.1
global placement    5.1
detailed placement  1.9
clock tree          7.0
global route        10.4
detailed route      52.9
final report        5.8
ECO                 5.2
recovery            5.1
==================  =========

Clock tree
----------

The tree builder left the same register as in signoff_3 on a trunk net, and
the stage moved it::

   u_update_sequencer/g_lane\[0\].u_lane/weight_delay\[0\]\[1\]$_DFF_P_/CLK
     from clknet_3_4_0_... (74.8 um from its driver) to clknet_leaf_60_... (1.4 um)
   1 registers moved from trunk nets to leaf nets

The worst clock-pin slew at TT fell from 58.2 ps (signoff_3) to 36.1 ps,
now at u_update_sequencer/g_lane[0].u_lane/u_weight_add/sum[31].

Detailed route, ECO and recovery
--------------------------------

The router reached no violation (18,568 after the first pass, 1,970 after
the second). The base stage met setup at the slow corner by 25.2 ps, so the
ECO changed nothing::

   eco: start setup 25.2 ps, hold 0.4 ps
   eco: end setup 25.2 ps, hold 0.4 ps, with the start parasitics on nets that were not routed again

Recovery took back one driver for slew in each round that swapped it, and
moved 24,862 cells to RVT::

   recover: 24 pins over their slew limit, 1 of this round's drivers return
   recover: above  50 ps    885 cells to RVT,  2098 returned, setup 10.2 ps, hold 9.5 ps
   recover: 24862 cells moved to RVT

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func, SS / TT / FF (ns)
     - +0.025 / +0.262 / +0.311
     - +0.010 / +0.207 / +0.280
   * - hold slack, func, SS / TT / FF (ns)
     - +0.032 / +0.019 / +0.0004
     - +0.041 / +0.026 / +0.009
   * - setup and hold slack, shift, worst corner (ns)
     - +3.74 and +0.0004
     - +3.61 and +0.009
   * - clock-pin slew at TT (ps, limit 60)
     - 36.1
     - 36.0
   * - port register skew, clk_core, worst corner (ns, limit 0.0588)
     - 0.040
     - 0.040
   * - clk_core mean latency at SS (ns)
     - 0.317
     - 0.317
   * - data-pin slew, worst, SS (ns, limit 0.32)
     - 0.285
     - 0.281
   * - static IR drop, VDD and VSS (limit 2%)
     - 1.14% and 1.02%
     - 1.14% and 1.02%
   * - power, workload at TT (mW)
     - 61.99
     - 61.24
   * - leakage at TT (mW)
     - 0.995
     - 0.831
   * - standard cells (SLVT, LVT, RVT)
     - 24.6%, 19.8%, 55.5% of 72,350
     - 5.9%, 4.2%, 89.9% of 72,350
   * - utilization after routing
     - 56.8%
     - 56.8%
   * - router violations
     - 0
     - 0

Every check passed on both blocks: lock, design, bench, coverage (99.8% of
lines, 98.9% of branches), mutants (28 of 30, 18 of 20 in control), gatesim
on the synthesized and final netlists, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
and record, and frozen for the recovered block. DRC ran the deck on 58 of
the 288 windows that the command draws, and notes 30,491 markers in 17 rules
that stock blocks also break. LVS on ASAP7 traces metal and vias to the cell
pins, and the macros are black boxes. Antenna is not applicable to the kit.

The own checks passed on the recovered database: scan flush of 9 chains
(6,952 flops, 914 cycles), the four-state reset simulation on RTL, the
synthesized and the final netlist, and the Vt mix (SLVT 5.9%, RVT 89.9%).

Weaknesses
----------

- Hold at FF has 0.4 ps of margin on the closed block, from fill port data
  into a moment macro's write data, and 9 ps after recovery. The macro's
  hold requirement comes from its typical view.
- SRAM timing rests on the macros' typical view with a 10% derate and is an
  estimate. The DRC deck saw only the windows that the command drew.
