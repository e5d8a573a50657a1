Run release_11
==============

Commit c472a5b, the first build of the RTL whose core handshake outputs are
gated with the core reset, by one ``make signoff`` in a clean clone with an
empty build folder, on 8 threads. It stopped after 85 minutes in the ECO
stage, when the resizer crashed in its setup repair, and gave no release.

Cause
-----

The base route ended with a setup slack of -114.6 ps at the slow corner, on
paths from test_mode to drain_valid, weight_req_ready and fill_ready::

   Startpoint: test_mode (input port clocked by clk_core)
   Endpoint: drain_valid (output port clocked by clk_core)
                 470.40  811.93 v input external delay
                 ...  900.82 ^ u_core_reset/_9_/Y (OA21x2_ASAP7_75t_SL)   rst
                 ... 1007.14 v drain_valid (out)
                               -114.6 slack (VIOLATED)

With the five outputs gated with rst, test_mode reaches them through the
reset bypass of the synchronizer. The flow's combined mode times test_mode
with its test input delay of 470 ps, and the outputs keep their own budgets
of 470 to 590 ps, so no layout can meet that path. In operation test_mode
is held at 0, and the shift mode times the path at 10 ns. Timing repair at
the clock tree (-178.2 to -130.3 ps) and the global route worked on these
paths without effect. The ECO's flavour swaps left setup at -114.6 ps, so
the stage went on to ``repair_timing -setup``, which ended in a
segmentation fault in the resizer (``rsz::UnbufferMove::doMove``, in
``estimateSlewsAfterBufferRemoval``)::

   eco: start setup -114.6 ps, hold -18.4 ps
   eco: after the placed flavour swaps setup -114.6 ps, hold 0.1 ps
   eco: after the guarded flavour swaps setup -114.6 ps, hold 0.0 ps
   make[2]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

Fix
---

The flow-mode constraints drop the setup check from test_mode to the five
outputs, with its reason beside it (commit a1d3f4f). Func mode holds
test_mode at 0 and shift mode times the path, so sign-off is unchanged. On
this run's base route, read again with the exception, the worst setup was
-10.0 ps on the moment adder of lane 2, and the path from rst_core_n
through the bypass to drain_valid met its 1.176 ns bound with 40.0 ps.

Port hold in the routed stages
------------------------------

The same base route showed why release_10's flow read three port paths as
met that sign-off put under the 5 ps margin. The written SDC counted the
port delays of clk_core from u_fill_port/beat_data[31], the register
chosen at clock tree synthesis. Read again on the routed parasitics, the
constraints chose spare_g40_sdfh_1, the register nearest the routed mean
arrival at both corners. The worst hold path from an input port at the
slow corner then read 7.23 ps instead of 12.35 ps
(u_fill_port/beat_data[23]/D), and at the fast corner 8.27 ps instead of
8.47 ps. The routed stages read the constraints that way since commit
c472a5b, which this run already used. The two readings came from a probe
session on the base database, which is not part of the flow.

What was not checked
--------------------

The run stopped before the ECO, recovery, the views, both sign-off runs and
the own checks, so none of them ran on this RTL here. The bench, mutants,
coverage and the RTL reset check had passed before the run.
