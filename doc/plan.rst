Design plan
===========

``wue`` is one flat ASAP7 block clocked at 850 MHz (clk_core, 1.176 ns), with a
register port on its own 250 MHz clock (clk_cfg). It holds 512 rows of four
parameters in six single-port macros: two fakeram_256x128 for the FP32
gradients and four fakeram_256x64 for the BF16 weights and moments, each pair
split into an even and an odd bank by row bit 0. The behaviour at the ports
and registers is given in the interface specification. This plan gives the
units and their pipelines, the clocking, the floorplan and the budgets from
which the main sizes follow.

Size
----

The first synthesis of the complete RTL at LANES = 4 gave 63,600 cells and
6,951 flops (8,289 um2 of standard cells after the scan swap), against the
planning estimate of about 50,000 cells. The difference is in the update
lanes, 10,582 cells each against 6,500 planned, because every lane holds three
FP32 adders' worth of pipelined arithmetic (two adds, two products, two
rounders) and an eight-round random generator with its own operand copies.
The accumulate unit is 10,593 cells. The block is therefore 27% over its cell
estimate with LANES set to 4, and well inside the ceiling of 100,000 in the
specification's limits. LANES = 2 was not built: the accumulate pipeline must
keep a one-cycle row slot to hold its latency bound, and a two-lane update
datapath is a different pipeline rather than a parameter of this one.

Budgets
-------

All figures are at the slow corner (SS, 0.63 V, 100 C) with 35 ps of setup
uncertainty and 5% derates. The macros have only a typical view and carry a
10% derate, so the SRAM figures are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - budget
   * - register to register
     - 1.176 less 0.035 uncertainty, flop overhead and derate
     - about 1.0 ns of logic
   * - gradient input to first register
     - 1.176 less 0.470 input delay less 0.035
     - about 0.64 ns
   * - fill input to first register
     - 1.176 less 0.590 less 0.035
     - about 0.52 ns
   * - last register to weight response
     - 1.176 less 0.530 output delay less 0.035
     - about 0.55 ns
   * - last register to drain output
     - 1.176 less 0.590 less 0.035
     - about 0.49 ns
   * - SRAM read to capture register
     - 1.176 less 0.035 less 0.240 (0.218 clock to output with 10% derate)
     - about 0.87 ns
   * - add and forward loop
     - three stages fixed by the same-row return
     - about 3.0 ns

Floorplan
---------

The outline is 2:1 with the long edge north. The starting utilization of 54%
is taken after the scan-flop swap and the taps, before any repair, so the
floorplan stage computes it from the netlist that it reads: 8,221 um2 of
standard cells with 6,952 scan flops, about 121 um2 of taps and 5,618 um2 of
macros give a core of 230.04 x 112.86 um (25,962 um2, 53.8%) inside a die of
234.36 x 117.18 um. The core inset of 2.16 um is a multiple of both the row
height and the M4 pitch.

The macros stand upright and flush with the south core edge in two groups
whose pin edges face a logic channel. The weight over moment stacks of the
even (MY) and odd (R0) banks face the weights and moments channel, which holds
the bank multiplexers and the port data paths. The gradient macros, even (MY)
and odd (R0), face the gradient channel, which holds the accumulate unit. The
update lanes fill the west part of the core, and the register file and reset
synchronizers sit at the west edge. Each weight macro stands 0.576 um above its
moment macro, twelve M4 tracks and nine M6 tracks, so that its pins stay on
the routing grid. The lowest output pin of a weight macro (rd_out[0]) lies
48 nm above its edge, and with the two macros abutting the router found no
legal access to it.

.. list-table::
   :header-rows: 1

   * - macro
     - x of lower left (um)
     - orientation
   * - weights and moments, even
     - 93.312
     - MY
   * - weights and moments, odd
     - 140.022
     - R0
   * - gradients, even
     - 160.758
     - MY
   * - gradients, odd
     - 210.438
     - R0

Pins
~~~~

The north edge carries the four data interfaces of the tile, 493 pins on M5
and M7, in the tile's order from west to east: fill (139), drain (139), weight
read (76) and gradient (139). Each interface starts with its valid, ready and
row bits (the weight interface also with weight_rsp_valid), followed by its
data lane by lane in ascending bit order. For fill and drain, lane ``l`` is
bits ``16l`` to ``16l+15`` followed by bits ``64+16l`` to ``64+16l+15``.
Pins alternate between M5 and M7 at a 0.384 um pitch, and the gradient pins
at 0.192 um so that they lie over the gradient channel. The west edge carries
95 pins on M4 and M6: the register port with clk_cfg in the upper part,
clk_core at mid-height, and resets and test ports in the lower part. No signal
leaves the south or east edge.

