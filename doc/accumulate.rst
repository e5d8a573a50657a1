Accumulate pipeline
-------------------

The accumulate pipeline adds each accepted gradient partial into the gradient
word of its row by read-modify-write. It is split into two units.
``wue_gradient_port`` holds the two-entry skid buffer and the registered
grad_ready. ``wue_accumulate`` holds the issue stage, the forward multiplexer,
four ``wue_fp32_add`` slices and the bank requests of the gradient pair.

Edges in this section are numbered so that an even edge is a read edge of the
even bank and a write edge of the odd bank (even_slot is 1 in the cycle that
ends at an even edge). The first edge after reset is even.

Stages
~~~~~~

A beat accepted at edge ``a`` enters the skid buffer. The oldest beat (the
head) issues at edge ``i``, at least ``a + 1``. When it reads its bank, the
macro samples the address at ``i``.

.. list-table::
   :header-rows: 1

   * - stage
     - loaded at
     - contents
   * - skid buffer
     - a
     - row and partial, two entries
   * - issue
     - i
     - row, partial, operand source, write offset
   * - P1
     - i + 1
     - operand (bank read data or forwarded sum) and partial, the adder inputs
   * - adder stage 1
     - i + 2
     - inside ``wue_fp32_add``, with the row alongside
   * - S
     - i + 3
     - sum, the adder output register
   * - W1
     - i + 4
     - sum, kept for the late write and for forwarding
   * - W2
     - i + 5
     - sum, kept for forwarding

The add and forward loop is S, the forward multiplexer, P1, two adder stages
and S again, three cycles in all.

Issue rule
~~~~~~~~~~

In each cycle the head row is compared with the rows in the issue, P1, adder
and S stages and in W1. The comparison gives the issue distance to the
youngest sum of the same row, which is the edge number difference between
that sum's issue and the head's issue.

.. list-table::
   :header-rows: 1

   * - youngest sum of the row
     - issue distance
     - head issues at the coming edge
     - operand
   * - in the issue or P1 stage
     - 1 or 2
     - never (held)
     - none
   * - in the adder stage
     - 3
     - on any edge
     - S
   * - in S
     - 4
     - on any edge
     - W1
   * - in W1
     - 5
     - on any edge
     - W2
   * - none
     -
     - on a read edge of its bank only
     - bank read

A head issued on a read edge is written from W1 at ``i + 5``, and one issued on
a write edge from S at ``i + 4``, so every write lands on a write edge of its
bank. A head that would issue on a write edge waits one cycle when the row
issued at the previous edge belongs to the same bank, because both would be
written at the same edge. Held rows never read the bank. At most one write is
due in any cycle, and a macro is never read and written at the same edge.

Ready rule
~~~~~~~~~~

grad_ready is a register. Its value for the coming edge ``e + 1`` is computed
in the cycle before edge ``e`` from the beats that will be in the skid buffer
after ``e``, including the one that may be accepted at ``e``. It is 1 when
enable is 1 and one of the following holds:

* the buffer will be empty,
* one beat will be left and it will issue at ``e + 1`` on its read edge, or at
  ``e + 2`` on its read edge,
* two beats will be left, the first issues at ``e + 1`` on its read edge and
  the second at ``e + 2`` on its read edge.

A beat is taken to issue at an edge on its read edge only when that edge is a
read edge of its bank and its row differs from the rows issued at the two
edges before. The rule therefore compares grad_row with the head row and with
the row in the issue stage. Note that this puts two 9-bit comparisons between
the gradient inputs and the grad_ready flop. In a trial synthesis (ASAP7 RVT,
slow corner, before placement) that path has about 0.34 ns of logic after the
0.470 ns input delay.

A beat accepted at ``e + 1`` behind a beat that issues at ``e + 2`` on its read
edge can itself issue within the bound, whatever its row, so the second entry
of the skid buffer is used only in that case. While enable is 1, grad_ready is
never 0 for more than three cycles in a row.

When beats are taken at three consecutive edges, the second and third each of
the other bank from the beat before it and of a different row from any beat
taken two edges before it, grad_ready is 1 for the next edge. A stream held
at grad_valid = 1 that keeps this pattern therefore transfers one beat per
cycle from its third beat on, at either phase of the slot counter. Two beats are not enough. Row 0 accepted
at edge 0, an idle edge, then row 1 at 2 and row 0 at 3 gives grad_ready 0 for
edge 4, because row 0 issued at 2 after waiting for its read edge.

Interface between the units
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - buffered[1:0]
     - port
     - number of beats in the skid buffer
   * - head_row[8:0]
     - port
     - row of the head beat, straight from a flop
   * - head_data[127:0]
     - port
     - partials of the head beat
   * - take
     - accumulate
     - the head issues at this edge
   * - issue_valid, issue_row[8:0]
     - accumulate
     - the row in the issue stage, issued at the previous edge

busy is 1 while the skid buffer or any stage holds a partial whose sum is not
yet written. The bank requests (bank_ce, bank_we, bank_addr_even,
bank_addr_odd, bank_wdata_even, bank_wdata_odd) are combinational from the
stage registers and the head row and take. bank_wdata_even and bank_wdata_odd
carry the same word.

LANES
~~~~~

