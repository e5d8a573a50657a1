Integration
-----------

The top module ``wue`` contains the units of the block, the three bank pairs,
and the multiplexers that give each bank pair to one client at a time. Every
core unit runs on clk_core or on a gated copy of it. Only the register file
runs on clk_cfg. The top has one parameter, LANES, which is passed to the
update sequencer. The update sequencer is built for four lanes only, so the top
keeps no row slot counter and even_slot toggles in every cycle.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - u_register_file
     - wue_register_file
     - clk_cfg
   * - u_mode_control
     - wue_mode_control
     - clk_core
   * - u_gradient_port, u_accumulate
     - wue_gradient_port, wue_accumulate
     - clk_core
   * - u_update_sequencer
     - wue_update_sequencer, with one wue_update_lane for each lane
     - clk_core, each lane on its own gated clock
   * - u_fill_port, u_drain_port, u_weight_port
     - wue_fill_port, wue_drain_port, wue_weight_port
     - clk_core
   * - u_gradient_banks, u_weight_banks, u_moment_banks
     - wue_bank_pair
     - clk_core through the pair's clock gate

The slot phase flop even_slot is set by the core reset and toggles in every
cycle, so it is 1 in the first cycle after the reset. test_enable is scan_en
or test_mode and goes to every clock gate, one in each bank pair and one in
each update lane. scan_in is not read in RTL and scan_out is tied to 0,
because the chains are stitched in the layout flow.

Resets
~~~~~~

Each reset pin is sampled by a ``wue_reset_sync`` in each clock domain. In
test_mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - instance
     - pin
     - clock
     - output
     - used by
   * - u_core_reset
     - rst_core_n
     - clk_core
     - rst
     - every core unit except the bank pairs, and even_slot
   * - u_cfg_reset_in_core
     - rst_cfg_n
     - clk_core
     - cfg_reset_in_core
     - wue_mode_control
   * - u_cfg_reset
     - rst_cfg_n
     - clk_cfg
     - cfg_rst
     - wue_register_file
   * - u_core_reset_in_cfg
     - rst_core_n
     - clk_cfg
     - core_reset_in_cfg
     - wue_register_file

rst drives the reset of every core flop straight from its synchronizer. Bank contents are kept through a core reset,
because the reset is synchronous and every client drives its requests from
registers that the reset clears.

Bank pairs
~~~~~~~~~~

A ``wue_bank_pair`` contains the even and odd macro wrappers, one clock gate
and one capture register for each macro. The capture register of a read macro
loads the macro output at the edge after the read. A capture register
is loaded only after a read of its own macro, so it holds a read sampled at
edge ``k`` from ``k + 1`` until the next read of that macro. This covers the
contract of rdata_q (``k + 1`` to ``k + 2``). The two flags that mark a read
at the last edge run on the free-running clock, so that they are known one
edge after the requests are, even from an unknown start. The macros and the
capture registers are on the gated clock, and an idle pair draws no clock
power.

``wue_sram_256x128`` and ``wue_sram_256x64`` connect the macros
fakeram_256x128 and fakeram_256x64 (pins clk, ce_in, we_in, addr_in, wd_in,
rd_out). The kit's behavioural model ORs the write data into the old word and
drives X on rd_out after an edge without ce. Simulations must use a model
that replaces the word, such as ``tb/fakeram_models.sv``, which both sign-off
configurations name for the two macros. No client reads rd_out other than in the
cycle after its own read.

Clock gates
~~~~~~~~~~~

Each gate is a ``wue_clock_gate`` whose enable is sampled for the coming edge
of clk_core. Outside scan (test_enable = 0) a gate passes exactly the edges
below and no others.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - edge passed when
   * - one in each bank pair
     - both macros and both capture registers
     - either macro has ce = 1 at that edge, or either macro was read at the edge before (the capture edge)
   * - one in each update lane
     - every register of the lane
     - rst, start or row_valid is 1 in the cycle that the edge ends, or row_valid was 1 in one of the ten cycles before

