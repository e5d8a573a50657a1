Testbench
=========

The top-level testbench (``tb/wue_tb.sv``, module ``wue_tb``) is written from
the interface specification alone. It instantiates ``wue`` once as ``dut``
with its default parameters, drives every port from the outside and judges
only what the specification states. Each run is selected by plusargs and ends
with ``BENCH PASS`` or with one ``BENCH FAIL`` line per fault and a closing
count.

Method
------

clk_core takes its period from ``+period_ns`` and clk_cfg runs at 4.0 ns with
the phase given by ``+cfg_phase_ns``. Inputs change on falling edges and
outputs are sampled on rising edges, so a transfer is counted at the edge
where valid and ready are both 1. Every run starts with both resets asserted
together for the minimum length of 32 ns from the power-up state. Outputs are
not judged until four cycles of each clock after that.

The testbench carries its own SystemVerilog copy of the arithmetic: the FP32
add, the BF16 product, the stochastic rounder and the add-rotate-xor
generator. From these it predicts every gradient, moment and weight word.
Gradient and fill beats update the prediction at the edge where they are
accepted, in acceptance order. An update pass is applied to the prediction at
the edge where weight_req_ready rises again, because the block answers weight
reads from that edge on, before done has crossed to clk_cfg. Every drained
row and every weight response is compared with the prediction.

The generated cases in ``tests/cases`` (workload, specials, returns) are
replayed in file order. The testbench compares its own gradient sums and
update results with the files before it drains, so the reference model and the
testbench check each other as well as the design.

Sign-off simulates the macros with ``tb/fakeram_models.sv``, which the
``[[macro]]`` entries of both sign-off configurations name as their model. It
stores and returns words as the kit's model does once sign-off has corrected
it (a write replaces the word, and an edge without ce_in leaves rd_out
unknown). It also judges the bank clock gates at the macro pins, because the
testbench may not look inside the design. Both macros of a pair share one
record, found by the u_even and u_odd parts of their instance names. The core
period is taken as twice the high time of the gated clock. From the second
core edge on, the bank pair rule of the plan (Integration, Clock gates)
applies, and the model stops the run with ``$error`` when one of the following
is seen:

- an edge at a pair with ce_in = 0 at both macros and no read at the core edge before
- a read with no edge at the pair one cycle later
- ce_in = 1 half a cycle after an edge with no edge one cycle later

The following checks are active in every run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - weight read
     - a response at exactly 4 cycles after each accepted request with the predicted weights, and weight_rsp_valid 0 at every other edge
   * - drain
     - rows 0 to 511 in order, drain_valid held with drain_row and drain_data unchanged until taken, no drain_valid outside a drain pass
   * - ready by mode
     - in idle, accumulate and fill, once the request is done: weight_req_ready 1 in idle and accumulate, fill_ready 1 in fill, and every other ready 0
   * - update pass
     - weight_req_ready low for exactly 512 + UPDATE_OVERHEAD cycles when the pass starts from idle, or from accumulate with no beat in flight, with grad_ready and fill_ready 0 meanwhile
   * - register access
     - cfg_ack exactly one cycle, in the cycle after the request is first seen, cfg_rdata 0 while cfg_ack is 0, no cfg_ack without cfg_req
   * - mode request
     - every STATUS read after a MODE write is busy 1 with done 0 or busy 0 with done 1, the mode field is the old, the requested or the final mode, next_row does not go back during a pass and is 0 at its end
   * - mode change time
     - after a MODE write of idle, accumulate or fill with no transfer offered or accepted in the 8 cycles before it, or from fill mode with fill beats offered, every STATUS read that completes 10 or fewer clk_cfg cycles after the write shows busy 1, and every one that completes 14 or more cycles after it shows busy 0. These are the latency figures of 9 and 12 cycles plus one and two, because a read returns the state from before the edge that first sees it. For a write of the mode already current the check allows 8 cycles, so that only reads that complete 9 or fewer cycles after it must show busy 1.
   * - change from fill
     - when fill_ready falls without a core reset and the request is idle or accumulate, weight_req_ready is 0 until L + 3 and 1 at L + 3, or 0 until L + 4 and 1 at L + 4 when a beat was taken at L, the last edge with fill_ready = 1
   * - reset
     - grad_ready, fill_ready, weight_req_ready, drain_valid and weight_rsp_valid 0 at every clk_core edge from the third after rst_core_n falls while the pin is low, and 0 from four cycles after it falls until two cycles after it rises. cfg_ack is 0 over the second window of rst_cfg_n in clk_cfg cycles.

