Interface specification
=======================

The weight-update engine (``wue``) holds 2,048 parameters as 512 rows of four.
Each row has four FP32 gradients, four BF16 moments and four BF16 weights.
The matrix tile sends gradient partials, which are added into the gradient
banks. On command the block runs an update pass over all rows, which applies a
momentum step with stochastic rounding and clears the gradients. Weights and
moments are loaded and unloaded through the fill and drain ports, and the tile
reads weights through the weight read port.

This document gives what is seen at the ports and registers. Everything in it
is checked by the testbench and the reference model (``model/wue_model.py``).

Conventions
-----------

All ports except the register port are synchronous to ``clk_core``. The
register port is synchronous to ``clk_cfg``. Each clock is within 2% of its
period, at any phase to the other. Edges are rising edges. A
*transfer* on a valid/ready interface happens at an edge where both valid and
ready are 1. Edge numbers in this document count ``clk_core`` edges.

A row number ``r`` has nine bits. Bit 0 selects the even or odd bank and bits 8
to 1 give the word inside the bank. Parameter ``4*r + l`` is lane ``l`` of row
``r``. Lane ``l`` occupies bits ``32*l+31`` to ``32*l`` of a gradient word and
bits ``16*l+15`` to ``16*l`` of a weight or moment word.

Ports
-----

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - function
   * - clk_core
     - in
     - 1
     - core clock, 1.176 ns
   * - clk_cfg
     - in
     - 1
     - register port clock, 4.0 ns, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - register port reset, active low
   * - grad_valid
     - in
     - 1
     - gradient partial offered
   * - grad_ready
     - out
     - 1
     - gradient partial accepted at this edge if grad_valid is 1
   * - grad_row
     - in
     - 9
     - row of the partial
   * - grad_data
     - in
     - 128
     - four FP32 partials, lane 0 in [31:0]
   * - weight_req_valid
     - in
     - 1
     - weight read request
   * - weight_req_ready
     - out
     - 1
     - request accepted at this edge if weight_req_valid is 1
   * - weight_req_row
     - in
     - 9
     - row to read
   * - weight_rsp_valid
     - out
     - 1
     - response present
   * - weight_rsp_data
     - out
     - 64
     - four BF16 weights, lane 0 in [15:0]
   * - fill_valid
     - in
     - 1
     - fill beat offered
   * - fill_ready
     - out
     - 1
     - fill beat accepted at this edge if fill_valid is 1
   * - fill_row
     - in
     - 9
     - row to load
   * - fill_data
     - in
     - 128
     - weights in [63:0], moments in [127:64]
   * - drain_valid
     - out
     - 1
     - drain beat offered
   * - drain_ready
     - in
     - 1
     - drain beat taken at this edge if drain_valid is 1
   * - drain_row
     - out
     - 9
     - row of the beat
   * - drain_data
     - out
     - 128
     - weights in [63:0], moments in [127:64]
   * - cfg_req
     - in
     - 1
     - register request
   * - cfg_ack
     - out
     - 1
     - register acknowledge
   * - cfg_write
     - in
     - 1
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 4
     - register offset
   * - cfg_wdata
     - in
     - 32
     - write data
   * - cfg_rdata
     - out
     - 32
     - read data, valid while cfg_ack is 1
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - test_mode
     - in
     - 1
     - test mode: clock gates open, reset synchronizers bypassed
   * - scan_in
     - in
     - 9
     - scan chain inputs, chains 0 to 7 on clk_core, chain 8 on clk_cfg
   * - scan_out
     - out
     - 9
     - scan chain outputs

In functional operation scan_en and test_mode are 0.

Modes
-----

The block is in one of five modes. Each mode owns the banks that it writes, and
a port that does not transfer in the current mode holds its ready low.

.. list-table::
   :header-rows: 1

   * - code
     - mode
     - ports that transfer
     - ends
   * - 0
     - idle
     - weight read
     - when changed
   * - 1
     - accumulate
     - gradient, weight read
     - when changed
   * - 2
     - update
     - none
     - after row 511 is written, in idle
   * - 3
     - fill
     - fill
     - when changed
   * - 4
     - drain
     - drain
     - after row 511 is taken, in idle