The accumulate units have no LANES parameter. Their row slot is one cycle and
they keep four adder slices at both lane counts, so the top drives even_slot
toggling in every cycle while in accumulate mode, also at LANES = 2. Only the
accumulate pipeline uses the gradient banks in that mode, so this cannot meet
another client's slot.

A two-cycle row slot cannot hold the 8-cycle bound for any write offsets. A
beat accepted at the last read edge of its bank's slot waits three cycles for
the next read edge, and its sum reaches S three cycles after that, at a read
edge of its slot. The next write edge of the bank is then two edges later,
which gives nine cycles from acceptance to write even with one partial in the
pipeline. The pipeline model reproduces this (see below).

Latency figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - accept to gradient-bank write
     - 5 to 8 cycles
   * - accept to issue
     - 1 to 4 cycles
   * - longest run of grad_ready = 0 with enable = 1
     - 3 cycles

The bound is checked in the RTL by an assertion in ``wue_accumulate`` on every
bank write and on the head of the skid buffer (at most four cycles to issue).

Pipeline model
~~~~~~~~~~~~~~

``model/accumulate_pipeline.m`` is a Murphi model of both units, one rule
firing per clock edge, with the skid buffer, the ready rule, the issue rule,
the stages up to W1, the forward sources and the slot counter at every start
phase. It has four rows (rows 0 and 2 in the even bank, 1 and 3 in the odd
bank), the smallest size at which reads, writes and forwards of two rows per
bank can collide. In each cycle the source offers any row or nothing, and
enable is 1 or 0.

Partials carry no values. Each partial holds its rank among the unwritten
partials of its row, and each sum the rank of the last partial it contains,
both counted from the bank word and lowered by one at every write of the row.
An operand is correct when it has the rank of the partial less one, and a
write is in order when it writes rank 1. This checks that every accepted
partial is in the final word exactly once and in acceptance order. Fields of
empty entries are undefined.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - no lost, doubled or reordered partial
     - operand rank at issue, rank 1 at each write, pending count per row
   * - bank access
     - reads on read edges, writes on write edges, one access per macro per edge
   * - 8-cycle bound
     - age of every unwritten partial, at most 7 after any edge
   * - skid buffer
     - never more than two beats
   * - progress
     - grad_ready not 0 for more than three cycles while enable is 1, and a liveness property that grad_ready returns
   * - throughput
     - grad_ready 1 after three consecutive alternating beats as above

``make model`` builds the model into ``build/model/`` and runs it. It explores
106,448 states in about 15 s with two threads. ``make
accumulate-model-two-cycle-slot`` builds the same model with a two-cycle slot
and one beat in flight at a time, and passes only if the 8-cycle assertion
fails. The model leaves out the datapath values, resets in mid-traffic, rows
beyond four, and the two-cycle slot at full traffic.

Each of the following changes to the model gives a counterexample: no hold at
issue distance 1 or 2, no write-slot wait, the bound lowered to 7, no
comparison with the row in the issue stage, the ready rule as first planned,
and a stall limit of 2.

The ready rule first planned lowered grad_ready only when the buffer head
would be held with a beat behind it. The model showed that a beat waiting for
its read edge, with a beat behind it, can also push a partial past the bound,
through the write-slot wait (case 1 below). The rule above is the smallest
change found that keeps one beat per cycle for alternating streams.

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Each beat is offered from the given edge, with grad_valid held until it is
accepted. Every case must end with every row's word equal to the FP32 sums of
its partials in acceptance order and with every write within 8 cycles of its
acceptance.

.. list-table::
   :header-rows: 1

   * - case
     - beats (row at edge)
     - expected
   * - 1, first ready rule
     - 0 at 0, 2 at 1, 0 at 2
     - grad_ready 0 at 2, second row 0 accepted at 3. With the rule first planned it was accepted at 2, issued at 6 from W1 after the write-slot wait, and written at 11.
   * - 2, comparison two issues back
     - 0 at 1, 0 at 3, 0 at 4
     - grad_ready 0 at 4, third row 0 accepted at 5. Without the comparison with the issue stage it was accepted at 4 and written at 13.
   * - 3, hold
     - 0 at 1, 0 at 3
     - the second row 0 issues at 5 from S, not at 4 from the bank
   * - 4, write slot
     - 0 at 1, 2 at 3, 0 at 4
     - row 2 issues at 4 and writes at 9. The second row 0 waits at 5, issues at 6 from W1 and writes at 11.
   * - 5, design review DR-2
     - 0 at 0, 2 at 1, 2 at 4, 1 at 5
     - row 1 accepted at 7
   * - 6, same row behind a forward
     - 0 at 1, 1 at 2, 0 at 3, 0 at 4
     - last row 0 accepted at 5
   * - 7, same row at every edge, even bank
     - 0 at 0 to 6
     - accepted at 0, 1, 5, 7, 11, 13, 17
   * - 8, same row at every edge, odd bank
     - 1 at 1 to 5
     - accepted at 1, 2, 6, 8, 12
   * - 9, gap before a short stream
     - 0 at 0, 1 at 2, 0 at 3, 1 at 4
     - grad_ready 0 at 4, row 1 accepted at 5 (two alternating beats are not enough)
