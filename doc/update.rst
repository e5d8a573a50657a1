Update pipeline
---------------

The update pass is run by ``wue_update_sequencer``, which holds the row sweep,
the bank requests of all three pairs and four ``wue_update_lane`` instances.
Each lane updates one parameter of every row with two ``wue_bf16_mul``
products, two ``wue_fp32_add`` adders, two ``wue_stochastic_round`` rounders
and its own ``wue_random`` generator. The lanes sit behind their own clock
gates and are kept as separate hierarchy in synthesis.

Edges in this section are counted from ``E``, the edge that ends the cycle in
which start is 1. The mode control gives start only in a cycle with
even_slot = 1, so ``E`` and every edge ``E + 2k`` are read edges of the even
banks.

Sweep
~~~~~

Row ``r`` is issued at ``E + r`` for ``r`` from 0 to 511. Its read request is
registered at ``E + r + 1`` and sampled at its read edge ``R = E + r + 2``,
which is a read edge of its bank because ``r`` and ``R`` have the same
parity. Gradient, weight and moment words are read together. The new moment,
the new weight and a zero gradient are written together at ``R + 11``, which
is a write edge of the same bank. The read of row ``r + 11`` falls on the same
edge in the other bank, so no macro ever sees two requests.

.. list-table::
   :header-rows: 1

   * - signal
     - behaviour
   * - busy
     - 1 from the start cycle (taken straight from start) to the cycle that ends at the last write edge ``E + 524``, 525 cycles in all
   * - row_done
     - 1 in the cycle that ends at a row's write edge, once for each row
   * - P_ce, P_we, P_addr_even, P_addr_odd
     - the same request on all three pairs, formed from registered state by two gates
   * - P_wdata_even, P_wdata_odd
     - lane output registers, driven to both banks (zero for the gradient pair)

A core reset clears the sweep and every row in flight. A row is written on
one edge for all three pairs, so it is either fully updated or untouched.
Because row_done sits in the write cycle itself, the number of row_done
pulses equals the number of rows written, including a write whose cycle
coincides with the first cycle of rst. The mode control can therefore take
next_row from the row_done count.

Lane pipeline
~~~~~~~~~~~~~

The sequencer hands each row to the lanes one cycle before its read edge.
Every lane register runs on the lane's gated clock.