An idle pair and an idle lane therefore receive no clock edge. In an update
pass a lane runs from its start pulse until ten cycles after the read request
of row 511, which covers its pipeline.

Bank access by mode
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - gradient pair
     - weight pair
     - moment pair
   * - idle
     - none
     - weight read port
     - none
   * - accumulate
     - accumulate pipeline
     - weight read port
     - none
   * - update
     - update sequencer
     - update sequencer
     - update sequencer
   * - fill
     - fill port, zero data
     - fill port
     - fill port
   * - drain
     - none
     - drain port
     - drain port

The select is the mode register of ``wue_mode_control``. A mode is entered
only after the busy outputs of the old mode's units have fallen, so a client
never loses its pair with an access outstanding. A pair with no client gets
ce = 0. Requests run from client registers through this multiplexer to the
macro pins and to the enable of the pair's clock gate, and are sampled at the
edge that ends the cycle.

The fill, drain and weight read ports ignore the bank slots. The fill port
only writes and the drain and weight read ports only read, and each is the
only client of its banks in its modes.

Port units
~~~~~~~~~~

Every port's ready is its enable from ``wue_mode_control`` registered and
gated with rst. The register clears only at the edge at which the reset takes
effect, so the gate keeps ready at 0 for that edge too. drain_valid and
weight_rsp_valid are gated with rst in the same way, and each unit uses the
gated value inside. Outside reset, ready falls one edge after the enable does,
and one more transfer can be accepted at that edge. Each port's busy covers that edge,
because mode control samples busy from the edge after it on.

.. list-table::
   :header-rows: 1

   * - unit
     - busy is 1
   * - wue_fill_port
     - while fill_ready is 1 and while an accepted beat is not yet written
   * - wue_weight_port
     - while weight_req_ready is 1 and in the four cycles after it was last 1
   * - wue_drain_port
     - from drain_start until row 511 is taken

The weight port's busy has a fixed length after ready falls, whether or not a
request came, so the time to a mode change does not depend on weight traffic.
A request accepted at the last edge with ready high is answered four edges
later, at the end of that window.

**Fill port.** A beat accepted at edge ``a`` is loaded into the beat register,
whose data and row inputs come straight from the pins. At ``a + 1`` it is
written into the weight word and the moment word of its row and a zero into
the gradient word, on the bank that row bit 0 selects. One beat is written in
every cycle.

**Weight read port.** A request has a fixed pipeline.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - k
     - request accepted, row loaded into the request register
   * - k + 1
     - the macro of row bit 0 samples the address
   * - k + 2
     - the pair's capture register loads the word
   * - k + 3
     - weight_rsp_valid and weight_rsp_data load
   * - k + 4
     - the tile samples the response

Requests at consecutive edges read at consecutive edges, to either bank, so
one request is taken in every cycle.

**Drain port.** After drain_start the port reads rows 0 to 511 in order from
the weight and moment pairs and writes each row's two words into a buffer of
three entries, straight from the macro outputs in the cycle after the read.
drain_row is a register, drain_valid a register gated with rst, and drain_data
is the buffer entry at the read pointer. A transfer advances the read pointer, the row and the credit
count. A row is read at edge ``e`` only if the rows already read and not yet
taken fill fewer than three entries. Row ``r`` read at ``e`` is in the buffer
at ``e + 1`` and can be taken at ``e + 2``, which frees its entry for a read at
``e + 3``. Three rows are therefore in flight when drain_ready is held at 1,
and one beat is taken in every cycle after the first. Once drain_valid is 1
its entry is not written again until the beat is taken. row_done is a
one-cycle pulse after each transfer, and busy falls at the edge at which row
511 is taken.

Update pass length
~~~~~~~~~~~~~~~~~~

