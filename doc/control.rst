Control
-------

Two units carry the mode protocol. ``wue_register_file`` runs on clk_cfg and
holds the register port, the registers of the interface specification and the
cfg side of both crossings. ``wue_mode_control`` runs on clk_core and holds the
core side of both crossings, the holding registers for the operands of a pass,
the current mode and next_row. Every crossing between them goes through
``wue_sync``. In a generic mapping the register file has 153 flops and 441 cells and mode control 138
flops and 233 cells.

A MODE write starts a four-phase request from the register file to mode
control. Mode control takes the request up, captures the operands, changes
the mode and acknowledges. The acknowledge travels back inside the status
word, which crosses by a toggle handshake of its own. The register file
clears busy and sets done only when the acknowledge has fallen again, so the
STATUS mode field already shows the new mode when done rises.

Resets and synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~

``wue_reset_sync`` samples an active-low reset pin through two flops and gives
an active-high reset that is asserted and released on clock edges. In
test_mode the output follows the pin directly. The top has four instances.

.. list-table::
   :header-rows: 1

   * - instance
     - pin
     - clock
     - used as
   * - u_core_reset
     - rst_core_n
     - clk_core
     - rst of every core unit
   * - u_core_reset_in_cfg
     - rst_core_n
     - clk_cfg
     - core_reset of the register file
   * - u_cfg_reset
     - rst_cfg_n
     - clk_cfg
     - rst of the register file
   * - u_cfg_reset_in_core
     - rst_cfg_n
     - clk_core
     - cfg_reset of mode control

Each side of the crossings is held in reset while either reset is asserted as
seen in its own clock domain. On the core side that clears the handshake
flags and the status toggle but not the mode, a pending change or a running
pass, which only rst stops. On the cfg side a core reset clears the handshake
and the status copy and ends an outstanding request, but keeps the registers.

``wue_sync`` is two flops with no reset. It is used only for single bits or
for bits that are independent of each other. Words cross by the qualified
schemes below.

Register file
~~~~~~~~~~~~~

An access that starts at edge ``k`` (cfg_req = 1, acknowledge flop 0) loads
the acknowledge flop and the read data register at ``k``. The access
completes at ``k + 1``, where a write takes effect. cfg_ack and cfg_rdata are
these two registers gated by rst, so no access completes at an edge that
resets the registers. cfg_rdata is 0 during the acknowledge of a write. The
inputs reach only the access decode and the register enables, and the
outputs come from registers through one gate, which keeps both directions
well inside the 1.6 ns port budget on the 4.0 ns clock.

The request handshake on the cfg side has three states.

.. list-table::
   :header-rows: 1

   * - state
     - request
     - busy
     - left when
   * - quiet
     - 0
     - 0
     - a MODE write is accepted
   * - request
     - 1
     - 1
     - the status copy shows the acknowledge at 1
   * - returning
     - 0
     - 1
     - the status copy shows the acknowledge at 0 (done is set)

A core reset seen on clk_cfg returns the state to quiet, and sets aborted if
busy was 1. A cfg reset returns it to quiet with the flags cleared. A core
reset in the returning state therefore reports aborted, although the mode was
entered, because the request was still outstanding.

A MODE write is refused while busy or core_reset is 1, or with a code above
4. Writes to SEED, STEP, BETA and LR are refused while busy. A refused write
leaves the register as it was and sets refused. When an event and a
write-1-to-clear of the same flag complete at one edge, the flag is set.

Mode control
~~~~~~~~~~~~

Mode control takes up a request at an edge where all of the following hold:
the request has been seen at 0 since the core side of the crossing left
reset, it is seen at 1 now, the core side is not in reset, no change is
pending, no update or drain pass is running, and even_slot is 0. At the
take-up it loads target, seed, step, beta and lr from the register file's
registers, which cannot change while the request is 1. A request for the
current mode completes at the take-up edge. Any other sets pending, which
lowers the port enables at once.

The change waits one settle cycle, because a port's ready is its enable
registered and can still accept at the edge after the take-up. From the
following edge on, the change is made at the first edge where
accumulate_busy, fill_busy and weight_busy are all 0, and for update also
even_slot is 0, so that update_start is high in a cycle with even_slot = 1.
Idle, accumulate and fill complete at the change. Update and drain load their
start pulse and the mode at the change, and complete at the first edge at
which the start pulse is 0 and the unit's busy is 0. Mode then returns to
idle.

