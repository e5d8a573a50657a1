Design plan
===========

This is the implementation plan of ``wue``. The port and register behaviour is
in the interface specification (``doc/interface.rst``). This document gives the
units, their internal interfaces and the pipelines.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - wue
     - top: bank multiplexers, slot phase, reset distribution
   * - wue_gradient_port
     - two-entry skid buffer on the gradient port, registered grad_ready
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