Power
~~~~~

One 0.7 V domain (VDD, VSS). M1 and M2 rails follow the rows, M5 and M6 straps
cross the core and the macros, and M7 straps join them to M8 and M9, whose
straps are the block pins. The macros draw 38 mW together (9 mW for each
256x128, 5 mW for each 256x64), and the logic is expected near that again. The
static drop is limited to 2% of the supply (14 mV) on each rail.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over logic and macros
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps to the upper mesh
     - 0.544
     - 10.8
   * - M8, M9
     - mesh and block pins
     - 1.6
     - 21.6

The V6 and V8 arrays are cut at pitches of 0.078 and 0.114 um, because the
default arrays break the deck's cut spacing. The first analysis of the routed
trial, fed over the M9 block pins with the workload's activity, gave 1.19% on
VDD and 1.02% on VSS at 62.1 mW, with the worst points at the macros, so the
starting pitches were kept. The drop of the chip's grid down to the block pins
comes on top of this and belongs to the chip's budget.

Clock tree
~~~~~~~~~~

clk_core enters at the west edge and is built as one tree with BUFx12 (LVT)
buffers, its wires estimated at M5 resistance. The three bank-pair gates and
the four lane gates are sinks of the tree, and the builder balances the
registers behind each gate against the free registers. The six SRAM clock pins
are taken off their gated nets before the build. Each SRAM then gets a buffer
of its own beside its clock pin, driven from the parent of its bank-pair
gate's nearest leaf buffer, so that it is clocked at the leaf level with its
bank registers and its pin wire, up to 50 um long, loads no register leaf.

Trunk nets (those that drive only buffers and gates) use a rule of double
spacing at the minimum width. Leaf nets to register clock pins use the default
rule, because double-width wires cannot reach the M1 clock pins of the
7.5-track cells without breaking the M2 spacing rules. clk_cfg is a small
tree of its own at the west edge.

A register that the tree builder leaves on a net that also drives leaf
buffers moves to the output of the nearest of those buffers, when that
buffer lies nearer than the net's driver, so that no register clock pin
hangs on a long trunk wire. Clock gates keep their place in the trunk.

Vt plan
~~~~~~~

Synthesis maps with LVT first, so flops, clock buffers, ties and hold buffers
are LVT, and ABC chooses logic cells from LVT, RVT and SLVT. Leakage recovery
on the routed database then swaps cells to RVT by slack, to reach the product
mix of at most 32% SLVT and at least 30% RVT of all standard cells except
taps, fill and decap, with setup and hold met at both corners. A swap that
takes a pin over its slew limit at the slow corner is taken back, driver
first, so that recovery leaves the electrical limits as the closed block
met them.

Hold margin
~~~~~~~~~~~

Hold is repaired at both corners once after the clock tree, again at global
route, and finally by the ECO stage on the routed and extracted database.
There are two margins, one for the SRAM inputs and one for every other
endpoint. They are set from how far hold moved between the tree's estimate
and the extracted routing of release 1.2, endpoint by endpoint, with the
chains of that release still in placement order (run hold_survey):

.. list-table::
   :header-rows: 1

   * - endpoint class
     - endpoints in release 1.2
     - movement, worst and 1st percentile (ps)
     - margin after the tree and at global route (ps)
     - margin on the routed block (ps)
   * - scan input, launch register on the same leaf net
     - 2,720
     - -8.4, -3.8
     - 10
     - 5
   * - scan input, launch register on another leaf of the same gate
     - 3,024
     - -13.9, -6.7
     - 10
     - 5
   * - scan input, launch register behind another gate
     - 1,199
     - -20.8, -18.1
     - 10
     - 5
   * - functional register input
     - 6,346
     - -23.1, -10.5
     - 10
     - 5
   * - register input from an input port
     - 548
     - -11.3, -8.8
     - 10
     - 5
   * - SRAM input
     - 572
     - -27.4, -19.5
     - 20
     - 20

