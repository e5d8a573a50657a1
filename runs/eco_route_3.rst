Run eco_route_3
===============

The route of eco_route_2 left two M3 corner-spacing markers, each between a
rerouted net and a held neighbour. The router treats the held nets' special
wires as obstructions and does not hold its new wires to corner spacing
against them, and its checker, called in the same session, reuses the
router's view and misses them too. On eco_route_2's pre-route database
(6_0_eco_placed.odb), the 18 changed nets were routed again with
``route_changed_nets``, the database was written, and a new session then ran
``clear_route_markers`` (flow/eco_route.tcl), as the stage flow/eco_clean.tcl
does after every ECO route.

Fix
---

The clean-up session writes the database and runs the router's checker
(``drt::check_drc``) in a session of its own on the guide area of each
routed net. A marker that names a routed net gets an obstruction on its
layer, 50 nm wider than the marker on each side, and the routed nets that
it names are routed again with every other net held. The obstructions are
then removed and the check repeated. The neighbour keeps its wires, so no
net outside the changed pins moves. The stage fails when a marker is left.

::

   eco: 2 markers on the routed nets
   eco: marker on M3 at 78.822 24.893, nets _0685_ u_moment_banks/g_narrow.u_odd/net4173
   eco: marker on M3 at 77.418 22.199, nets {u_update_sequencer/g_lane\[0\].u_lane/net5938} u_moment_banks/g_narrow.u_odd/net4162
   eco: 63253 nets held as special wiring, 2 nets to route
   [INFO DRT-0267] cpu time = 00:00:51, elapsed time = 00:00:14, memory = 3537.51 (MB), peak = 3779.22 (MB)
   eco: 2 nets routed again around 2 markers, 0 router markers and 0 checker markers left

A first attempt routed the neighbours again instead. Their guides from the
base route stopped the router (DRT-0218), and new guides could not be had
in the same session, because the router keeps the view of its first call
and routed the same 18 nets again.

Results
-------

======================================  ==============  ==============
figure                                  eco_route_2     eco_route_3
======================================  ==============  ==============
nets routed                             18              18, then 2 again
route of the changed nets               0.9 min         0.9 min
clean-up session                        none            2.0 min (0.2 min in the router)
nets differing outside the changed      0               0
sign-off routing                        fail (2)        pass, 6 of 6
======================================  ==============  ==============

scripts/compare_wires.py on release_9's base and the cleaned database::

   compare_wires: 63255 signal nets, 18 on new, removed, moved or resized cells
   compare_wires: 18 of them rerouted
   PASS wires: every other signal net has the wires of the base route

Sign-off's routing check (``--only routing``) passed on the cleaned
database, 6 of 6 items. Its drc, antenna, LVS and frozen checks were not
run on it, since the database holds no fill and no GDS; the release flow's
run judges them.
