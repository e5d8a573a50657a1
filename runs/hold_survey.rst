Hold survey and tree-order scan
===============================

Release 1.2 spends most of its hold repair on scan inputs. This record sorts
the hold endpoints and the hold buffers of release_4's clock tree database by
what they serve, breaks the scan hops' hold requirement into its parts,
measures how far hold moved from the tree's estimate to the extracted
routing for each class, and then judges the fix on two trial runs of the
tree and global route stages. The same survey on the databases of release
1.3 shows where the repair goes once the fix is in.

The tables are made by scripts/hold_survey.tcl and scripts/hold_survey.py,
which ``make hold-survey SURVEY_FLOW=<flow folder>`` runs on the folder's
base variant. Each database is read in an openroad session of its own at the
fast corner alone, with propagated clocks and the constraints that the flow
wrote for its stage: 4_1_cts.odb with 4_cts.sdc and placement parasitics
(clock wires at M5, as the tree stage estimates them), and the routed
6_final.odb with 6_final.sdc and its extracted 6_final.spef. The flow's
constraints carry the SRAM inputs' extra hold margin as uncertainty on the
macro clock pins, with a value that differs between the stages, so the
survey gives those pins the clock's own 8 ps in both sessions. The worst
hold path of each endpoint gives its class and slack, and each hold buffer
(an instance named ``holdN``) is traced forward to the endpoints that it
feeds. The tables go to build/survey/hold/hold_survey.rst together with the
RSZ-0046 and RSZ-0032 lines of the tree and global route logs. The target
fails when a database, SPEF, constraint file or one of those log lines is
missing, or when a line of the sessions' output cannot be read. Given a flow
folder that does not exist, it stopped with "hold survey: cannot read
.../base/4_1_cts.odb", and ``make worst-paths`` given a folder with the
database but no SPEF stopped with "worst paths: cannot read
.../6_final.spef".

Release 1.2's tables were made before that script was committed, by an
OpenSTA script of the same method that was never kept, on the databases of
run release_4 (commit 98fe161). Those databases no longer exist, so none of
release 1.2's figures below can be rebuilt, and they stand as first
recorded. On release 1.3 the committed script counts the same SRAM inputs,
scan hops, scan enables and the same outputs and gate enables as release
1.2's tables, which follow from the netlist. The other 6,894 register
inputs are split between the input port and functional classes by their
worst path, and there the two releases differ by 50 (498 against 548),
which cannot be traced back without release_4's databases.

Release 1.2
-----------

The tool's own lines, tree and global route::

   [INFO RSZ-0046] Found 6743 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10260 hold buffers.
   [INFO RSZ-0046] Found 645 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 616 hold buffers.

Endpoint classes after the tree. A scan input is classed by the leaf nets of
its launch and capture registers; the gate is the nearest clock gate above a
leaf, or the clock port.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - hold buffers after the tree
   * - scan input, launch on the same leaf net
     - 2,720
     - 1,439
   * - scan input, another leaf under the same gate
     - 3,024
     - 2,444
   * - scan input, launch behind another gate
     - 1,199
     - 2,206
   * - SRAM input
     - 572
     - 1,853
   * - register input from an input port
     - 548
     - 1,431
   * - functional register input
     - 6,346
     - 887
   * - scan enable (SE pins)
     - 6,801
     - 0
   * - output port, clock gate enable
     - 255
     - 0
   * - total
     - 21,465
     - 10,260

A buffer that feeds endpoints of several classes is counted once, under the
first of SRAM input, scan, input port and functional. Scan takes 6,089 of the
10,260 buffers.

Scan hop requirement
~~~~~~~~~~~~~~~~~~~~