A scan hop between two registers on one leaf net has about 15 ps of hold at
the fast corner without any delay (clock-to-output 28.6 ps against 5.3 ps of
hold time and 8 ps of uncertainty, derated and with the common part of the
tree taken out, as the timer reports it). A margin of 10 ps covers the worst
movement of that class, so those hops need no buffer. In tree order 6,318 of
the 6,943 hops are of that class (see Scan chains). The same margin covers
about 99% of the functional register inputs. An endpoint of another class
that moves further after the tree is left to the ECO stage, which repairs it
on extracted parasitics, where the margin of 5 ps covers the movement of its
own new route (up to 4.7 ps in run release_2). Hops behind another gate were
the class that moved most, and in tree order only 7 remain. The SRAM inputs
keep 20 ps at every stage, because their hold requirement comes from a
typical view at every corner. In the flow their clock pins carry the
difference as added hold uncertainty, so that one repair serves both
margins. An uncertainty on a pin replaces the clock's for setup too, so the
same pins are also given the 35 ps of setup uncertainty. The sign-off modes carry no such uncertainty, so the 20 ps at the
SRAM inputs is read from sign-off's timing tables at each corner.

The ECO stage first moves cells on the paths under the margin to RVT where
their setup slack exceeds 60 ps; a twin of another flavour has the same
footprint and pins, so this needs no placement or routing. Where a path
stays under the margin with every cell RVT already, the block is routed
again: swaps and then new delay cells aim 5 ps above the margin, because a
new route moves hold at the fast corner by up to 5 ps. The repair reads
parasitics from the global route, which puts more capacitance on a short net
than extraction does and so reads hold up to about 10 ps better on some
endpoints; each endpoint is therefore judged by its extracted slack plus
what the repair gained on it, and one that stays under the guarded margin
gets a delay cell in front of its pin, where its setup slack allows. The
delay cells are placed with every other cell locked. Only the nets whose
pins changed are routed, and every other signal wire stays as the base
route left it, so that a late fix changes the masks only where it must. The
detailed router takes every net with a guide as its own, so for the route
each other net is made special, its wires copied into special wires and its
guides set aside, and afterwards it gets its own wires and guides back. The
router misses corner spacing against those special wires, so a second
session checks the area of each routed net with the router's checker on the
written database, and routes a net that a marker names again around an
obstruction on that marker, which leaves its neighbour as it was.
scripts/compare_wires.py then fails the stage if any net off the changed
pins has other wires than the base route. The database is written before any
extraction, which would drop the router's patches; the final report then
extracts the new routing, and a second session repeats the swaps on that
SPEF to the margin itself. The ECO keeps 12 ps of setup at the slow corner.
Leakage recovery keeps 10 ps, and takes back any swap that brings a path
under the hold margin, or under the ECO stage's worst hold slack where that
is lower.

Hold repair after the tree may use the HB delay cells (RVT), which the
platform otherwise excludes with the other weak cells. One HB4xp67 gives
about 44 ps at the fast corner, where an SRAM input or a port register needs
up to 60 ps.

Scan chains
~~~~~~~~~~~

Placement stitches eight chains of equal length on clk_core and one on
clk_cfg in placement order, because the chains must exist for the placed
database. Once the tree is built they are stitched again in the order of the
tree: the registers of one leaf net follow each other, nearest neighbour
first, and the leaves follow a walk of the tree that visits siblings from the
latest mean clock arrival at the fast corner to the earliest. A hop between
two leaves then sees little uncommon clock path, and where the two leaves
are siblings its capture leaf has the earlier mean arrival, which adds to
its hold. The step from the last leaf of one subtree to the first of the
next goes from an early leaf to a late one, so those hops need the most
repair. The core registers are cut into eight chains of equal length in that order, so
the first and last register of a chain can lie anywhere in the block, up to
about 230 um from its ports on the west edge. Those nets are buffered by the
slew repair at global route. No chain ends on a synchronizer's first stage:
the last register that is not one swaps places with the chain's end, which
keeps the lengths.

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed in the base layers so that a late fix can
be made in metal alone. They are created after global placement, once the
registers have their places, and the legalizer then fits them into the
rows. The grid has eleven columns and six rows over the core, a pitch of
20.91 x 18.81 um. A grid point that falls on a macro or its halo moves to
the nearest point 3 um clear of the halo when that lies within half a
pitch, and is dropped otherwise, or when it comes within half a pitch of a
point already kept. This leaves 57 of the 66 points, along the channels and
the north band, and no register more than 25 um (Manhattan) from a group
centre. A regular grid does not follow the logic, so it serves a fix that
is not yet known equally well everywhere.

