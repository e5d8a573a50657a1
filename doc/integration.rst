Integration notes
=================

``wue`` is delivered as a hard block for the training accelerator die, which
carries 64 instances, one abutting the north edge of each matrix tile. This
note gives what the chip integrator needs beyond the interface specification.

Views
-----

``make views`` writes the hand-off views of the recovered block, the one
handed off, into build/views/. None of them is kept in the repository,
because each is built from it. The views of run release_12 (release 1.5)
come from the recovered block that passed sign-off with the release bars
(see the README).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - wue.gds
     - standard cells as instances, macros as the kit's abstracts
   * - abstract
     - wue.lef
     - pins on M5 and M7 (north) and M4 and M6 (west), obstructions up to M7, supply pins on the M9 straps
   * - timing
     - wue_slow.lib, wue_fast.lib
     - func mode, one corner per file (see `Timing views`_), each written in a session of its own, from constraints without a driving cell
   * - netlist
     - wue.v
     - the routed netlist, scan chains stitched
   * - parasitics
     - wue_slow.spef, wue_fast.spef
     - extracted from the routed layout
   * - constraints
     - wue_func.sdc, wue_shift.sdc
     - the constraints of constraints/wue.sdc resolved for one mode each, with the clock tree propagated
   * - cell counts
     - vt_cells_closed.txt, vt_cells_recovered.txt
     - standard cells by threshold voltage (SLVT, LVT, RVT), without taps, fill and decap, before and after leakage recovery
   * - spare cells
     - wue_spares.csv
     - every spare cell with its instance name, cell, lower left corner in um and orientation (see `Spare cells`_)

Timing views
------------

Each Liberty view is a timing model of the routed block in one mode at one
corner, with the parasitics extracted at that corner. The macros inside it
are timed from their typical view at every corner, because the kit has no
other.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - corner
     - standard cells
   * - wue_slow.lib
     - func
     - slow
     - SS, 0.63 V, 100 C
   * - wue_fast.lib
     - func
     - fast
     - FF, 0.77 V, 0 C

The shift mode has no Liberty view. At the chip level it is timed from the
netlist, the SPEF and wue_shift.sdc, with both clocks at 10 ns.

Abutment and pins
-----------------

The tile abuts the whole north edge. Its pins follow the order of the plan
(fill, drain, weight read, gradient from west to east), so that the tile's
router can reach them without crossing. The west edge carries the clocks,
resets, register port and scan. The south and east edges carry no signals,
so neighbouring blocks may abut there. Signals use M1 to M7 and leave M8 and
M9 to the chip's power grid.

Clocks and resets
-----------------

clk_core (1.176 ns) and clk_cfg (4.0 ns) are asynchronous to each other. Both
enter at the west edge. Port budgets are counted from the mean clock arrival
at the block's port registers, so the chip's clock tree must deliver clk_core
to the pin with the latency that the timing views state. Both resets are
asynchronous pins, sampled by synchronizers in each clock domain, and must be
held for at least 32 ns.

The block is timed alone, with a BUFx4 driving each input pin and clk_core
entering at its pin. Inside it, hold at FF is 10.0 ps at the worst on the
delivered (recovered) block in run release_12, and 20.8 ps or more at any
SRAM input. Outside the SRAM inputs that is 5 ps of repair margin on top of the
8 ps of hold uncertainty (doc/plan.rst, Hold margin). A chip that times the
block flat, with its own clock driver and its own parasitics at the pins,
should check that this margin still holds there: the block's own figures
were not measured in a chip-level run.

Test
----

Scan uses 8 chains on clk_core and 1 on clk_cfg, scan_in[8:0] to
scan_out[8:0], with scan_en and test_mode held at 1 during shift and both
clocks at 10 ns in phase. Chains are built from SDFH flops, whose QN output
inverts, so the parity of each chain is part of the scan description that the
flow writes. The chains are stitched again in clock-tree order after the
tree is built, so the order that holds for the delivered netlist is the one
in reports/.../scan_chains_tree.rpt, not the placement order in
scan_chains.rpt. Lengths are the same in both: 849 or 850 flops on each core
chain and 158 on chain 8. Each scan_in and scan_out port has a BUFx2 of its
own at the west edge.

Spare cells
-----------

The block carries 57 groups of 18 spare cells in RVT, on a grid of about
21 x 19 um over the standard-cell area, so that every register has a group
within 25 um. A group is named ``spare_gNN`` and holds two each of NAND2x1,
NOR2x1, INVx1 and BUFx2, one each of AOI21x1, OAI21x1, AO21x1, OA21x2,
XOR2x2 and XNOR2x2, and two SDFHx1 flops. Every input is tied low by one of
the group's two TIELOx1 cells (``spare_gNN_tie_gates`` on net
``spare_gNN_low_gates``, ``spare_gNN_tie_flops`` on net
``spare_gNN_low_flops``), and every output is open. The flops' clock pins
are on the clk_cfg tree in the groups beside the register file and on
the clk_core tree elsewhere, and the flops are on no scan chain. A fix in
metal cuts the branch of the tie net to the inputs it uses and routes the
new connections, and the cells, the tie cells and every other wire stay as
they are. The ECO route takes a changed net up whole, so a fix on a net
with wires on M5 or above (most port nets among them) changes those layers
too. A spare flop put to use is off the chains until a fix stitches it into
one, which lengthens that chain by one and inverts its parity. Each group
has two buffers, about 15 ps each at FF, so the spares can mend hold on a
few endpoints, not on a whole interface. The gates and tie cells are
dont_touch in the delivered database. wue_spares.csv lists the cells with
their places. They appear in the netlist and the Liberty views like any
other cell, with no timing arc to a port.

Power
-----

One 0.7 V domain with VDD and VSS pins on the M9 straps (1.6 um wide, 21.6 um
apart for each rail). The static drop inside the block is limited to 2% of the
supply (14 mV) per rail, and it is analysed with every M9 strap held at the
supply over its whole length. The chip's grid must therefore join each M9
strap along its length, for example by a strap on the pad layer over it,
because feed points alone would add the lateral drop of the block's M8 and M9
straps (about 1.6% at a 43.2 um feed pitch). The chip's own drop down to the
M9 pins comes on top of the block's.
