Second full run to sign-off: both blocks signed off
===================================================

``make signoff FLOW_WORK=build/flow3`` was started from a clean build folder
on commit 608df29 (RTL of c96497b, unchanged since), with the weight macros
0.576 um above the moment macros (review row RR-1). It rebuilt synthesis,
floorplan, placement with the scan chains, the clock tree, global and
detailed route, fill, the final report, the ECO and the recovery stages,
the hand-off views, both sign-off runs and the own checks, in 115 minutes on
8 threads. The closed block failed only on rows of signoff/pending that no
longer failed. The recovered block failed the electrical check (below); the
recovery stage of commit 5610c7c was then run again on the same ECO
database (``make recover``), followed by ``make views``, the own checks and
the sign-off run of the recovered block.

.. image:: signoff_3.png

The picture is the routed block after the ECO: update lanes (green),
accumulate unit (orange), drain and fill ports (violet), register file
(red), macros (blue) flush south, each weight macro stacked over a moment
macro with the gap of RR-1 between them. Grey is fill, taps and the hold
buffers, which carry no unit name.

Stage times
-----------

=================  =========
stage              minutes
=================  =========
synthesis          3.2
floorplan          0.9
global placement   3.4
detailed placement 1.9
clock tree         7.0
global route       7.1
detailed route     50.0
final report       5.3
ECO                5.1
=================  =========

Detailed route
--------------

With the gap of RR-1 the router reached no violation, 34 minutes sooner
than signoff_1, which stopped at its 64th pass with the 2 markers at the
weight macros::

   [INFO DRT-0199]   Number of violations = 18348.
   [INFO DRT-0199]   Number of violations = 2250.
   [INFO DRT-0199]   Number of violations = 1384.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 0.

ECO
---

The final report of the base stage read -11.4 ps of setup slack at the slow
corner. The ECO moved 12 cells on the failing paths to a faster flavour of
the same footprint, and needed no routing::

   eco: start setup -11.4 ps, hold 0.7 ps
   eco: pass 0, setup -11.4 ps, hold 0.7 ps, 12 cells change flavour
   eco: after flavour swaps setup 31.5 ps, hold 0.7 ps

Leakage recovery
----------------

The recovery of commit 608df29 moved 24,866 cells to RVT, and sign-off of
the recovered block then failed the electrical check at the slow corner::

   fail slew/func/SS: 22 pins over; worst _1407_/A1 0.3405 ns (at most 0.32)

All 22 pins hang on one net, whose driver had gone to RVT. Recovery now
reads the slew violators after each round and returns their drivers to the
old flavour (commit 5610c7c). Each round that swapped that driver again
took it back::

   recover: 1239 clock tree cells kept
   recover: 30387 candidates
   recover: above 600 ps   7637 cells to RVT,     0 returned, setup 27.4 ps, hold 8.3 ps
   recover: 22 pins over their slew limit, 1 of this round's drivers return
   recover: above  50 ps    960 cells to RVT,  2383 returned, setup 10.1 ps, hold 8.5 ps
   recover: 24865 cells moved to RVT

Sign-off
--------

``signoff run signoff/wue.toml -D flow=build/flow3`` and ``signoff run
signoff/wue_recovered.toml -D flow=build/flow3`` were each run with
``--record``, which wrote runs/signoff.csv, and then once more with an
empty signoff/pending. Both ended in SIGNOFF PASS. A further run of the
recovered block with ``--release``, whose bars leave nothing open, ended in
SIGNOFF PASS as well.

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - setup slack, func, SS / TT / FF (ns)
     - +0.032 / +0.259 / +0.308
     - +0.010 / +0.205 / +0.278
   * - hold slack, func, SS / TT / FF (ns)
     - +0.021 / +0.014 / +0.0007
     - +0.021 / +0.013 / +0.008
   * - setup and hold slack, shift, worst corner (ns)
     - +3.73 and +0.0007
     - +3.61 and +0.008
   * - clock-pin slew at TT (ps, limit 60)
     - 58.2
     - 58.0
   * - port register skew, clk_core, worst corner (ns, limit 0.0588)
     - 0.040
     - 0.040
   * - clk_core mean latency at SS (ns)
     - 0.317
     - 0.317
   * - data-pin slew, worst, SS (ns, limit 0.32)
     - 0.288
     - 0.281
   * - static IR drop, VDD and VSS (limit 2%)
     - 1.14% and 1.02%
     - 1.14% and 1.02%
   * - power, workload at TT (mW)
     - 61.98
     - 61.23
   * - leakage at TT (mW)
     - 0.995
     - 0.831
   * - standard cells (SLVT, LVT, RVT)
     - 24.7%, 19.8%, 55.5% of 72,274
     - 5.9%, 4.2%, 89.9% of 72,274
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
and record, and frozen for the recovered block (no change of logic,
placement, pins, outline, clock tree or any layer from the ECO database).
DRC ran the deck on 58 of the 288 windows that the command draws, and notes
30,506 markers in 16 rules that stock blocks also break. LVS on ASAP7 traces
metal and vias to the cell pins, and the macros are black boxes. Antenna is
not applicable to the kit.

The own checks passed on the recovered database, with the synthesized
netlist of the same build folder: scan flush of 9 chains (6,952 flops, 914
cycles), the four-state reset simulation on RTL, the synthesized and the
final netlist, and the Vt mix (SLVT 5.9%, RVT 89.9%).

Weaknesses
----------

- Clock-pin slew has 2 ps of margin. The worst pin,
  u_update_sequencer/g_lane[0].u_lane/weight_delay[0][1], hangs directly on
  a mid-level net of lane 0's gated tree (clknet_3_4_0, 10 sinks, 117 um of
  wire from its BUFx12) instead of on a leaf net, where signoff_1 had it
  on a 6 um leaf net (24.1 ps). The tree builder chose that clustering.
  The clock tree stage now moves such registers (run signoff_4: 36.1 ps).
- Hold at FF has 0.7 ps of margin on the closed block (fill port data into
  a moment macro's write data), 8 ps after recovery.
- SRAM timing rests on the macros' typical view with a 10% derate and is an
  estimate. The DRC deck saw only the windows that the command drew.
