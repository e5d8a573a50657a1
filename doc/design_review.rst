Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second set of cases was worked through the
plan afterwards (rows SR), and the testbench found one more fault in the RTL
(row BR), and full runs three more (rows RR): one in the floorplan at the first
route, and two in the scan and margin changes at run release_5. The
clock tree and power grid sections of the plan were reviewed
again when the first routed trial changed them (rows CR), and the hold margin
and scan chain sections when the chains were stitched in clock-tree order
(rows HR). The spare cells and the ECO route of the changed nets alone were
reviewed when they were added to the plan (rows SP). Each row gives the failing case, its severity, the change made
and the test or run that covers it. A covering test that fails is listed as a
miss in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Row 6 accepted at edge 0 issues at its read edge 2. Row 6 again, accepted at 3, would issue at 4 while the first sum is still in the adder, add to the stale bank word and lose the first partial.
     - high
     - A row whose sum is in flight, in the adder stages too, issues only when that sum has reached S, and takes it from S, W1 or W2.
     - accumulate pipeline model; bench runs ``returns`` at phase 0 and 1 (distances 1 to 6, the held-issue patterns)
   * - DR-2
     - With the hold of DR-1, rows 0, 2, 2, 1 accepted at edges 0, 1, 4, 5 write row 1 nine cycles after acceptance.
     - high
     - grad_ready is registered and high only when every beat left in the skid buffer is certain to issue in time. The pipeline model showed that the first form of the rule (low only behind a held head) still writes a partial 9 cycles after acceptance: rows 0, 2, 0 at edges 0, 1, 2, where row 2 takes the write edge that the second row 0 needs. The rule therefore also compares the offered grad_row.
     - accumulate pipeline model (8-cycle bound as an invariant); RTL assertion on every accepted partial in every bench run
   * - DR-3
     - A reset of one domain alone restarts a pass (core reset against a stale request toggle) or lets the core capture default operands (cfg reset in mid-pass).
     - high
     - Four-phase request with holding registers; the core acts only on a request seen to rise after both sides of the crossing left reset.
     - mode protocol model; bench runs ``core_reset``, ``cfg_reset`` and ``reset_sweep`` (core, cfg, both)
   * - DR-4
     - An asynchronous reset assertion reaches the address flop of a macro write but not its write enable, so word 0 is overwritten.
     - high
     - Each reset is asserted and released through a two-stage synchronizer in each domain and timed like data.
     - bench runs ``core_reset`` and ``reset_sweep`` (every row checked after core resets in mid-traffic); the reset synchronizers are timed like data in sign-off
   * - DR-5
     - Gradient banks never reach a known value, and a core reset in mid-update leaves rows with g cleared but m and w old.
     - medium
     - Each fill beat writes zeros to its gradient word. The update writes m', w' and g on one edge, and STATUS gives the next row.
     - bench runs ``workload`` (fill before accumulate) and ``core_reset`` (three resets in mid-update, split checked by next_row)
   * - DR-6
     - A STEP write during an update is captured before row k or k+1, and a STATUS read just after MODE = update still shows busy 0 and done 1.
     - medium
     - busy is set on the clk_cfg side when the MODE write is accepted, and operand and MODE writes while busy are refused and flagged.
     - bench run ``registers`` (writes while busy, STATUS in every clk_cfg cycle after a MODE write)
   * - DR-7
     - STATUS bits synchronized one by one can be read as busy 0 with done 0 at the end of a pass.
     - medium
     - STATUS crosses as one word by the qualified scheme.
     - bench runs ``registers`` and ``reset_sweep`` (STATUS polled through pass ends and resets); the crossings sign-off check (qualified scheme, passed on the placed database of run place_2)
   * - DR-8
     - A weight read accepted in the cycle of a MODE = update write collides with the sweep's first read of the weight bank.
     - medium
     - A mode change waits until every accepted weight request has read its bank, and weight_req_ready falls once a change is pending.
     - mode protocol model; bench run ``weights`` (a read in every cycle across each mode change)
   * - DR-9
     - At LANES = 2 bank parity per cycle gives one row in three cycles and a 10-cycle accumulate latency.
     - medium
     - The pipeline model showed that a two-cycle row slot cannot hold the 8-cycle bound in accumulate, because a lone beat can wait three cycles for its read edge and then miss its write slot. The accumulate pipeline keeps four adder slices and a one-cycle slot at either lane count, and only the update lanes would share two cycles per row at LANES = 2.
     - accumulate pipeline model (two-cycle slot variant, which must fail the bound)
   * - DR-10
     - The starting utilization measured before the scan-flop swap and the taps reads 57.9% at the first placement.
     - medium
     - 54% is measured after the scan swap and tap insertion, before repair, and the floorplan script takes the flop count from the netlist.
     - floorplan check in CI (53.8% after the scan swap and taps)
   * - SR-1
     - After a cfg reset in mid-update, a new MODE write is accepted and the core captures default beta, lr and seed into the holding registers that the pass is using.
     - high
     - The core takes up a request only while no update or drain pass runs, and reports completion only for the request it took up.
     - mode protocol model; bench run ``cfg_reset`` (MODE = idle after a cfg reset in mid-update, drained results checked)
   * - SR-2
     - A core reset during a request leaves busy set, so every later MODE write is refused until a cfg reset.
     - high
     - The clk_cfg side clears busy and sets aborted when it sees the core reset, and refuses MODE writes while the core is in reset.
     - mode protocol model; bench run ``core_reset`` (three resets during an update request, then a new request completes)
   * - SR-3
     - A gradient or fill stream with valid held high keeps beats in flight forever, so a mode change never completes.
     - high
     - grad_ready and fill_ready fall as soon as the core takes up a request, until the new mode is entered.
     - mode protocol model; bench run ``weights`` (changes with grad_valid and fill_valid held high)
   * - BR-1
     - After a core reset stops an update pass, the first STATUS read that shows core_reset 0 can carry a next_row from before the last rows of the pass, because the status word had not crossed since.
     - medium
     - STATUS.core_reset stays 1 until the core's first status word after the reset has arrived.
     - bench run ``core_reset`` (two reads of next_row 40 cycles apart must agree)
   * - CR-1
     - A leaf buffer (BUFx12, LVT) with 50 to 73 fF of load gives 41 to 58 ps at its clock pins at the typical corner but 60 to 85 ps at the slow corner, and leaves on the default rule see twice the wire resistance of double-width ones.
     - low
     - No change. The specification's clock-pin slew limit (60 ps for ASAP7) is judged at the typical corner, and the constraints set no clock-path transition limit, so the tree is held to the limit at the typical corner. The slow-corner slew stays within the Liberty limits that the electrical check applies.
     - sign-off checks clocks (slew at the typical corner) and electrical on the database of run signoff_1
   * - CR-2
     - A trunk rule of double width puts 0.048 um wires on M4 and M5 and 0.064 um wires on M6 and M7. The deck flags such pieces when they are shorter than about 0.48 um (M4.W.3 to M7.W.3), as at a one-track step into a buffer pin.
     - high
     - The trunk rule is double spacing at the minimum width. Leaf nets keep the default rule.
     - sign-off checks drc and routing on the database of run signoff_1
   * - CR-3
     - The drop analysis holds every point of the M9 straps at the supply, so it leaves out the lateral drop in the block's own M8 and M9 straps. With feed points 43.2 um apart on the M9 straps the lateral drop alone is about 1.6%, and 2.8% in all.
     - high
     - No change in the block. Its supply pins are the M9 straps over their whole length, and the integration notes require the chip to join every M9 strap along its length. The drop of the chip's straps down to the block pins belongs to the chip's budget. Wider M8 and M9 straps (2.0 um at 10.8 um) would cut the lateral drop by about 40% if the chip cannot do this.
     - sign-off check ir, fed at the block pins, on the database of run signoff_1
   * - RR-1
     - With each weight macro abutting the moment macro below it, the M4 access to the weight macro's rd_out[0] pin, 48 nm above the shared edge, breaks the M4 spacing to the moment macro's obstruction. The first full route ended with exactly these 2 violations after 64 router passes.
     - medium
     - Each weight macro stands 0.576 um above its moment macro, a whole number of M4 and M6 tracks, and the floorplan check holds that gap. A first gap of 0.54 um put the macro pins off the M4 tracks, and detailed routing stopped (DRT-0255) with no path to them.
     - floorplan check in CI; sign-off check routing on the databases of runs signoff_3, signoff_4, release_1, release_3 and release_4 (0 violations each)
   * - HR-1
     - Every endpoint except the SRAM inputs gets the same margin, 10 ps after the tree and 5 ps routed. A functional input at the worst movement of release 1.2 (-23.1 ps) ends at -13.1 ps after routing, and a scan hop behind another gate at its class's 1st percentile (-18.1 ps) at -8.1 ps.
     - medium
     - The plan now says there are two margins, not one a class. What moves further is left to the ECO stage on extracted parasitics, which routes the block again in any case. In tree order only 7 hops are behind another gate. A margin for functional inputs alone would need a per-pin margin that repair does not offer.
     - ECO cells and hold at sign-off, run release_8
   * - HR-2
     - The table gave the SRAM inputs a margin of 20 ps above the class margin while the text and the constraints give 20 ps. At 20 ps the worst movement (-27.4 ps) ends at -7.4 ps, and the sign-off modes add no uncertainty at the macros, so 15 ps at an SRAM input would pass sign-off unreported.
     - medium
     - The table now says 20 ps. The ECO stage repairs the SRAM inputs to 20 ps on extracted parasitics, 5 ps above it before its route, and the SRAM input hold is read from sign-off's timing tables at every corner and mode.
     - sign-off timing tables at SS, TT and FF in func and shift, run release_8
   * - HR-3
     - The same-leaf hop's 15 ps seems to leave out the 5% early derate on clock-to-output, which would give 13.9 ps.
     - low
     - No change in the margin. The 28.6 ps is the timer's derated figure, and the plan now says so.
     - hold_survey (tool's path report)
   * - HR-4
     - The endpoint counts by class come from release 1.2's placement-order chains (2,720 hops on one leaf), which does not support nine of ten hops on one leaf, and 10.5 ps at the functional 1st percentile is beyond 10 ps.
     - low
     - The table header names release 1.2, the text gives the tree-order count (6,318 of 6,943 hops) and says about 99%.
     - cts_4b and release_5 (chain crossings in the tree stage's log)
   * - HR-5
     - Siblings ordered latest first make each step from one subtree to the next go from its earliest leaf to the next one's latest, the worst case for hold.
     - low
     - No change. The plan names those steps as the ones that need repair. In cts_4b the scan hops took 40 hold buffers in all.
     - cts_4b
   * - HR-6
     - A chain cut in the gradient channel puts its last and first registers about 200 um from their west-edge ports. An SDFHx1 QN output driving about 40 fF of new wire after the tree may break the slew limit at SS.
     - medium
     - The slew repair at global route runs after the chains are stitched again, and the plan now says that it buffers those nets.
     - sign-off check electrical (slew at SS) in func and shift, run release_8
   * - HR-7
     - CI checks the placement-order chains, which the tree stage replaces, so a chain that the tree stage breaks or ends on a synchronizer's first stage is found only by make signoff.
     - low
     - No change in the stage. The end rule swaps two registers, so lengths stay as they are. The scan flush check traces and shifts every chain of the final database, and sign-off's crossings check fails a chain that ends on a synchronizer's first stage.
     - own check scan-flush and sign-off check crossings, run release_8
   * - RR-2
     - The scan_in ports are unused in the RTL and get no port buffer, so each chain's first flop hangs directly on its port. With hold buffers on every scan_in path (release 1.2) a cell stood between them, but once the tree-order chains needed none, sign-off's port buffer check failed on scan_in[7] (run release_5).
     - high
     - A BUFx2 is placed at each scan_in port that has none when the chains are stitched, as at scan_out.
     - sign-off check electrical (port_buffers), run release_8
   * - RR-3
     - The hold uncertainty that the flow sets on the SRAM clock pins replaced the clock's uncertainty for setup as well, so the flow read setup at the SRAM inputs without its 35 ps. Leakage recovery then left an SRAM address input at +0.8 ps at SS against +10.1 ps in flow timing (run release_5).
     - high
     - The flow sets the setup uncertainty of those pins to 35 ps as well. A session with both values reads the sign-off figure of that path exactly.
     - sign-off check slack at SS, run release_8
   * - SP-1
     - Each spare tie cell and the net it drives shared one name (``spare_g45_tie_gates``), which Verilog forbids: Icarus, Verilator and Yosys reject the written netlist, and the SPEF name map held the name twice, so 4,000 tie-net nodes were dropped from the parasitics (STA-1652).
     - high
     - The tie nets are named ``spare_gNN_low_gates`` and ``spare_gNN_low_flops``.
     - own checks reset-x-layout and scan-flush, which compile the routed netlist with Icarus, and sign-off's netlist bench, in the release run
   * - SP-2
     - The ECO route takes a changed net up whole. A fix kept to M2 to M4 on the net of a port register (541 of the 588 port nets have wires on M5 to M7) leaves the net open or changes the upper masks.
     - high
     - Not changed. The limit is stated in the integration notes, and the metal-only trial picks the worst hold endpoint whose net lies on M4 or below. Keeping the untouched part of a changed net is open.
     - metal-only trial (spare_trial); a fix on a port net is not tested
   * - SP-3
     - No spare flop was on clk_cfg. A fix in the register file that needs a state bit would have to move a spare's clock pin to the other tree by a leaf rewire.
     - medium
     - The groups within half a pitch of the clk_cfg registers put their flops on clk_cfg.
     - scripts/check_spares.py counts the spare flops on each tree (4 on clk_cfg, 110 on clk_core in the placement check)
   * - SP-4
     - The checks take every spare as unused. A fix that puts a spare flop to work off the chains would still pass the scan flush, and check_spares fails any used spare.
     - medium
     - Not changed, because the released block uses none. The integration notes say that a used flop must be stitched into a chain, which lengthens it by one and inverts its parity.
     - none; open for the first fix that uses a spare
   * - SP-5
     - The 1,026 spares count in the Vt mix and the cell count although they have no function (SLVT 27.9% with them, 28.4% without, at the base route).
     - medium
     - Kept: they are standard cells in the layout and the netlist. The plan says so, and the README gives the cell count with and without them.
     - README figures of the release run
   * - SP-6
     - Two buffers per group, about 15 ps each at FF, cannot mend a hold shortfall of 20 ps across the 139 gradient pins.
     - low
     - The integration notes state that the spares mend a few endpoints, not an interface.
     - none
   * - SP-7
     - The tree builder gives ten leaves to spare flops alone (38 of them), which toggle every cycle in the lane area where the working registers are gated.
     - low
     - Noted in the plan. The cost is within sign-off's workload power.
     - sign-off power of the release run
   * - SP-8
     - The plan's core size (230.58 x 113.13 um) and macro places were those of an earlier outline, 0.54 um off the floorplan's.
     - low
     - The figures now follow the floorplan's log (FLW-0910, FLW-0911, FLW-0924).
     - none