A MODE write requests a new mode (see `Register port`_). The block enters the
new mode after the old one has finished: every accepted gradient and fill beat
has been written, every accepted weight request has been answered, and an
update or drain pass has completed. From the cycle in which the core takes up a
request until the new mode is entered, grad_ready, fill_ready and
weight_req_ready are 0, so a port that offers data in every cycle cannot hold
off the change. A request for the mode that is already current changes
nothing.

A change out of fill mode is timed from edge ``L``, the last edge at which
fill_ready is 1. A beat accepted at ``L`` is written before the new mode is
entered and delays the change by one cycle, or by two for a change to update,
whose pass starts in a fixed slot phase. For a change to idle or
accumulate, the first edge after ``L`` with weight_req_ready = 1 is given in
`Latency figures`_.

Gradient port
-------------

In accumulate mode each accepted partial is added, lane by lane, into the
gradient word of its row by an FP32 add (see `Arithmetic`_). Partials for one
row are added in the order in which they were accepted, each to the sum of all
earlier ones. A partial for a row may be sent at any distance after an earlier
one for the same row, including the next cycle, and the result is the same.

grad_ready comes from a register, gated with the core reset. It is 0 outside
accumulate mode, while a mode change is pending, while the core is in reset
and in the first cycle after accumulate mode is entered. It may also be 0 for up to three cycles in a row to
keep the pipeline within its latency bound. Once partials have been taken at
three consecutive edges, the second and third each of the other bank from the
partial before it and of a different row from any partial taken two edges
before it, grad_ready is 1 for the next edge.
A stream that keeps this pattern with grad_valid held at 1 therefore transfers
one partial in every cycle from its third partial on. grad_valid may be dropped
at any time, and grad_row and grad_data are read only at a transfer.

Every accepted partial is written to its gradient bank within 8 cycles of its
acceptance. This bound is internal and is held by an assertion in the RTL and
by the pipeline model.

Weight read port
----------------

weight_req_ready is 1 in idle and accumulate mode, except while a mode change
is pending and while the core is in reset. A request accepted at edge ``k`` is
answered with weight_rsp_valid = 1 and the row's four weights on
weight_rsp_data, sampled by the tile at edge ``k + 4`` (weight read latency 4).
weight_rsp_valid is 0 at every other edge, and the response has no
backpressure. One request can be accepted at every edge, to any rows.

Fill port
---------

In fill mode fill_ready is 1 except while a mode change is pending and while the
core is in reset. A beat accepted at edge ``a`` writes fill_data[63:0] into
the weight word and fill_data[127:64] into the moment word of fill_row, and
zeros into its gradient word, at edge ``a + 1``. Beats may come in any order
and repeat a row. The later beat to a row wins.

Drain port
----------

Drain mode sends rows 0 to 511 in order, one beat each, with drain_row giving
the row and drain_data its weights in [63:0] and moments in [127:64]. Once
drain_valid is 1 it stays 1 with drain_row and drain_data unchanged until the
beat is taken. When drain_ready is held at 1 one beat is taken in every cycle
after the first. After row 511 is taken the block returns to idle.

Update pass
-----------

An update pass computes, for each parameter ``p`` with gradient ``g``, moment
``m`` and weight ``w``::

   m' = SR(beta * m + g, rm)
   w' = SR(w - lr * m', rw)
   g' = +0

where beta and lr are the BETA and LR registers as captured for the pass, and
``rm`` and ``rw`` are the random words for the parameter. The products are
exact, the additions are FP32 adds, and ``w`` is widened to FP32 by appending
16 zero bits. ``w - lr * m'`` is the FP32 add of ``w`` and ``lr * m'`` with the
sign of the product inverted. Each row's three words are written on one edge,
so a core reset leaves every row either fully updated or untouched.

The pass takes rows 0 to 511 in order, one row per cycle. Counted from the edge
at which weight_req_ready falls after the MODE write, to the edge at which it
is 1 again in idle, the pass takes exactly ``512 + UPDATE_OVERHEAD`` cycles,
where UPDATE_OVERHEAD is a constant given in `Latency figures`_. The same count
applies to a pass started from accumulate mode when no gradient beat is in
flight.

Register port
-------------