The count of the interface specification runs from the edge at which
weight_req_ready falls after the MODE write to the edge at which it is 1 again
in idle. ``wue_mode_control`` takes up a request only in a cycle with
even_slot = 0, which fixes the slot phase of every later step. With ``t`` the
edge that ends the take-up cycle, the pass runs as follows.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t
     - request taken up, port enables fall
   * - t + 1
     - weight_req_ready falls
   * - t + 6
     - weight busy window over, mode becomes update, update_start loaded
   * - t + 7
     - end of the start cycle (E of the update sequencer)
   * - t + 531
     - row 511 written (E + 524), update busy falls
   * - t + 532
     - mode returns to idle, weight_enable rises
   * - t + 533
     - weight_req_ready rises

The pass therefore takes 532 cycles and UPDATE_OVERHEAD is 20. The weight
busy window has a fixed length and the gradient units are idle when no beat
is in flight, so the same count holds from idle and from accumulate, with or
without weight requests around the MODE write. Without the phase rule on the
take-up, the wait for a start cycle with even_slot = 1 adds one cycle at
half of the phases.

Port timing
~~~~~~~~~~~

The input and output delays leave the following time inside the block for
each port path, with 0.035 ns of setup uncertainty taken off the 1.176 ns
period.

.. list-table::
   :header-rows: 1

   * - path
     - logic
     - time
   * - fill_row, fill_data to the beat register
     - none
     - 0.551 ns
   * - fill_valid, weight_req_valid to the valid flop
     - one AND with ready
     - 0.551 and 0.611 ns
   * - weight_req_row to the request register
     - none
     - 0.611 ns
   * - drain_ready to the read pointer, row, credit count and drain_valid
     - the transfer AND, an increment, a compare
     - 0.551 ns
   * - weight_rsp_valid, weight_rsp_data
     - from registers
     - 0.611 ns
   * - drain_valid, drain_row
     - from registers
     - 0.551 ns
   * - drain_data
     - three-way multiplexer on a registered pointer
     - 0.551 ns
   * - macro rd_out to the drain buffer
     - bank select and entry enable
     - 0.87 ns after the derated clock to output of 0.240 ns

Synthesis
~~~~~~~~~

The counts below come from Yosys with the hierarchy kept, mapped to the ASAP7
RVT cells of the slow corner by ABC without timing, before scan insertion.
They are estimates for sizing the floorplan. Each count is the sum over all
instances of the module, without its submodules.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - cells
     - flops
   * - wue_fp32_add
     - 12
     - 15,540
     - 876
   * - wue_random
     - 4
     - 8,140
     - 1,152
   * - wue_update_lane
     - 4
     - 6,976
     - 2,448
   * - wue_bf16_mul
     - 8
     - 2,960
     - 0
   * - wue_stochastic_round
     - 8
     - 480
     - 0
   * - wue_update_sequencer
     - 1
     - 418
     - 41
   * - wue_accumulate
     - 1
     - 2,378
     - 698
   * - wue_gradient_port
     - 1
     - 1,299
     - 279
   * - wue_bank_pair
     - 3
     - 2,075
     - 518
   * - wue_drain_port
     - 1
     - 2,194
     - 416
   * - wue_weight_port
     - 1
     - 431
     - 84
   * - wue_fill_port
     - 1
     - 283
     - 139
   * - wue_register_file
     - 1
     - 654
     - 151
   * - wue_mode_control
     - 1
     - 575
     - 134
   * - wue_sync, wue_reset_sync
     - 3, 4
     - 36
     - 14
   * - wue_clock_gate
     - 7
     - 7
     - 0
   * - wue_sram_256x128, wue_sram_256x64
     - 2, 4
     - 6 macros
     - 0
   * - wue (bank multiplexers, even_slot)
     - 1
     - 631
     - 1
   * - total
     -
     - 45,083
     - 6,951

The standard cell area is 5,815 um2, of which 2,027 um2 are flops. The lanes
and their adders hold about three quarters of the cells. The drain buffer
(three entries of 128 bits) and the capture registers (512 flops over the
three pairs) are the largest parts outside the datapath.
