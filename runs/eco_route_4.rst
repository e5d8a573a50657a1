Run eco_route_4
===============

A repeat of the incremental route that stopped in run eco_route_1, on
release 1.3's data. The database is eco_route_2's pre-route database
(6_0_eco_placed.odb): release_9's base route with the ECO's own change of 9
cells, the wires of its 18 nets destroyed and new guides for them from the
incremental global route. ``detailed_route`` ran on it alone, on 8 threads,
with nothing held.

What happened
-------------

The router took every net as its own, as in eco_route_1, and routed the
whole block again from its guides. Its markers came close to eco_route_1's
(637 and 609 against 627 and 603), and in the third pass it stopped on a
pin of a cell that the ECO had not touched::

   incremental: 18 signal nets without wires, 18043 stored access points
   Number of nets:           63255
   #stdCellPinCnt         = 224098
   [INFO DRT-0157] Number of guides:     569433
   [INFO DRT-0199]   Number of violations = 637.
   [INFO DRT-0267] cpu time = 01:15:42, elapsed time = 00:09:58, memory = 18781.02 (MB), peak = 20651.16 (MB)
   [INFO DRT-0199]   Number of violations = 609.
   [INFO DRT-0267] cpu time = 01:17:56, elapsed time = 00:10:15, memory = 18721.54 (MB), peak = 20833.02 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_accumulate/p1_operand\[96\]$_DFF_P_/SE does not have access point

The flop (SDFHx1_L at 184.464, 88.560 um, R0) is in the same place in the
base and the ECO database, its SE pin is on the untouched net net5321, and
the pin keeps a preferred access point in both databases. Its neighbours
differ only in the fill that the ECO removes before its placement. The ECO
database holds 18,043 stored access points against 224,768 in the base
route's database.

Diagnosis
---------

The stop is reproduced, and it lies in the route of the whole block, not in
the ECO's change. The named pin has an access point in the database that
the router read, so the database did not lose it; what the router's worker
lacks when it rebuilds that net in its third pass was not found. The
markers of the first passes could not be placed, because the router writes
its marker report only at the end, which it did not reach. The fix stands
as in eco_route_2 and eco_route_3: the ECO routes the changed nets alone
with every other net held, which never enters the third pass over untouched
nets.

Not done: a repeat with the fill in place or with the base route's access
points kept, which would tell whether either bears on the stop.