.. list-table::
   :header-rows: 1

   * - loaded at
     - register
     - contents
   * - E
     - pass operands
     - beta, lr, seed, step and three key sums, one copy per lane
   * - R
     - lane_row
     - row, the generator counter with the lane number
   * - R + 1
     - row_odd, generator stage 1
     - bank parity of the row, rounds 0 and 1
   * - R + 2
     - grad, moment, weight
     - words from the even or odd capture registers
   * - R + 3
     - moment_term, grad_term
     - beta * m (exact, FP32) and g, the adder inputs
   * - R + 5
     - moment_sum, random words
     - beta * m + g, rm and rw
   * - R + 6
     - m'
     - SR(beta * m + g, rm)
   * - R + 7
     - step_term, weight
     - -(lr * m') and w widened by 16 zero bits, the adder inputs
   * - R + 9
     - weight_sum
     - w - lr * m'
   * - R + 10
     - weight_new, moment_new
     - SR(w - lr * m', rw) and m' held since R + 6, the write data

The operands are registered at ``R + 2`` before the first product because the
capture registers sit by the macros and the lanes sit west of them. That
register is also the one extra stage that puts the write on an odd edge, and
the write data leaves straight from lane registers.

Random generator
~~~~~~~~~~~~~~~~

The generator computes the eight add-rotate-xor rounds of the specification
in five register stages, two serial 32-bit adds at most in each. Its counter
is ``{row, lane}``, loaded at ``R``, and both words are ready at ``R + 5``.
rw then waits four stages for the second rounder.

.. list-table::
   :header-rows: 1

   * - loaded at
     - rounds
   * - R + 1
     - 0 and 1
   * - R + 2
     - 2 and 3
   * - R + 3
     - key injection after round 3, round 4
   * - R + 4
     - 5 and 6
   * - R + 5
     - 7, final key injection, upper halves as rm and rw

The sequencer forms seed + step, (seed ^ step ^ 0x1BD11BDA) + 1 and seed + 2
once from its inputs, and each lane registers them at ``E`` with beta, lr,
seed and step. With x1 equal to step in round 0, seed + step turns the first
round into a short counter add, and the other two sums remove the three-input
adds of the key injections.

Clock gating
~~~~~~~~~~~~

The enable of each lane is rst, start, a row being handed over, or any bit of
a 10-bit in-flight shift register. The gate therefore opens for the operand
load at ``E`` and stays open until the write data of the last row has been
loaded at ``E + 523``. The lane output registers then hold that data while the
clock is stopped, which is what the write at ``E + 524`` needs. rst is part of
the enable so that a reset always clears the in-flight register.

Arithmetic
~~~~~~~~~~

``wue_fp32_add`` has two register stages and no reset or enable. The first
segment compares the exponents, aligns the smaller operand with guard, round
and sticky bits and adds the 28-bit magnitudes. The exponent compare alone
selects the operand to shift. With equal exponents nothing is shifted and the
full 31-bit compare selects the smaller operand after the shifter, so that
compare stays off the align path. The second segment counts leading zeros by
a tree of pairs, normalizes with the widest shift first, rounds to nearest
even and selects infinity, NaN and the zero results.

``wue_bf16_mul`` is combinational. A product whose biased exponent is exactly
0 keeps its fraction under a zero exponent field instead of being cleared.
Both of its users are FP32 adders, which take any input with a zero exponent
field as zero of its sign, so the lane results match the specification bit for
bit.

``wue_stochastic_round`` adds the random word and keeps the upper half. The
adder gives infinity and its only NaN (0x7FC00000) with a zero lower half, so
they pass unchanged without a special case.

Trial synthesis
~~~~~~~~~~~~~~~

The figures come from Yosys with the Kogge-Stone adder map and ABC speed
script of the flow, and OpenSTA at the slow corner (0.63 V, 100 C), before
placement, with no wire load. Arrival is the worst register-to-register
arrival including clock to output, against a required time of about 1.13 ns.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - arrival LVT
     - arrival SLVT
     - arrival RVT
   * - wue_fp32_add
     - 1,930
     - 73
     - 0.88, 0.93 ns
     - 0.73, 0.75 ns
     - 1.17, 1.26 ns
   * - wue_bf16_mul with registered inputs
     - 740
     - 0
     - 0.85 ns
     - 0.69 ns
     - 1.12 ns
   * - wue_random, worst stage
     - 2,600
     - 288
     - 1.00 ns
     - 0.80 ns
     - 1.35 ns
   * - wue_update_lane
     - 8,190
     - 1,020
     - 1.14 ns
     - 0.93 ns
     -

A lane is about 1,070 um2 in LVT, and four lanes with the sweep logic come to
about 33,000 cells and 4,100 flops. Generic Yosys synthesis of one lane gives
6,770 cells with 1,030 flops. The flattened lane reaches 1.14 ns only because
ABC maps its adders less well than the adder alone, and the adder is kept as
its own hierarchy in the flow. The adder segments and the generator stages are
the deepest logic of the lane, and none of them closes in RVT at the slow
corner, so the lanes cannot move wholly to RVT in leakage recovery. When the
sequencer is flattened with its lanes, Yosys merges the lanes' identical
operand and row registers (3,509 flops remain), which is why the lane must
stay a separate hierarchy.

Lane count
~~~~~~~~~~

Only LANES = 4 is implemented. At two lanes each lane would take two
parameters of a row in a two-cycle row slot, with its own counters, operand
selection and write offsets, which is a different pipeline rather than a
parameter change. A simulation assertion rejects any other value.
