Run release_5
=============

Commit 6ee7e76 (tree-order scan chains, hold margins by class, delay cells
for the tree's hold repair), built by ``make signoff`` in a clean clone with
an empty build folder on 8 threads. It stopped after 82 minutes in leakage
recovery. The recovery, the views and both sign-off runs were then completed
by hand in the same build with 90c71e9, which only changes the recovery
script. Both blocks failed sign-off, and two faults of 6ee7e76 were found.
It is not a release.

Stages
------

Synthesis and placement gave the same netlist size as release_4. The tree
stage stitched the chains again and repaired hold::

   scan chains by placement, flops/crossings: 849/505 849/531 849/500 850/514 849/517 849/521 849/478 850/535 158/102
   scan chains in tree order, flops/crossings: 849/68 849/81 849/77 850/76 849/83 849/79 849/75 850/75 158/15
   [INFO RSZ-0046] Found 1191 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1414 hold buffers.
   [INFO RSZ-0046] Found 140 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 128 hold buffers.

Detailed routing took 45.2 minutes and ended with no violation. The ECO found
48 endpoints under its margin, 47 of them SRAM inputs, and 129 swaps to RVT
brought every one over it, so the block was not routed again::

   eco: start setup 20.0 ps, hold -10.8 ps
   eco: hold at the fast corner, worst -10.8 ps, 48 endpoints under 5 ps, 47 of them macro inputs, worst -10.8 ps
   eco: placed pass 0, setup 20.0 ps, hold -10.8 ps, 129 cells change flavour
   eco: after the placed flavour swaps setup 20.0 ps, hold 5.2 ps

The SRAM figures in these lines carry the flow's added uncertainty of 15 ps,
so -10.8 ps is 4.2 ps against the sign-off uncertainty.

Recovery stopped on its first slew check::

   [ERROR FLW-0962] no pin u_update_sequencer/g_lane[0].u_lane/lane_row[5]$_DFF_P_/SI in the block

The timer names the pin without the escapes that the database keeps in the
bus indices of instance names. 90c71e9 looks such a pin up through the
timer, and recovery then ran to its end (24,690 cells to RVT, setup +10.1 ps
and hold 10.4 ps in flow timing).

Sign-off
--------

Both blocks ended in SIGNOFF FAIL with ``--release``::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   FAIL  record       16 of 17 items passed
         fail cell_area_um2: 8378.9, recorded as 9031.4 (within 181)

Every other check passed on both blocks, DRC, routing, timing, clocks and
crossings among them, and so did the own checks (scan flush of 9 chains,
the reset simulations, and the Vt mix at SLVT 6.9% and RVT 88.3%).

port_buffers
   The scan_in ports are unused in the RTL, so they get no port buffer, and
   placement joined each directly to its chain's first flop. In release 1.2
   every one of those paths had hold buffers, which hid this. Here the first
   flop of chain 7 needed none. 429c91a adds a BUFx2 at each such port when
   the chains are stitched, as was already done at scan_out.

record
   The cell area is 7.2% under the figure of release 1.2, far outside the
   2% that the record allows. This is the intended change, and the record is
   written again from the release run.

Setup at the SRAM inputs
   Sign-off read +0.8 ps of setup at SS on the recovered block, at the
   address inputs of the even gradient SRAM (from u_accumulate/s_valid),
   where recovery's flow timing read +10.1 ps. The flow mode of the
   constraints set a hold uncertainty on the SRAM clock pins, and an
   uncertainty on a pin replaces the clock's for both checks, so the flow
   read setup there without its 35 ps. A session on the recovered database
   with sign-off's SS parasitics reads 0.77 ps with both values set, 35.77 ps
   with hold alone. 9fc9d00 sets both.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - closed
     - recovered
   * - setup at SS, func (ps)
     - +20.0
     - +0.8
   * - hold at FF (ps)
     - 5.9
     - 11.4
   * - worst SRAM input hold, any corner (ps)
     - 20.2 (FF)
     - 25.4 (FF)
   * - cells
     - 63,064
     - 63,064
   * - cell area (um2), utilization
     - 8,378.9, 54.4%
     - 8,378.9, 54.4%
   * - workload power at TT (mW), leakage (mW)
     - 61.15, 0.994
     - 60.43, 0.831

Run release_6 (90c71e9) was stopped by hand in detailed routing once the
port buffer fault was found, and run release_7 (429c91a) in synthesis once
the setup fault was found. Run release_8 builds 9fc9d00.