The host drives cfg_req, cfg_write, cfg_addr and cfg_wdata from clk_cfg and
holds them stable while cfg_req is 1. The block answers with cfg_ack = 1 for
exactly one cycle. A transfer completes at the edge where cfg_req and cfg_ack
are both 1. The block raises cfg_ack in the cycle after the edge at which it
first sees cfg_req = 1 with cfg_ack = 0, so each access takes two cycles and the
host may hold cfg_req at 1 for back-to-back accesses. A write takes effect at
its completing edge. cfg_rdata is valid while cfg_ack is 1 for a read, and 0 otherwise.
cfg_ack is 0 while clk_cfg's domain is in reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x0
     - MODE
     - read, write
     - 0
     - [2:0] requested mode code
   * - 0x1
     - STATUS
     - read, write 1 to clear
     - see below
     - state of the block
   * - 0x2
     - SEED
     - read, write
     - 0
     - 32-bit key word 0 of the random generator
   * - 0x3
     - STEP
     - read, write
     - 0
     - 32-bit key word 1 of the random generator
   * - 0x4
     - BETA
     - read, write
     - 0
     - BF16 in [15:0], [31:16] read as 0
   * - 0x5
     - LR
     - read, write
     - 0
     - BF16 in [15:0], [31:16] read as 0

Other offsets read as 0 and ignore writes. Unused bits of MODE read as 0.

.. list-table:: STATUS
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - [2:0]
     - mode
     - the core's current mode, as last carried across
   * - [3]
     - busy
     - a MODE request is outstanding
   * - [4]
     - done
     - the last accepted MODE request has completed; cleared when a MODE write is accepted, or by writing 1
   * - [5]
     - refused
     - a write was refused; sticky, cleared by writing 1
   * - [6]
     - aborted
     - a core reset ended an outstanding request; sticky, cleared by writing 1
   * - [7]
     - core_reset
     - the core is in reset as seen from clk_cfg, or its first status word since that reset has not yet arrived
   * - [24:16]
     - next_row
     - the rows, modulo 512, that the current or last update or drain pass has written or handed over
   * - others
     - 0
     -

A MODE write sets busy and clears done at its completing edge. The core takes
up the request, captures SEED, STEP, BETA, LR and the mode into its own
holding registers, performs the change, and reports completion. For idle,
accumulate and fill, completion is when the new mode has been entered. For
update and drain, it is when the pass has ended and the block is in idle.
busy then falls and done rises. The core takes up a request only while no
update or drain pass is running, so operands of a running pass never change.

A flag that is set by an event at the same edge as a write of 1 clears it
stays set. After a cfg reset STATUS reads mode 0 and next_row 0 until the core's next
status word has crossed. After a core reset the mode and next_row fields are
current once core_reset reads 0.

A write to MODE, SEED, STEP, BETA or LR while busy is 1 is refused: the
register keeps its old value and refused is set. A MODE write with a code above
4 is refused the same way, and so is a MODE write while core_reset is 1. A
write that completes at the edge at which busy falls is refused.

next_row is set to 0 when an update or drain pass starts, and is undefined
from power-up until the first pass. It advances by one for each row that an
update pass writes or that a drain pass hands over, and wraps to 0 after row
511. A core reset does not change it, so after a pass stopped by a core reset
it gives the rows that the pass finished, and 0 if it finished all 512. A core
reset that ends a request before its pass has written or taken a row leaves
next_row at its old value or 0.

Resets
------

Both resets are active low and may be asserted and released at any time. Each
is sampled by a two-stage synchronizer in each clock domain. The logic is
reset at every edge of its clock from the third after the pin falls to the
second after it rises. Flops have synchronous resets or none.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - rst_core_n
     - 32 ns
     - mode (to idle), every pipeline and in-flight transfer, the core side of the register crossing
     - bank contents, registers on clk_cfg, next_row
   * - rst_cfg_n
     - 32 ns
     - registers and STATUS flags (to their reset values), the clk_cfg side of the register crossing
     - the core's mode, a running pass and its operands, bank contents

32 ns is eight cycles of clk_cfg. It covers the synchronizer in each domain
and three cycles of the other clock, so both sides of the register crossing
are cleared together.

