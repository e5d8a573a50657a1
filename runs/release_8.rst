Run release_8
=============

Commit 9fc9d00, built by one ``make signoff`` in a clean clone with an empty
build folder: synthesis, the base stages, the ECO, leakage recovery, GDS,
the hand-off views, both sign-off runs with ``--release`` and the project's
own checks, on 8 threads. ``make signoff`` exited 2 after 134 minutes
(see Sign-off). Release 1.3 is this commit. Against release 1.2 (98fe161, run
release_4) the scan chains are stitched again in clock-tree order once the
tree is built, hold is repaired to 10 ps after the tree and to 5 ps on the
routed block with the SRAM inputs at 20 ps, the tree's hold repair may use
the HB delay cells, each scan_in port has a buffer, and leakage recovery
finds slew violators by the timer's names (runs/hold_survey.rst,
runs/release_5.rst).

.. image:: release_8.png

The picture is the recovered block, coloured by unit as in release_1.png.

Stage times
-----------

=====================================  =========
stage                                  minutes
=====================================  =========
synthesis                              2.4
floorplan                              1.3
global placement                       3.2
resize, detailed placement             2.8
clock tree                             3.0
global route                           4.8
detailed route                         41.1
final report and GDS                   4.4
ECO: swaps, 9 cells, route             43.0
  of which detailed route              39.6
ECO: final report, swaps, report, GDS  10.1
recovery, report and GDS               7.6
views                                  2.4
sign-off, both blocks side by side     cut short
=====================================  =========

Detailed routing of the base ended with 0 violations (18,255 after the
first pass).

Scan chains and hold repair
---------------------------

::

   scan chains by placement, flops/crossings: 849/502 849/511 849/479 850/526 849/523 849/503 849/482 850/556 158/82
   scan chains in tree order, flops/crossings: 849/67 849/80 849/76 850/76 849/84 849/78 849/74 850/74 158/15
   [INFO RSZ-0046] Found 1144 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1260 hold buffers.
   [INFO RSZ-0046] Found 220 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 186 hold buffers.

Leaf crossings on the chains fell from 4,164 to 624 of 6,943 hops, and the
chains kept their lengths (849 or 850 on clk_core, 158 on clk_cfg). The tree
and global route inserted 1,446 hold buffers against 10,876 in release 1.2,
13% of it, under the target of a quarter (2,700).

ECO
---

The ECO started with setup +12.3 ps at SS and 58 endpoints under its
margin at FF, all SRAM inputs (the worst at 2.8 ps against sign-off's
uncertainty). Swaps to RVT left one input at 3.0 ps, so the block was routed
again with 4 repair buffers and 5 delay cells::

   eco: start setup 12.3 ps, hold -18.2 ps
   eco: hold at the fast corner, worst -18.2 ps, 58 endpoints under 5 ps, 58 of them macro inputs, worst -18.2 ps
   eco: placed pass 0, setup 12.3 ps, hold -18.2 ps, 152 cells change flavour
   eco: after the guarded flavour swaps setup 12.3 ps, hold 3.0 ps
   [INFO RSZ-0032] Inserted 4 hold buffers.
   eco: 5 delay cells at endpoints under 10 ps whose path the repair left as it was
   eco: 9 new cells, 0 cells resized or moved, 18 nets with new guides

The new route ended with 0 violations after 39.6 minutes. On its parasitics
setup read -9.4 ps at SS, and 33 cells moved to SLVT brought it to
+16.8 ps::

   eco_routed: hold at the fast corner, worst 8.0 ps, 0 endpoints under 5 ps, 0 of them macro inputs
   eco: routed pass 0, setup -9.4 ps, hold 8.0 ps, 33 cells change flavour
   eco: end setup 16.8 ps, hold 8.0 ps
   recover: 24465 cells moved to RVT
   recover: hold at the fast corner, worst 9.1 ps, 0 endpoints under 5 ps, 0 of them macro inputs

The SRAM figures in the ECO's lines carry the flow's added uncertainty of
15 ps. One endpoint read -5.5 ps of hold at SS on the base route, and the
swaps repaired it.

Sign-off
--------

The two ``--release`` runs inside ``make signoff`` were cut short after
about five minutes, every check printed until then passing (15 on the
closed block, 17 on the recovered block), when two ``--record`` runs on the
same configurations were started from the main checkout on the same
databases. The own checks in ``make signoff`` had passed (scan flush of 9
chains and 6,952 flops in 914 cycles, the three reset simulations, and the
Vt mix at SLVT 7.1% and RVT 88.1%), but the make exited 2. The ``--record``
runs ended in SIGNOFF PASS (28 and 29 checks passed, lock among them) and
wrote runs/signoff.csv. Two ``--release`` runs against that record then
ended in SIGNOFF PASS (29 and 30 checks passed, lock and record among
them). Against the record of release 1.2, the record check would fail on
the cell area alone, as in run release_5.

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
   * - worst SRAM input hold, SS / TT / FF (ps)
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

Sign-off's timing tables show no SRAM input under 20 ps of hold at any
corner in func or shift on either block. Hold at FF outside the SRAM inputs
is 8.3 ps on the closed block (4,784 endpoints under 20 ps) and 10.3 ps on the
recovered one (218 under 20 ps), against the routed margin of 5 ps.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release_4 (1.2)
     - release_8 (1.3)
   * - hold buffers, tree and global route
     - 10,876
     - 1,446
   * - standard cells
     - 72,520
     - 62,980
   * - cell area (um2)
     - 9,031.4
     - 8,373.9
   * - utilization after routing
     - 56.9%
     - 54.3%
   * - leakage at TT, before / after recovery (mW)
     - 0.983 / 0.835
     - 0.994 / 0.832
   * - workload power at TT, closed / recovered (mW)
     - 61.89 / 61.27
     - 61.15 / 60.42
   * - ECO cells added
     - 170
     - 9
   * - ECO detailed route (min)
     - 37.5
     - 39.6
   * - setup at SS, closed / recovered (ps)
     - +11.9 / +10.0
     - +16.8 / +10.1

Leakage before recovery did not fall with the cell count: the closed block
has more SLVT (28.3% against 24.2%), since fewer RVT hold buffers dilute it
and the ECO's last swaps went to SLVT, while the HB delay cells are RVT.
After recovery leakage is 0.4% lower. Not done in this run: a ``make
signoff`` whose own sign-off step ran to its end. Run release_9 did that for
61c4f62, which has the flow of 9fc9d00 and this run's record, and repeated
this run's databases byte for byte (runs/release_9.rst).
