Run spare_trial_1
=================

A fix in metal alone on the recovered block of run release_10 (release
1.4), by ``make spare-trial`` with FLOW_WORK set to that run's flow folder,
commit 121c0cb. It is a trial of the spare cells and of the route of the
changed nets, and it is not released.

Fix
---

flow/spare_trial.tcl takes the hold endpoints at FF as sign-off sees them,
without the flow's extra hold margin on the macro clock pins, and picks the
worst whose net is driven by a cell and wired on M4 or below. The worst,
the scan hop to lane 0's s1_total[13]/SI at 8.1 ps, has a net that reaches
M5, so the second was taken::

   trial: u_update_sequencer/g_lane[0].u_lane/u_moment_add/s1_total[13]$_DFF_P_/SI at 8.1 ps of hold, net u_update_sequencer/g_lane\[0\].u_lane/_0475_ up to level 5
   trial: u_accumulate/p1_operand[125]$_DFF_P_/SI at 10.3 ps of hold, net u_accumulate/_0418_ up to level 4
   trial: spare_g47_buf_0 (BUFx2_ASAP7_75t_R), 6.3 um from u_accumulate/p1_operand\[125\]$_DFF_P_

The nearest free spare buffer (spare_g47_buf_0) leaves its tie net and goes
between the net and the pin. Three nets change: the endpoint's net, the new
net from the buffer to the pin (trial_hold_net) and the group's tie net.
They are routed with every other net held, on M2 to M4, and the clean-up
session found no marker on them::

   eco: 63167 nets held as special wiring, 3 nets to route
   [INFO DRT-0267] cpu time = 00:00:46, elapsed time = 00:00:22, memory = 5841.43 (MB), peak = 6755.79 (MB)
   eco: detailed route of the changed nets took 0.7 min
   eco: 0 markers on the routed nets
   compare_wires: 63170 signal nets, 3 on new, removed, moved or resized cells or with other pins
   compare_wires: 3 of them rerouted
   PASS wires: every other signal net has the wires of the base route

Sign-off
--------

signoff/wue_spare_trial.toml has the limits and checks of the release
configuration, equiv and rtl included, and a [frozen] table against the
recovered block that keeps the base layers, pins, pin order and outline, and
the layers V0 and V4 to V9 with M5 to M9. The first run failed only the
record check, since runs/signoff.csv had no row for the configuration::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wue_spare_trial: run once with --record, and commit it
   SIGNOFF FAIL wue_spare_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The ``--record`` run that followed wrote the row and ended in SIGNOFF PASS::

   PASS  frozen       16 of 16 items passed
   SIGNOFF PASS wue_spare_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ================================
figure                             spare_trial_1
=================================  ================================
verdict                            SIGNOFF PASS (with --record)
cells_added                        0
cells_moved, resized, removed      0, 0, 0
nets_rerouted                      3
layers with new shapes             V1, M2, V2, M3, V3, M4
layers kept by [frozen]            V0, V4 to V9, M5 to M9, all unchanged
base layers, pins, pin order       unchanged
route of the changed nets          0.7 min (22 s in the router)
clean-up session                   24 s, no marker
=================================  ================================

The buffer moves the endpoint's hold, read from sign-off's timing tables:

======  ========================  ========================
corner  hold before (recovered)   hold after (trial)
======  ========================  ========================
SS      37.6 ps                   81.2 ps
TT      21.2 ps                   50.2 ps
FF      10.3 ps                   31.2 ps
======  ========================  ========================

Its setup slack at SS went from 1.022 to 0.975 ns. The block's worst
figures did not move (setup +10.0 ps at SS, hold 8.1 ps at FF), since the
worst endpoints lie elsewhere.

Not tried: a fix on a net with wires on M5 or above, which the route of a
whole changed net cannot keep within M4 (design review SP-2), and a fix
that uses a spare flop.
