Clock tree without the leaf rule
================================

The router violations of route_2 were read by net before this run. Of the
15,509 markers in its report, 10,015 touch a leaf clock net (a net from a
leaf buffer to register clock pins) and 2,212 a trunk net, nearly all on M2
at the registers' M1 clock pins. The double width and spacing rule that
cts_2 put on every clock net is the cause::

   leaf     10015
   trunk     2212
   none      3178

The global route of cts_2 had no overflow (M2 35% used), so congestion was
not the cause. Three changes followed, all in the clock tree stage:

- Leaf nets keep the default rule. The trunk (97 nets that drive only
  buffers and gates) gets double spacing at the minimum width, because the
  deck forbids short pieces at twice the minimum width on M4 to M7 (review
  row CR-2).
- Each SRAM clock pin gets a BUFx12 of its own beside the pin, driven from
  the parent of its bank-pair gate's nearest leaf buffer. In cts_2 the two
  gradient SRAMs hung on a register leaf 36 and 52 um from its driver, whose
  register clock pins then read 82 ps of slew against 60.
- A scan_out port tied low in the RTL gets a port buffer when the chain is
  stitched (eight of nine had none in route_2).

This run (cts_3) rebuilt synthesis and placement from the current RTL and
took the tree and global route in build/flow_try. It served to judge the
changes before the full run from a clean checkout.

Tree and repair
---------------

::

   u_gradient_banks/g_wide.u_even/u_macro/clk on u_gradient_banks/g_wide.u_even/u_macro_clock_buffer, beside clkbuf_leaf_5_u_gradient_banks\/gated_clk (40.5 um away)
   u_gradient_banks/g_wide.u_odd/u_macro/clk on u_gradient_banks/g_wide.u_odd/u_macro_clock_buffer, beside clkbuf_leaf_9_u_gradient_banks\/gated_clk (58.5 um away)
   [INFO RSZ-0046] Found 6686 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10441 hold buffers.
   double spacing on 97 trunk nets
   worst slack max 0.96
   worst slack min 10.51

Global route
------------

::

   M2              570404        196749           34.49%             0 /  0 /  0
   M3              749521        246835           32.93%             0 /  0 /  0
   M4              579956         79629           13.73%             0 /  0 /  0
   Total          3416182        597382           17.49%             0 /  0 /  0
   [INFO RSZ-0094] Found 47 endpoints with setup violations.
       final |       0 |      22 |        4 |      1 |     1 |    +0.0% |    0.825 |        0.0 |        0.0 |      0 | ...
   [INFO RSZ-0032] Inserted 634 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - cts_2 and route_1
     - cts_3
   * - hold buffers after the tree
     - 10,903
     - 10,441
   * - setup and hold WNS after the tree, flow (ps)
     - +14 and +5
     - +1.0 and +10.5
   * - global route overflow
     - 0
     - 0
   * - M2 use at global route
     - 35.4%
     - 34.5%
   * - setup WNS after global-route repair, flow (ps)
     - +0.6
     - +0.8

Setup at global route is met with less than a picosecond to spare in the
flow's view. Its worst paths are the enables of the lane clock gates and the
first stage of the moment adders, as in cts_2.

Not done
--------

This run was not routed in detail, because the full run from a clean
checkout (signoff_1) routes the same scripts and two detailed routes side by
side would not fit in memory (23 GB each in route_2). The clock arrivals of
the SRAMs against their bank registers were not measured here. Most hold
buffers still serve scan inputs, as in cts_2.