While the core is in reset, grad_ready, fill_ready, weight_req_ready and
drain_valid are 0 and weight_rsp_valid is 0. Partials accepted but not yet
written when the core reset takes effect are lost. These outputs are 0 from
the edge at which the core reset takes effect, the third clk_core edge after
rst_core_n falls, so no transfer happens there, and every fill beat accepted
before that edge is written. A core reset
in an update pass stops it after the last row whose write had started, and no
row is partly updated. A core reset in a drain pass stops it, and next_row then
gives the number of rows taken. A core reset while a MODE request is
outstanding ends the request: busy falls, done stays 0 and aborted is set. This includes a request
whose mode was already entered but whose completion had not yet reached
clk_cfg.

While clk_cfg's domain is in reset, cfg_ack is 0 and no register access is
accepted. A cfg reset does not start, stop or alter a pass, and a request that
the core had taken up before the cfg reset is completed by the core without
being reported.

The core acts only on a request that it has seen rise after its own reset
ended, while neither side of the crossing was in reset.

Arithmetic
----------

**FP32 add.** Inputs with a zero exponent field are taken as zero of their
sign. If either input is NaN the result is 0x7FC00000. The sum of infinities
of opposite sign is 0x7FC00000. Otherwise an infinite input gives that
infinity. Finite sums are rounded to nearest, ties to even. A rounded
magnitude of 2^128 or more gives infinity of the sum's sign. A nonzero exact
sum below 2^-126 in magnitude gives zero of the sum's sign. An exact sum of
zero is +0, except that -0 plus -0 is -0.

**BF16 product.** Inputs with a zero exponent field are taken as zero of their
sign. The sign is the XOR of the inputs' signs. A NaN input, or infinity times
zero, gives 0x7FC00000. Infinity times a nonzero number gives infinity. Zero
times a finite number gives zero. Otherwise the 8-bit significands are
multiplied exactly and the result is given as FP32: with a biased exponent of
255 or more it is infinity, with 0 or less it is zero, and else it is exact.

**Stochastic rounder.** SR(x, r) turns an FP32 word x into a BF16 word with a
16-bit random word r. If x is infinite the result is x[31:16]. If x is NaN the
result is {x[31], 8'hFF, 1'b1, x[21:16]}. Otherwise the result is bits [31:16]
of the 32-bit unsigned sum of x and r. A carry out of the mantissa raises the
exponent, and from the largest finite magnitude gives infinity.

**Random generator.** Each parameter's random words come from an
add-rotate-xor block of two 32-bit words, keyed by SEED and STEP and counted by
row and lane. With ``rotl`` a left rotation of a 32-bit word and all sums
modulo 2^32::

   k0 = SEED
   k1 = STEP
   k2 = SEED ^ STEP ^ 0x1BD11BDA
   x0 = (row * 4 + lane) + k0
   x1 = k1
   for i in 0 .. 7:
       x0 = x0 + x1
       x1 = rotl(x1, R[i]) ^ x0
       if i == 3:
           x0 = x0 + k1
           x1 = x1 + k2 + 1
       if i == 7:
           x0 = x0 + k2
           x1 = x1 + k0 + 2
   rm = x0[31:16]
   rw = x1[31:16]

with R = 13, 15, 26, 6, 17, 29, 16, 24.

Latency figures
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - weight read latency, request edge to sampling edge
     - 4 cycles
   * - accumulate, accepted partial to gradient-bank write
     - at most 8 cycles
   * - UPDATE_OVERHEAD
     - 20 cycles
   * - MODE write accepted to busy falling, for a change to idle, accumulate or fill with no transfer in flight, or from fill mode with fill beats offered
     - 9 to 12 cycles of clk_cfg
   * - MODE write accepted to busy falling, for the mode already current
     - 8 to 12 cycles of clk_cfg
   * - age of the STATUS mode and next_row fields, change in the core to the completion of a read that shows it
     - at most 10 cycles of clk_cfg
   * - weight_req_ready rising at the end of an update or drain pass, to busy falling
     - at most 14 cycles of clk_cfg
   * - rst_core_n rising, or rst_cfg_n rising if that is later, to STATUS core_reset reading 0
     - at most 7 cycles of clk_cfg
   * - change from fill to idle or accumulate, last edge with fill_ready = 1 to the first with weight_req_ready = 1
     - 3 cycles, or 4 after a beat accepted at that edge