For each scan input: the launch register's clock-to-QN, the effective skew
(the capture clock's late arrival less the common path pessimism, less the
launch clock's early arrival), the scan input's hold time and 8 ps of
uncertainty. The slack without any buffer is clock-to-QN plus a bare wire
(0.5 ps) less the other three. Figures in ps, 5th percentile, median and 95th
percentile:

.. list-table::
   :header-rows: 1

   * - class
     - hops
     - effective skew
     - clock-to-QN
     - hold time, median
     - slack without buffers
     - hops under 20 ps / 10 ps / 0 ps
   * - same leaf
     - 2,720
     - 0.0, 0.1, 0.3
     - 26.3, 30.4, 45.7
     - 5.1
     - 13.4, 17.5, 34.1
     - 1,704 / 0 / 0
   * - same gate
     - 3,024
     - 2.4, 5.6, 16.1
     - 26.2, 30.6, 46.0
     - 5.2
     - 0.9, 11.9, 28.9
     - 2,494 / 1,003 / 130
   * - across gates
     - 1,199
     - 5.1, 20.9, 47.9
     - 26.0, 28.9, 46.8
     - 5.2
     - -29.0, -2.9, 21.4
     - 1,133 / 1,044 / 742

Effective skew, hops per bin (ps):

==============  =====  ======  =====  =====  ======  =======  =======  =======
class           < -5   -5..0   0..5   5..10  10..20  20..40   40..80   80..200
==============  =====  ======  =====  =====  ======  =======  =======  =======
same leaf       0      229     2,491  0      0       0        0        0
same gate       21     39      1,111  1,280  499     72       2        0
across gates    4      6       44     150    354     540      101      0
==============  =====  ======  =====  =====  ======  =======  =======  =======

The worst hop on one leaf, as the tool reports it (lane 2, moment_delay)::

   28.61  230.36 v .../moment_delay[0][72]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.03  230.39 v .../moment_delay[0][68]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    8.00  241.09   clock uncertainty
  -31.26  209.83   clock reconvergence pessimism
    5.26  215.09   library hold time
          15.30   slack (MET)

So a hop within one leaf has 13 to 18 ps of hold before any buffer, and the
flow's 20 ps margin gave nearly every such hop a buffer. Hops between leaves
add the skew and the derating of the uncommon clock path. The placement order
made 4,223 of the 6,943 hops cross leaves, 1,199 of them across gates.

Movement from the tree to the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at each endpoint on the routed base (extracted) less hold after the tree
(estimated), in ps. The routed figure includes global route's 616 buffers,
which only raise hold.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - 1st percentile
     - 5th percentile
     - median
     - endpoints that lost more than 5 ps
   * - scan input, same leaf
     - -8.4
     - -3.8
     - -1.3
     - -0.2
     - 18
   * - scan input, same gate
     - -13.9
     - -6.7
     - -3.8
     - -0.3
     - 81
   * - scan input, across gates
     - -20.8
     - -18.1
     - -9.7
     - +2.4
     - 166
   * - functional register input
     - -23.1
     - -10.5
     - -5.4
     - 0.0
     - 364
   * - register input from an input port
     - -11.3
     - -8.8
     - -7.1
     - +1.9
     - 135
   * - SRAM input
     - -27.4
     - -19.5
     - -14.4
     - +6.4
     - 118
   * - scan enable
     - -43.0
     - -37.1
     - -25.5
     - -0.9
     - 2,419

The scan enable pins lose the most, but none reads under 31.8 ps on the
routed block. A hop within one leaf moves least, because its clock skew sits
on one leaf net and its data wire is short. The margins in doc/plan.rst (Hold
margin) follow from this table.

The fix
-------

Three changes, all at the clock tree stage or in the margins (commit
6ee7e76):

- The chains are stitched again after the tree is built, one leaf net after
  another in a walk of the tree, siblings from the latest mean clock arrival
  at the fast corner to the earliest, nearest neighbour inside a leaf, and
  the core registers cut into eight chains of equal length.
- Tree and global route repair hold to 10 ps, the routed stages to 5 ps. The
  SRAM inputs keep 20 ps at every stage through added hold uncertainty on
  their clock pins in the flow mode of the constraints.
- The tree's hold repair may use the HB delay cells (RVT).

Crossings go from the later leaf to the earlier one. A crossing from the
earlier to the later arrival would put the launch register's clock first and
so take the skew off the hop's hold, as the across-gates row above shows:
its effective skew has a median of +20.9 ps and 742 of its 1,199 hops would
fail without buffers.

Trial runs
~~~~~~~~~~

Both ran the tree and global route stages on release_4's placed database
(3_place.odb), on 4 threads. cts_4a had the first two changes and repaired
with BUFx2 alone; cts_4b is commit 6ee7e76.

::

   scan chains by placement, flops/crossings: 849/491 849/517 849/505 850/557 849/529 849/488 849/476 850/571 158/89
   scan chains in tree order, flops/crossings: 849/67 849/81 849/76 850/75 849/86 849/74 849/77 850/74 158/15

.. list-table::
   :header-rows: 1

   * - figure
     - release_4
     - cts_4a
     - cts_4b
   * - leaf crossings on the chains (of 6,943 hops)
     - 4,223
     - 625
     - 625
   * - endpoints under the margin after the tree (RSZ-0046)
     - 6,743
     - 1,117
     - 1,117
   * - hold buffers, tree (RSZ-0032)
     - 10,260
     - 2,928
     - 1,273
   * - endpoints under the margin at global route (RSZ-0046)
     - 645
     - 341
     - 97
   * - hold buffers, global route (RSZ-0032)
     - 616
     - 328
     - 82
   * - hold buffers, tree and global route
     - 10,876
     - 3,256
     - 1,355
   * - cells at global route
     - 76,369
     - 68,785
     - 66,885
   * - standard cell area at global route (um2)
     - 9,131
     - 8,581
     - 8,479
   * - utilization at global route
     - 56.8%
     - 54.7%
     - 54.3%
   * - setup WNS at global route, flow (ps)
     - +0.6
     - +1.2
     - +1.0
   * - hold WNS at global route, flow (ps)
     - +17.7
     - +4.3
     - +10.0

Chain lengths did not change (849 or 850 on clk_core, 158 on clk_cfg). The
hold buffers of cts_4b serve the SRAM inputs (749), port registers (358),
functional inputs (126) and scan (40), traced as above. In cts_4b every scan
hop on one leaf (6,318 of them) kept at least 14.7 ps after the tree. cts_4a
left hold at 4.3 ps at global route where the BUFx2 chains could not reach
the margin; with the delay cells the repair met it.

Not checked here: the routed result, the ECO and sign-off. Runs release_5
and release_8 give them from a clean checkout.

Release 1.3
-----------

These tables come from run release_9's databases (commit 61c4f62), made by
``make hold-survey`` with SURVEY_FLOW set to that run's flow folder. The chains are
stitched in tree order and the tree repairs hold to 10 ps with the HB delay
cells. The tool's own lines, tree and global route::

   [INFO RSZ-0046] Found 1144 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1260 hold buffers.
   [INFO RSZ-0046] Found 220 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 186 hold buffers.

Endpoint classes after the tree, beside release 1.2's. The buffers after the
tree are HB4xp67 delay cells (1,260), and those of global route are the
BUFx2 of the routed base that the tree database does not hold (186). The
record of release 1.2 gives global route's buffers as a total only.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints, 1.2
     - endpoints, 1.3
     - hold buffers after the tree, 1.2
     - hold buffers after the tree, 1.3
     - hold buffers at global route, 1.3
   * - scan input, launch on the same leaf net
     - 2,720
     - 6,319
     - 1,439
     - 0
     - 0
   * - scan input, another leaf under the same gate
     - 3,024
     - 617
     - 2,444
     - 48
     - 11
   * - scan input, launch behind another gate
     - 1,199
     - 7
     - 2,206
     - 1
     - 0
   * - SRAM input
     - 572
     - 572
     - 1,853
     - 734
     - 73
   * - register input from an input port
     - 548
     - 498
     - 1,431
     - 364
     - 56
   * - functional register input
     - 6,346
     - 6,396
     - 887
     - 113
     - 46
   * - scan enable (SE pins)
     - 6,801
     - 6,801
     - 0
     - 0
     - 0
   * - output port, clock gate enable
     - 255
     - 255
     - 0
     - 0
     - 0
   * - total
     - 21,465
     - 21,465
     - 10,260
     - 1,260
     - 186

Scan takes 49 of the 1,260 buffers after the tree, the SRAM inputs, which
keep 20 ps, take 734 and the input port registers 364. On the routed block
the worst path of 46 functional inputs starts at an input port and that of
5 input port registers at a register, which gives 539 and 6,355 in those
two classes there.

Scan hop requirement, release 1.3, in the same parts as above (ps, 5th
percentile, median and 95th percentile):

.. list-table::
   :header-rows: 1

   * - class
     - hops
     - effective skew
     - clock-to-QN
     - hold time, median
     - slack without buffers
     - hops under 20 ps / 10 ps / 0 ps
   * - same leaf
     - 6,319
     - -0.1, 0.1, 0.3
     - 28.8, 31.1, 45.9
     - 5.0
     - 16.1, 18.3, 34.3
     - 3,961 / 0 / 0
   * - same gate
     - 617
     - 1.8, 4.5, 14.2
     - 29.5, 36.6, 53.2
     - 4.9
     - 6.4, 19.4, 38.9
     - 339 / 51 / 2
   * - across gates
     - 7
     - 20.9, 29.7, 49.3
     - 46.5, 50.7, 84.3
     - 1.4
     - -13.7, 18.6, 50.1
     - 4 / 1 / 1

Effective skew, hops per bin (ps):

==============  =====  ======  =====  =====  ======  =======  =======  =======
class           < -5   -5..0   0..5   5..10  10..20  20..40   40..80   80..200
==============  =====  ======  =====  =====  ======  =======  =======  =======
same leaf       0      612     5,706  1      0       0        0        0
same gate       3      12      356    150    87      8        1        0
across gates    0      0       0      0      0       6        1        0
==============  =====  ======  =====  =====  ======  =======  =======  =======

No hop on one leaf is under 10 ps without buffers, and none got one. The
least of them after the tree is 14.85 ps (lane 3, lane_seed)::

   28.30  228.23 v .../lane_seed_inc[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    0.03  228.26 v .../lane_seed[27]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    8.00  238.17   clock uncertainty
  -29.95  208.23   clock reconvergence pessimism
    5.19  213.41   library hold time
          14.85   slack (MET)

Movement from the tree to the routed block, release 1.3, by class after the
tree (ps). The routed figure includes global route's 186 buffers.

.. list-table::
   :header-rows: 1

   * - class
     - worst
     - 1st percentile
     - 5th percentile
     - median
     - endpoints that lost more than 5 ps
     - least hold on the routed block
   * - scan input, same leaf
     - -12.4
     - -4.6
     - -1.4
     - -0.2
     - 61
     - 13.9
   * - scan input, same gate
     - -62.1
     - -24.3
     - -7.4
     - -0.6
     - 51
     - 9.3
   * - scan input, across gates
     - -96.9
     - -96.9
     - -96.9
     - -2.8
     - 3
     - 5.8
   * - SRAM input
     - -35.3
     - -31.7
     - -22.9
     - +6.3
     - 188
     - -3.2
   * - register input from an input port
     - -119.9
     - -19.2
     - -15.0
     - -2.9
     - 226
     - 5.5
   * - functional register input
     - -57.6
     - -9.2
     - -4.0
     - -0.1
     - 220
     - 9.0
   * - scan enable
     - -50.6
     - -45.2
     - -36.8
     - -8.5
     - 4,223
     - 31.5
   * - output port, clock gate enable
     - -93.1
     - -43.7
     - -4.1
     - +10.0
     - 12
     - 43.1

A hop within one leaf again moves least, and the functional inputs move
about as in release 1.2 (1st percentile -9.2 against -10.5 ps). The largest
losses are on long scan nets (the head of chain 0 from scan_in[0],
scan_out[0] and scan_out[1], a hop from the gradient banks into lane 3) and
on the scan enable net. Every endpoint that lost more than 30 ps had at
least 35 ps after the tree. The SRAM inputs lose more than in release 1.2
(1st percentile -31.7 against -19.5 ps), and one reads -3.2 ps against
8 ps of uncertainty on the routed base (moment even, wd_in[13], 24.7 ps
after the tree). The ECO stage repairs these on the extracted routing, and
sign-off reads 23.0 ps at the least on the closed block (run release_9).

Not surveyed: the ECO and recovered databases. The trial runs' figures are
not made by the survey and were not repeated.