Each group holds the cells below, 18 in all, so the block carries 1,026
spare cells, 1.7% of its standard cells besides taps and fill. The gates are
those that the mode control, the register file and the ports use most (their
NAND2, NOR2, INV, AO21 and OA21 at drive 1, and their XOR and XNOR at drive
2), and the flops are the scan flop that every register of the block uses.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
   * - NAND2x1, NOR2x1, INVx1, BUFx2
     - 2 each
   * - AOI21x1, OAI21x1, AO21x1, OA21x2
     - 1 each
   * - XOR2x2, XNOR2x2
     - 1 each
   * - SDFHx1
     - 2
   * - TIELOx1
     - 2

Every spare cell is RVT, because spares spend their life idle and RVT leaks
least of the three flavours the block uses. A flavour cannot change in
metal, and the control logic that a fix would touch has slack at RVT. Every
input is tied low, the gates' inputs by one tie cell of the group and the
flops' D, SI and SE by the other, so a fix frees an input by cutting one
branch of a tie net. Outputs are left open. The gates and tie cells are
dont_touch, so that repair, resizing and buffer removal leave them alone.
The flops are not, because the tree builder stops at a dont_touch sink
(ODB-0370). Their clock pins are on a clock tree: a spare register used by a
fix must be clocked with the skew of the registers around it, and a clock
pin tied off would need a new clock wire from a leaf, which changes that
leaf's load and skew. The groups within half a pitch of the clk_cfg
registers (beside the register file) take clk_cfg and the rest
clk_core, so a fix in either domain has a flop at hand. The 114 spare flops
add under 2% to the sinks. The builder gives some of them leaves of their
own, which toggle every cycle, so they cost clock power beyond their count.
They are kept out of the scan chains, since adding a register to a chain
would move every chain's hops. The ECO's flavour swaps skip them by name,
and leakage recovery only moves LVT and SLVT cells, so neither touches a
spare. They are standard cells like any other and count in the Vt mix and
the cell count. scripts/check_spares.py holds the placed block in CI and the
handed-off block in the own checks to this plan (mix, flavour, ties, open
outputs, clock, grid and reach), and writes the list of spare cells with
their places among the hand-off views.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - wue
     - top: bank multiplexers, slot phase, reset distribution
   * - wue_gradient_port
     - two-entry skid buffer on the gradient port, registered grad_ready gated with the reset
   * - wue_accumulate
     - issue stage, forward sources, bank slots, four FP32 adder slices
   * - wue_fp32_add
     - FP32 adder with two register stages, shared by accumulate and update
   * - wue_update_sequencer
     - row sweep, operand broadcast, read and write slots of the update pass
   * - wue_update_lane
     - per lane: two BF16 products, two FP32 adds, two stochastic rounders, random generator
   * - wue_bank_pair
     - clock gate, even and odd macros, read capture registers
   * - wue_sram_256x128, wue_sram_256x64
     - macro wrappers
   * - wue_fill_port, wue_drain_port, wue_weight_port
     - port registers and row sequencing of fill, drain and weight read
   * - wue_mode_control
     - holding registers, mode changes, status word on clk_core
   * - wue_register_file
     - register port on clk_cfg, request handshake, STATUS
   * - wue_sync, wue_reset_sync, wue_clock_gate
     - synchronizer, reset synchronizer, clock gate wrappers

Clocking and slots
------------------

Every core unit runs on clk_core or a gated copy of it. ``rst`` is the core
reset after its synchronizer, active high and synchronous. The top keeps one
slot phase flop, ``even_slot``, which toggles in every cycle and is 1 in the
first cycle after reset. In a cycle with even_slot = 1 the edge that ends the
cycle is a read edge of the even banks and a write edge of the odd banks. With
even_slot = 0 it is a read edge of the odd banks and a write edge of the even
banks. Every client keeps to this rule: a bank is read only on its read edges
and written only on its write edges, except the fill port, which only writes,
and the drain and weight ports, which only read.

Bank request interface
----------------------

Each of the six macros (gradient, weight and moment, even and odd) is driven
through its bank pair by one request during each cycle, sampled at the edge
that ends the cycle:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ce
     - 1
     - access at this edge
   * - we
     - 1
     - 1 for a write
   * - addr
     - 8
     - word, row bits 8 to 1
   * - wdata
     - 128 or 64
     - write data
   * - rdata
     - 128 or 64
     - raw macro output, valid in the cycle after a read edge only
   * - rdata_q
     - 128 or 64
     - capture register, loaded at the edge after a read, valid in the cycle after that

The top selects the client of each bank pair by mode. A read sampled at edge
``k`` is in rdata during the cycle from ``k`` to ``k+1`` and in rdata_q from
``k+1`` to ``k+2``.

.. include:: accumulate.rst

.. include:: update.rst

.. include:: control.rst

.. include:: top_level.rst