The take-up in odd slots only fixes the slot phase of every later step, so an
update pass from idle always takes the same number of cycles, which is
counted under Update pass length.

Completion raises the acknowledge only if the request was taken up since the
core side last left reset. A request taken up before a cfg reset is carried
out to the end and not reported, and a request that arrives during it waits
at the take-up condition. The acknowledge falls when the request is seen at 0.

next_row has no reset. It is loaded with 0 at an update or drain start and
counts update_row_done and drain_row_done in every cycle, also while rst is 1,
so that a row written in the first cycle of a core reset is still counted.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - mode[2:0]
     - out
     - current mode, register
   * - pending
     - out
     - a request is taken up and its mode not yet entered, register
   * - accumulate_enable, fill_enable, weight_enable
     - out
     - decoded from mode and pending. weight_enable is 1 while rst is 1, so each port registers its enable, clears that register with its own rst and drives ready from it gated with rst.
   * - update_start, drain_start
     - out
     - one-cycle pulses from registers
   * - beta, lr, seed, step
     - out
     - holding registers, stable from the take-up until the next take-up
   * - accumulate_busy, fill_busy, weight_busy
     - in
     - 1 in every cycle from the cycle after an acceptance until the beat is written or the request answered
   * - update_busy, drain_busy
     - in
     - 1 from the cycle after the start pulse until the pass ends
   * - update_row_done, drain_row_done
     - in
     - one pulse for each row written or taken, also for a write or transfer at an edge where rst is 1

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - from
     - to
     - scheme
   * - request
     - register file
     - u_request_sync
     - synchronizer
   * - request_mode, request_seed, request_step, request_beta, request_lr
     - register file
     - holding registers and target
     - qualified by request
   * - status_toggle
     - mode control
     - u_toggle_sync
     - synchronizer
   * - status_request_ack, status_mode, status_next_row
     - mode control
     - status copy
     - qualified by status_toggle
   * - status_ack
     - register file
     - u_ack_sync
     - synchronizer
   * - rst_core_n, rst_cfg_n
     - pins
     - the four reset synchronizers
     - reset

Mode control sends a status word when the word would change (acknowledge,
mode, or a row moved) and the last word has been taken, that is when the
synchronized status_ack equals status_toggle. It loads the word and inverts
status_toggle at the same edge. The register file takes the word when the
synchronized toggle differs from status_ack and then copies the toggle into
status_ack. After either side leaves reset mode control sends the word once
whether or not it changed. Until then STATUS shows mode 0, and next_row 0
after a cfg reset.

A qualified word is sampled at least two destination edges after its
qualifier changed. The word paths need a maximum delay of one destination
period (1.176 ns into clk_core, 4.0 ns into clk_cfg), and so do the paths
into the first synchronizer stages. The constraints bound both directions to
1.176 ns, and the latency figures of the interface hold for any path delay up
to that bound.

Protocol model
~~~~~~~~~~~~~~

``model/mode_protocol.m`` is a Murphi model of both units, the two
crossings, the port beats in flight, the update sequencer and the drain port,
and both reset pins. Each rule is one edge of one clock with every flop of
that domain, or one change of a reset pin. A synchronizer's first stage takes
either the old or the new value at the first edge after its input changed,
which gives the two to three cycles of delay. clk_core takes three or more
edges between two clk_cfg edges (4.0 ns against 1.176 ns). A reset pin stays
low for at least three clk_cfg edges. In each core cycle the ports are
offered a transfer or not, a MODE write may carry any of the five codes, and
an operand write can come instead. Idle fields are undefined.

An observer records the state of the outstanding request (live, taken up,
completed, dead after a core reset) and whether the core's current work is
that request. It checks the following.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - take-up
     - only of a live request, never during a pass or a pending change, never in the cycle after the bus changed
   * - passes
     - a pass starts only for its own taken-up request, once, with no beat or weight request of the old mode left
   * - completion
     - an acknowledge only for the request that the core took up, and only after it completed
   * - unexpected messages
     - no acknowledge while quiet, no request withdrawn before completion without a reset, no abort of a request that the core may still take up
   * - bank ownership
     - gradient beats written in accumulate, fill beats in fill, weight requests answered in idle or accumulate
   * - STATUS
     - no status word sampled in the cycle after it changed, and done rises with the mode field showing the mode that the request left
   * - update start
     - update_start only in a cycle with even_slot = 1
   * - progress
     - a MODE request is busy for at most 21 clk_cfg edges, with any traffic and any resets