Resets in traffic
-----------------

A gradient beat is written within 8 cycles of its acceptance and the core is
reset from the third clk_core edge after rst_core_n falls. A gradient beat
accepted at least 7 edges before the pin falls must therefore reach its bank. A fill
beat is written at the edge after its acceptance, and no beat is accepted
from the third edge after the pin falls, so every accepted fill beat must
reach its banks. A later gradient beat may be lost, and the testbench then
keeps both possible states of its row and accepts whichever is drained or
read. Traffic near a reset uses
distinct rows, so that each row has at most two possible states. A weight
response due more than two cycles after the pin falls may be missing. After
a core reset in an update pass, next_row gives the split: rows below it must
hold one update and rows from it on none. next_row is read once core_reset and
busy are 0 and again 40 cycles later, and the two reads must agree, because no
pass runs in between.

Runs
----

.. list-table::
   :header-rows: 1

   * - plusargs
     - checks
   * - ``+test=workload``
     - fill of all rows, 2,048 partials on alternating rows with grad_valid held high and weight reads, two update passes, each drained with drain_ready held high. Every value is compared. One beat must be accepted in every cycle of the steady window and one drain beat in every cycle after the first. Prints ``FIGURE accumulate_mparams_per_s`` and ``FIGURE update_mparams_per_s``.
   * - ``+test=returns +seed=21 +phase=0``
     - the generated returns case, then a testbench trace with same-row returns at distances 1 to 6 by beats and by idle cycles, the held-issue patterns of DR-1 and DR-2, the accumulate pipeline cases and random returns. Two lanes carry small integers, which add exactly, and in the other two the moments cancel the upper half of each sum (BETA = 1.0), so a lost, doubled or misordered partial shows in the drained moments.
   * - ``+test=returns +seed=21 +phase=1``
     - the same with the traffic started one cycle later, which gives the other slot phase
   * - ``+test=specials``
     - the generated specials case: NaN payloads, infinities, signed zeros, subnormals, overflow, ties and cancellations through accumulate and three update passes with ordinary, huge and zero operands
   * - ``+test=drain``
     - fill in random order with gaps and repeated rows (the later beat wins), a drain under random drain_ready, four changes from fill to idle and to accumulate with fill_valid held high (STATUS read every two and every three clk_cfg cycles), a drain with drain_ready held high
   * - ``+test=weights``
     - one weight read in every cycle in idle, in accumulate and across changes to accumulate, fill, drain and update, with grad_valid and fill_valid held high through the changes (accumulate to fill, fill to drain, accumulate to update). Every accepted request is answered. Covers a weight read in flight at an update request (DR-8) and a change to update with gradients offered in every cycle.
   * - ``+test=registers``
     - reset values, read and write of every register, unused bits and offsets, codes above 4 refused, write 1 to clear of done and refused, a request for the current mode, writes to MODE, SEED, STEP, BETA and LR during an update pass refused with the old value kept, STATUS read in every clk_cfg cycle after a MODE write (back-to-back reads and reads one cycle apart), and exactly one fall of weight_req_ready in 2 us without any access after a MODE write of update
   * - ``+test=core_reset``
     - core reset alone in accumulate, in fill, three times during an update request and once in a drain pass under random drain_ready, with every port offered in the first cycle after each reset. Checks banks kept, next_row (after the drain, the number of rows taken), aborted set and cleared by writing 1, core_reset seen in STATUS, a MODE write refused during the reset, and a new update pass and drain accepted and completed afterwards.
   * - ``+test=cfg_reset``
     - cfg reset alone in accumulate traffic and during two update passes, with a register access in the first cycle after each. The registers return to their reset values, the core keeps its mode, and each pass runs to its full length with its own operands. A MODE write of idle right after the reset waits for the pass and completes. A MODE write of update right after it starts a second pass with the reset values of the operands, and done follows that pass. Last, cfg_req is held at 1 through a cfg reset and cfg_ack must follow within three cycles of the reset's release.
   * - ``+test=reset_sweep +kind=core``
     - 32 mode changes between idle, accumulate and fill, each with a core reset of 32 ns started 0 to 40 ns after the MODE write, in 1.25 ns steps, with traffic in flight and weight requests held high. STATUS is read in every other clk_cfg cycle through the reset and is never busy with done, nor busy 0 and done 0 without aborted or refused. The mode is idle afterwards, the request ends done, aborted or refused, and the next request completes. A drain at the end checks every row.
   * - ``+test=reset_sweep +kind=cfg``
     - the same with the cfg reset. Register requests continue through the reset and after it, SEED reads 0, the mode is the old or the requested one, and the next request completes.
   * - ``+test=reset_sweep +kind=both``
     - the same with both resets together

