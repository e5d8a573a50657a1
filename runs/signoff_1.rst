First full run to sign-off
==========================

``make signoff`` was started from a clean build folder on commit b1a23a4
(RTL of c96497b, unchanged since). It rebuilt synthesis, floorplan,
placement with the scan chains, the clock tree of cts_3, global and detailed
route, fill and the final report into build/flow. Its ECO stage then failed
(see below), and the ECO, recovery, views, both sign-off runs and the own
checks were run by their make targets on the same build folder, with the
ECO script of commit a2d1f89 and the sign-off configurations of d59ed7a.

.. image:: signoff_1.png

The picture is the recovered block: update lanes (green), accumulate unit
(orange), drain and fill ports (violet), register file (red), macros (blue).
Grey is fill, taps and the hold buffers, which carry no unit name.

Detailed route
--------------

Without the rule on the leaf clock nets the first pass left 18,731
violations (43,677 in route_2), the second 2,074 and the third 1,384. From the
30th pass on two markers stayed, and the router stopped at its 64th pass
after 84 minutes::

   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
       srcs: net:weight_rdata_even\[0\] inst:u_moment_banks/g_narrow.u_even/u_macro
       bbox = (110.0080, 44.1600) - (110.0320, 44.2080) on Layer M4

Both lie at the lowest output pin of a weight macro (rd_out[0], 48 nm above
its lower edge) against the moment macro that it abutted. The floorplan now
leaves a gap between the two (review row RR-1). A first gap of 0.54 um put
the macro pins off the M4 tracks, and the second full run stopped in
detailed routing with no path to them (DRT-0255). The gap is now 0.576 um,
a whole number of M4 and M6 pitches, in run signoff_3.

ECO
---

The final report of the base stage read -9.6 ps of setup slack at the slow
corner, on the first stage of a lane's moment adder. The first ECO script
repaired it with 2 resized cells and 6 hold buffers, routed the block again
and stopped on a pin with no access point (DRT-1231) after 20 minutes with
624 violations left. The ECO now first moves cells on failing paths to
another flavour of the same footprint, which needs no routing::

   eco: start setup -9.6 ps, hold 0.2 ps
   eco: pass 0, setup -9.6 ps, hold 0.2 ps, 24 cells change flavour
   eco: after flavour swaps setup 15.5 ps, hold 0.2 ps

Leakage recovery
----------------

::

   recover: 1250 clock tree cells kept
   recover: 30413 candidates
   recover: above 600 ps   7392 cells to RVT,     0 returned, setup 14.6 ps, hold 10.5 ps
   recover: above  80 ps   2124 cells to RVT,  1528 returned, setup 10.1 ps, hold 10.6 ps
   recover: 24983 cells moved to RVT

Sign-off
--------

``signoff run signoff/wue.toml`` (the closed block after the ECO) and
``signoff run signoff/wue_recovered.toml`` ran side by side in 13 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - setup slack, func, SS / TT / FF (ns)
     - +0.016 / +0.272 / +0.313
     - +0.010 / +0.203 / +0.283
   * - hold slack, func, SS / TT / FF (ns)
     - +0.017 / +0.016 / +0.0002
     - +0.039 / +0.024 / +0.011
   * - setup and hold slack, shift, worst corner (ns)
     - +3.72 and +0.0002
     - +3.59 and +0.011
   * - clock-pin slew at TT (ps, limit 60)
     - 24.1
     - 24.0
   * - port register skew, clk_core, SS (ns, limit 0.0588)
     - 0.033
     - 0.033
   * - clk_core latency at SS (ns)
     - 0.314
     - 0.314
   * - static IR drop, VDD and VSS (limit 2%)
     - 1.14% and 1.02%
     - 1.14% and 1.02%
   * - power, workload at TT (mW)
     - 62.02
     - 61.27
   * - leakage at TT (mW)
     - 0.995
     - 0.830
   * - standard cells (SLVT, LVT, RVT)
     - 24.6%, 19.8%, 55.6% of 72,578
     - 5.8%, 4.1%, 90.1% of 72,578
   * - utilization after routing
     - 56.9%
     - 56.9%
   * - router violations
     - 2
     - 2

Every other check passed on both blocks: design, bench, coverage (99.8% of
lines, 98.9% of branches), mutants (28 of 30, 18 of 20), gatesim on the
synthesized and final netlists, size, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions and goals. DRC ran the deck
on 58 of the 288 windows that the command draws, and notes 30,360 markers in
17 rules that stock blocks also break. LVS on ASAP7 traces metal and vias to
the cell pins, and the macros are black boxes. Antenna is not applicable to
the kit.

The closed block failed the routing check (the 2 markers) and record, and
three rows of signoff/pending that no longer fail (shift hold at the reset
synchronizer, scan output buffers, clock-pin slew), which are now removed.
The recovered block failed routing, record and frozen. record found no
runs/signoff.csv, and frozen could not read the layer name 'via' in its
table, which now lists the kit's layers.

The own checks passed on the recovered database: scan flush of 9 chains
(6,952 flops, 914 cycles), the four-state reset simulation on RTL, the
synthesized and the final netlist, and the Vt mix (SLVT 5.8%, RVT 90.1%).

Not checked
-----------

SRAM timing rests on the macros' typical view with a 10% derate and is an
estimate. The DRC deck saw only the windows that the command drew.