``make model`` builds the model into ``build/model/`` and runs it. It explores
14,734,142 states in about 220 s with two threads and finds no error. The busy bound is the
smallest that passes. The model's pass takes four rows at one row per clk_cfg
edge, which is the shortest pass that still runs when a cfg reset has ended
and a new request has arrived.

The model passes with a minimum reset of three clk_cfg edges. With two, a
core reset can return status_toggle to 0 and let mode control send a new
word before the register file has seen the reset, so that the register file
samples the word as it changes. ``make mode-model-short-reset`` builds that
variant and passes only if this assertion fires. The specified minimum of
32 ns holds the pin low over eight clk_cfg edges.

The model leaves out the register port handshake (each access completes at
one edge), the data of the operands (only changes of the request bus are
tracked), next_row and its field in the status word, STATUS reads and the
sticky flags, and the pipeline lengths of the ports (one cycle each, the
busy contract above is what matters). It shows that the rules hold for these
sizes and does not measure latency in clk_core cycles.

Each of these changes to the model gives a counterexample. The last column
names the case below that covers it.

.. list-table::
   :header-rows: 1

   * - change
     - failing check
     - case
   * - take-up allowed during a pass
     - operands captured while a pass runs
     - 1
   * - the core side not held in reset by a cfg reset
     - request taken up that is not live
     - 2
   * - owed completion kept through a cfg reset
     - request withdrawn before completion
     - 3
   * - no abort on a core reset
     - done with a mode that the request did not leave
     - 4
   * - readies not lowered while pending
     - a beat of the old mode left once a pass runs
     - 5
   * - no settle cycle
     - weight request reads a bank owned by a pass
     - 6
   * - take-up on the request level, without the seen-at-0 rule
     - request taken up that is not live
     - 7
   * - status word sent without waiting for status_ack
     - status word changed in the capture cycle
     - 8
   * - minimum reset of two clk_cfg edges
     - status word changed in the capture cycle
     - 8

Latency figures
~~~~~~~~~~~~~~~

Most of the time from the edge that accepts a MODE write to the edge that
clears busy is spent in the two trips of the status word. Update and drain
take the time of a change plus their pass. The interface gives the figures.

Cases for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

Times are given from the edge at which the named access completes. Every case
ends with a MODE write that must be accepted and complete.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - 1, new request during an orphaned pass
     - MODE = update with SEED = S. While the pass runs, rst_cfg_n low for 32 ns, then MODE = idle written as soon as cfg_ack returns
     - the pass ends with the operands captured before the reset (SEED = S). The MODE = idle request stays busy until the pass has ended, then done with mode 0.
   * - 2, request cut by a cfg reset
     - MODE = update with SEED = S, rst_cfg_n falls within one clk_cfg cycle of the write, at every offset
     - at most one pass, and a pass that runs has SEED = S, never the reset value
   * - 3, no report of an orphaned pass
     - as case 1, but the second write is MODE = update
     - done only after the second pass has ended, which ran with the reset values of the operands
   * - 4, core reset during a request
     - MODE = update, rst_core_n low for 32 ns during the pass
     - busy 0, aborted 1, done 0, mode 0, next_row equal to the rows written. A MODE write is refused while core_reset is 1 and accepted after.
   * - 5, continuous traffic
     - accumulate with grad_valid and weight_req_valid held at 1, then MODE = fill, and fill with fill_valid held at 1, then MODE = drain
     - each change completes. grad_ready, weight_req_ready and fill_ready fall and stay 0 until the new mode is entered.
   * - 6, transfer after the take-up
     - idle with weight_req_valid held at 1, MODE = update
     - the last request accepted is answered four edges later, before the update pass reads the weight banks
   * - 7, one pass per request
     - MODE = update, then no access for 2 us
     - exactly one pass (weight_req_ready falls once)
   * - 8, STATUS through resets
     - STATUS read in every clk_cfg cycle through a pass end and through core resets of 32 ns at every offset from the MODE write
     - never busy 0 and done 0 after an accepted request that was not aborted, and done only with the mode that the request left
   * - 9, access after a cfg reset
     - cfg_req held at 1 through a cfg reset
     - cfg_ack 0 throughout the reset, then 1 in the first cycle after the register file leaves reset
