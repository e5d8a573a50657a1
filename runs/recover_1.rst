First leakage recovery
======================

The recovery stage (``make recover``, flow/recover.tcl) was first run on the
routed trial of route_2, to prove the stage before the full run. It reads
the routed database with both corners' libraries and the extracted SPEF at
each corner, keeps the 1,209 cells of the clock tree, and moves LVT and
SLVT logic cells to their RVT twins in rounds by setup slack. After each
round the cells of that round on any path under 10 ps of setup slack or
under 0 ps of hold slack are returned.

The first trial took every cell with more than 300 ps of slack in one round
and ended at -141 ps of setup, because an RVT cell is much slower than its
SLVT twin at the slow corner. The rounds now start at 600 ps and step down
to 50 ps::

   recover: above 600 ps   7474 cells to RVT,     0 returned, setup 20.4 ps, hold 3.0 ps
   recover: above 450 ps   2884 cells to RVT,     0 returned, setup 20.4 ps, hold 3.1 ps
   recover: above 340 ps   4199 cells to RVT,   207 returned, setup 20.4 ps, hold 5.0 ps
   recover: above 250 ps   3745 cells to RVT,   726 returned, setup 15.9 ps, hold 5.0 ps
   recover: above 180 ps   2149 cells to RVT,   258 returned, setup 11.4 ps, hold 5.0 ps
   recover: above 120 ps   3247 cells to RVT,   874 returned, setup 10.0 ps, hold 5.0 ps
   recover: above  80 ps   1562 cells to RVT,  1135 returned, setup 10.4 ps, hold 5.0 ps
   recover: above  50 ps    699 cells to RVT,  1893 returned, setup 10.4 ps, hold 5.0 ps
   recover: 25959 cells moved to RVT

The final report of the recovered variant, with parasitics extracted again,
reads 10.4 ps of setup slack at the slow corner on the moment and gradient
adders.

.. list-table::
   :header-rows: 1

   * - standard cells without taps, fill and decap
     - route_2
     - recovered
   * - SLVT
     - 18,356 (24.8%)
     - 3,847 (5.2%)
   * - LVT
     - 14,042 (19.0%)
     - 2,592 (3.5%)
   * - RVT
     - 41,676 (56.3%)
     - 67,635 (91.3%)

The stage took about 11 minutes for the swaps and 5 for the final report
and GDS, with 8 threads. Its database came from RTL older than the current one and has
router violations, so none of these figures is a sign-off figure, and
leakage power was not measured on it.
