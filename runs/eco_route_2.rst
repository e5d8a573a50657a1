Run eco_route_2
===============

The ECO stage of the working tree, run with ``make eco ECO_CORES=4`` on a
copy of the base stages of run release_9 (release 1.3) in
build/eco_route_2. The ECO now routes only the nets whose pins changed and
keeps every other wire of the base route. The ECO made the same change as in
release_9: 247 flavour swaps, 4 hold buffers and 5 delay cells, 18 nets with
new guides.

Cause of the eco_route_1 failure
--------------------------------

The database that the ECO reads still holds the base router's work. The
signal wires of 5_2_route.odb and 6_final.odb of release_9 are equal on all
63,246 signal nets (scripts/compare_wires.py), patches included (103,282
rectangles). Both databases keep the router's access points (224,768 of
225,858 connected pins, the rest being macro pins). In the pre-route database
of eco_route_1 the three pins that DRT-1231 named each had their access
point, on flops that the ECO had not swapped or moved, with their nets
routed::

   u_register_file/request_step\[18\]$_SDFFE_PP0P_ SI SDFHx1_ASAP7_75t_L [8532, 88290] pref aps 1 wire True

What made the route fail is that the detailed router does not route a
change. Every net in the database carries the guides of the base global
route (569,386 in 6_final.odb), and detailed_route takes every routable net
with a guide as its own. In eco_route_1 it read guides and ran pin access
for the whole block, and its first pass lasted as long as a full route::

   Number of nets:           72648
   [INFO DRT-0157] Number of guides:     618247
   #stdCellPinCnt         = 242881
   [INFO DRT-0267] cpu time = 01:36:07, elapsed time = 00:12:46, memory = 22381.05 (MB), peak = 24111.35 (MB)

Its markers (627, then 603, M1 and M2 spacing) lay across the block, and in
the third pass the repair of those windows ripped up nets that the ECO had
not touched. The pins named by DRT-1231 belong to such nets. The message
comes from the router's worker as it rebuilds a net's terminals::

   [ERROR DRT-1231] Pin u_register_file/request_step\[18\]$_SDFFE_PP0P_/SI does not have access point

Why those three pins had no access point in the worker was not found. The
incremental route was not repeated on release 1.3, because it is a route of
the whole block (22 to 24 GB at 8 threads) and another route of that size
was running on the machine, and eco_route_1 wrote no marker report. So it
is not known whether the markers sat on touched nets.

Fix
---

flow/eco_route.tcl holds ``route_changed_nets``, which eco.tcl calls with
the nets of new, resized or moved cells once the incremental global route
has given them guides. Every other signal net is made special for the route.
Its wires are copied into special wires of the same shapes (segments, vias
and patches), its guides are set aside, and its own wire is detached from the
net. The router then sees 18 nets and treats the rest as fixed shapes. After
the route each held net loses its special wires, is made a normal net again,
and gets its own wire and guides back.

Three things had to be found on the way, each from the tool's output:

- guides of held nets stop the router after guide processing (DRT-0218,
  guide is not connected to design), so they are set aside
- with the base route's access points still stored, the router crashed in
  ``dbITerm::setAccessPoint`` while writing its results. The stored access
  points are deleted before the route, as they serve only the router
- the router destroyed the wires of the special nets (63,237 nets lost their
  wires in the first working run), so each held wire is detached and
  attached again

The filler cells are removed before the repair and placed again after the
route, and the database is written before any extraction, as before.

``make eco`` ends with ``make eco-wires``, which runs
scripts/compare_wires.py on the base and the ECO database. It compares the
wire encoding of every signal net and fails when a net off the changed cells
differs or lost its wires. On a copy of the ECO database in which one more
net (``_0000_``) was given a different wire by hand it failed::

   compare_wires: 63255 signal nets, 18 on new, removed, moved or resized cells
   compare_wires: 18 of them rerouted
   differs _0000_
   FAIL wires: 1 nets differ outside the changed nets, 0 lost their wires

On the ECO database it passed::

   compare_wires: 18 of them rerouted
   PASS wires: every other signal net has the wires of the base route

Results
-------

===============================  ==========================  ==========================
figure                           release_9 (whole block)     eco_route_2 (changed nets)
===============================  ==========================  ==========================
threads                          8                           4
nets given to the router         all 63,255                  18 (63,237 held)
pins in pin access               whole block                 5,735
guides read                      all nets                    130
detailed route                   40.4 min                    0.9 min (51 s in the router)
markers after the first pass     18,286                      5
markers at the end               0                           0
peak memory of the route         22.8 GB                     6.5 GB
nets rerouted                    all                         18
nets differing outside them      all                         0
end of the ECO, setup / hold     12.3 / 10.0 ps              12.3 / 10.0 ps
===============================  ==========================  ==========================

The route time of eco_route_2 is the ECO's own figure, which includes the
copy of the held wires. The router's lines::

   eco: 63237 nets held as special wiring, 18 nets to route
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:03:08, elapsed time = 00:00:51, memory = 6023.05 (MB), peak = 6460.52 (MB)
   eco: detailed route of the changed nets took 0.9 min

Sign-off
--------

``signoff run signoff/wue.toml --only routing,antenna,drc,lvs,frozen`` on
the ECO database, in build/eco_route_2/signoff_x:

=========  ======================================================================
check      result
=========  ======================================================================
frozen     pass (placement, clock tree, pins, pin order, outline), 9 cells added, 18 nets rerouted
lvs        pass
antenna    not applicable (the kit has no antenna rules)
routing    fail, 2 M3 corner-spacing markers
drc        fail, 1 of M3.S.6 (corner-to-corner spacing 20 nm) at (78.83, 24.89)
=========  ======================================================================

::

   fail rules/Corner_Spacing/M3: 2 in .../routing/violations.txt: _0685_ and u_moment_banks/g_narrow.u_odd/net4173 at 78.831 24.893 um, u_moment_banks/g_narrow.u_odd/net4162 and u_update_sequencer/g_lane[0].u_lane/net5938 at 77.427 22.201 um

Each marker lies between a rerouted net (``_0685_``, ``net4162``) and a held
one. The router reported none, so it does not hold its new wires to M3
corner spacing against the special wiring of the held nets. The frozen check
passed with the fillers removed and placed again, and needed no exception.

Open
----

- The two M3 corner-spacing markers fail routing and drc. Run eco_route_3
  clears them.
- The cause of DRT-1231 inside the router's worker was not found, since the
  whole-block incremental route was not repeated.
- The base route's access points are not kept in the ECO database, because
  they are deleted for the route. A later route computes them again.