Each run also takes ``+seed`` and ``+cfg_phase_ns``, and the run list varies
the clk_cfg phase between runs.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 in control logic. The
testbench and the macro model catch all 30 and all 20 in runs release_1, release_3, release_4 and release_8, on
both configurations. The table lists those
that needed a particular check.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
     - caught by
   * - 22, 28
     - all
     - NaN and infinity detection in the update adders
     - the specials run, whose case opposes infinities in both adds of every lane (rows 6 to 8)
   * - 27
     - all
     - status row flag of the mode control held at 1 outside a core reset
     - the mode change time check. Busy then falls up to 15 cycles after a quiet MODE write, because each change waits for the status word already in flight.
   * - 2
     - all
     - read-pending bit of the even moment bank stuck at 1
     - the macro model, at the second core edge (moment gate open with no access)
   * - 18
     - all
     - test enable of the gradient banks' clock gate stuck at 1
     - the macro model, at the second core edge (gradient gate open with no access)
   * - 93
     - control
     - read-pending term inverted in the enable of the gradient banks' clock gate
     - the macro model, at the second core edge (gradient gate open with no access and no read before)
   * - 109
     - control
     - fill busy ignored in the mode change
     - the change from fill check in the drain run, where weight_req_ready rises at L + 3 after a beat taken at L

Not checked
-----------

- The acceptance edges of the accumulate pipeline cases are not checked, only
  the sums. grad_ready is checked cycle by cycle only in the steady stream of
  the workload run. The 8-cycle bound from acceptance to bank write is
  internal and is held by the assertion in the RTL.
- The clock gates of the update lanes are not checked directly. A lane's
  gated clock reaches no port and no macro pin. An extra edge only moves lane
  registers whose contents reach the banks at the write edges of an update
  pass alone, and a missing edge in a pass shows in the update results, which
  are checked.
- An access at a pair whose gate was closed in the cycle before is not flagged
  by the macro model if its edge is missing, because the model then sees no
  clock in that cycle. The lost read or write shows in the weight read and
  drain checks, except a repeated read of the word that the macro already
  holds.
- The time from a MODE write to busy falling is checked only from idle, from
  accumulate with no beat in flight and from fill, and the port timing of a
  change only out of fill to idle or accumulate.
- The reset value of done, scan_out and scan shift are not checked here, nor
  the clock gates with test_enable = 1.
- The runs use the default LANES = 4.
