Run release_9
=============

Commit 61c4f62, built by one ``make signoff`` in a clean clone with an empty
build folder, the locked files beside it, on 8 threads, with no other run on
the machine: synthesis, the base stages, the ECO, leakage recovery, GDS, the
hand-off views, both sign-off runs with ``--release`` and the project's own
checks. ``make signoff`` exited 0 after 137.1 minutes. Two ``--record`` runs
on its databases followed, one after the make had ended.

61c4f62 has the flow, constraints and configurations of 9fc9d00 (run
release_8); the commits between them change only documents, run records and
runs/signoff.csv, which release_8's ``--record`` runs wrote. Release 1.3 is
61c4f62: at 9fc9d00 the record is still release 1.2's, against which the
record check fails (runs/release_8.rst).

.. image:: release_8.png

The recovered database of this run is byte for byte the one of release_8,
and the picture drawn from it by flow/picture.py equals release_8.png byte
for byte, so the record shows that file.

Repeatability
-------------

At the fixed thread count of 8 the run repeated release_8:

- the synthesized netlist differs from release_8's only in the source
  attributes, which name the clone's folder
- the 6_final.odb of the base route, of the ECO and of the recovered block
  each equal release_8's byte for byte
- the views wue.v, wue_slow.lib and wue_fast.lib equal release_8's
- wue.gds differs from release_8's only in the dates of its library and
  structure records (1 BGNLIB and 221 BGNSTR records of 9,270,409)
- both ``--record`` runs left runs/signoff.csv unchanged, so every recorded
  figure equals release_8's

Stage times
-----------

=====================================  =========
stage                                  minutes
=====================================  =========
synthesis                              2.4
floorplan                              1.3
global placement                       3.1
resize, detailed placement             2.8
clock tree                             3.0
global route                           5.2
detailed route                         39.6
final report and GDS                   4.7
ECO: swaps, 9 cells, route             43.7
  of which detailed route              40.4
ECO: final report, swaps, report, GDS  9.8
recovery, report and GDS               7.6
views                                  2.5
own checks, both sign-off runs         11.5
total (make signoff)                   137.1
=====================================  =========

The times are the log files' dates, and the routers' own elapsed times for
the two detailed routes.

Scan chains and hold repair
---------------------------

::

   scan chains by placement, flops/crossings: 849/502 849/511 849/479 850/526 849/523 849/503 849/482 850/556 158/82
   scan chains in tree order, flops/crossings: 849/67 849/80 849/76 850/76 849/84 849/78 849/74 850/74 158/15
   [INFO RSZ-0046] Found 1144 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1260 hold buffers.
   [INFO RSZ-0046] Found 220 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 186 hold buffers.

ECO
---

::

   eco: start setup 12.3 ps, hold -18.2 ps
   eco: after the guarded flavour swaps setup 12.3 ps, hold 3.0 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 5 delay cells at endpoints under 10 ps whose path the repair left as it was
   eco: 9 new cells, 0 cells resized or moved, 18 nets with new guides
   [INFO DRT-0267] cpu time = 05:00:49, elapsed time = 00:40:21, memory = 20583.98 (MB), peak = 22818.77 (MB)

Sign-off
--------

Excerpt of ``make signoff``'s output, the project's own checks and the end of
each ``--release`` run::

   PASS scan flush: 9 chains, 6952 flops, 914 cycles, at least 65 bits each
   PASS reset X check: 6 control outputs known at 330 samples over 300 ns after a 32.0 ns reset
   PASS Vt mix: SLVT 7.1%, LVT 4.9%, RVT 88.1% of 62980 cells (SLVT at most 32%, RVT at least 30%)
   own checks passed: scan-flush reset-x reset-x-synth reset-x-layout vt-mix
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS wue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wue_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
   exit 0

The ``--record`` runs on the same databases ended in SIGNOFF PASS (28 and 29
checks passed, lock among them).

.. list-table::
   :header-rows: 1

   * - figure
     - closed (wue)
     - recovered (wue_recovered)
   * - verdict, with --release
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, func, SS / TT / FF (ns)
     - +0.017 / +0.261 / +0.317
     - +0.010 / +0.215 / +0.288
   * - hold slack, func, SS / TT / FF (ns)
     - +0.029 / +0.018 / +0.008
     - +0.028 / +0.020 / +0.010
   * - worst SRAM input hold, SS / TT / FF, func and shift (ps)
     - 83.1 / 46.0 / 23.0
     - 124.1 / 60.4 / 24.1
   * - setup slack, shift, SS (ns)
     - +3.66
     - +3.60
   * - clock-pin slew at TT (ps, limit 60)
     - 25.8
     - 25.7
   * - port register skew, clk_core (ns, limit 0.0588)
     - 0.036
     - 0.036
   * - static IR drop, VDD (limit 2%)
     - 1.14%
     - 1.14%
   * - power, workload at TT (mW)
     - 61.15
     - 60.42
   * - leakage at TT (mW)
     - 0.994
     - 0.832
   * - standard cells (SLVT, LVT, RVT)
     - 28.3%, 22.5%, 49.2% of 62,980
     - 7.1%, 4.9%, 88.1% of 62,980
   * - cell area (um2), utilization
     - 8,373.9, 54.3%
     - 8,373.9, 54.3%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.8%, 98.9%
     - 99.8%, 98.9%

The table is read from the ``--record`` runs' report.json, and the SRAM
input hold from their timing tables (the least hold slack of any endpoint on
a macro pin, in each mode and corner). No SRAM input is under 20 ps of hold
at any corner in either mode.
