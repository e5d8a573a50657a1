First route
===========

The cts_2 database was routed with the stock steps (``make route``): global
route with repair at both corners, detailed route on M2 to M7, antenna check
and fill. A second copy of the flow was started from the sources at the same
time (``make final`` in build/flow) to show that the hooks run from a clean
checkout.

Global route
------------

Global route found no overflow, and the repair at global-route parasitics
needed one resized cell for setup and 559 buffers for hold::

   M2              574267        203389           35.42%             0 /  0 /  0
   M3              756219        253449           33.52%             0 /  0 /  0
   M4              583558         83279           14.27%             0 /  0 /  0
   Total          3440424        616799           17.93%             0 /  0 /  0
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 534 endpoints with hold violations.
       final |       0 |     559 |            0 |    +0.3% |  20.046 |   0.000 | u_accumulate/lanes[0].adder/s1_total[24]$_DFF_P_/SI

The run from the sources reached the same point with the same figures
(setup +0.6 ps, hold +16.7 ps, 458,175 um of global wire, 9,236.9 um2 of
standard cells with taps), so the flow is repeatable up to global route.

Detailed route
--------------

The router's first pass left 43,677 violations, most of them on M2::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Metal Spacing       66      0   3698      0   1932      0    876
   Rect Only            0      0  11924      0   2597      0   1251
   Short                0      2   2120     53    855     18    187
   eolKeepOut           0      0   7872      0    791      0    395
   [INFO DRT-0199]   Number of violations = 43677.

That pass took 35 minutes with the run from the sources on the machine, and
the second pass then needed about 4 minutes for each tenth of the die. The
route could not end before the hand-off at that rate. Both runs were
stopped, and a copy of the global-routed database was routed with
``DETAILED_ROUTE_END_ITERATION=1`` in build/flow_route2, to leave a routed
and filled database in time. The router reads that limit as the last pass
to run, not as a count, so it ran a first and a second pass.

Routed database
---------------

The second pass ended with 17,566 violations, and the fill, final report and
GDS followed. In the final report each corner reads its own copy of the
extracted SPEF, and the flow constraints hold at both corners::

   u_update_sequencer/g_lane[0].u_lane/u_moment_add/s1_total[26]$_DFF_P_/D  1416.6 1396.1   20.5 (MET)
   u_moment_banks/g_narrow.u_even/u_macro/wd_in[30] (fakeram_256x64)        282.0  282.1    0.1 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - routed (route_2)
   * - setup WNS, slow corner (ns)
     - +0.001
     - +0.021
   * - hold WNS, slow and fast corners (ns)
     - +0.017
     - +0.030 and +0.000
   * - router violations
     - 
     - 17,566
   * - signal wire (um)
     - 458,175 (global)
     - 347,816
   * - standard cells without taps and fill
     - 74,074
     - 74,074
   * - their area (um2)
     - 9,120
     - 9,120
   * - Vt mix (SLVT, LVT, RVT)
     - 
     - 24.8%, 19.0%, 56.3%
   * - clk_core latency, both corners (ps)
     - 
     - 147 to 404
   * - flow IR drop, VDD and VSS (mV)
     - 
     - 18.8 and 15.0

The flow's own drop analysis ran with its default activity and is not the
sign-off figure.

Sign-off timing
---------------

``signoff run signoff/wue.toml -D results=build/flow_route2/results/asap7/wue/base --only timing``
passed setup and hold in the functional mode at every corner (worst setup
+20.5 ps), passed the port skew, and failed in three places::

   fail hold/shift/SS: -0.034386 ns (at least 0), rst_core_n to u_core_reset/first$_DFF_P_/D; 3 of 14414 endpoints miss
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], ...
   fail slew/func/TT: 82.276 ps (at most 60), u_gradient_banks/rdata_q_odd[126]$_DFFE_PP_/CLK; 3 of 6951 pins over

The reset pins are timed inputs in the shift mode, but the flow constraints
cut hold at them together with the functional mode, so the flow never
repaired it. The flow now keeps that hold check, and only the functional
mode cuts it. The scan output buffers and the clock slew were not
diagnosed. The slow pins are gradient bank registers, and the leaf net
that both gradient SRAM clock pins joined (36 and 52 um from its driver) is
the first place to look.

The views (``make views FLOW_WORK=build/flow_route2``) were written from
this database: GDS, abstract LEF, netlist, SDC, and Liberty and SPEF for
each corner in its own session.

Not checked
-----------

The database is not clean. Layout, decks and the function checks of the
sign-off command were not run on it, and no run has yet gone from the
sources through a full detailed route. Timing through the SRAMs rests on
their typical-only view and is an estimate.
