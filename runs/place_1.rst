Test ports read as clock crossings
==================================

The first placement of the full design (``make place``) ended with a setup
slack of -1.096 ns and 7,096 failing endpoints in the flow's own constraints,
although the functional mode alone met timing with 62 ps to spare on the same
database. The detailed placement report gave::

   Startpoint: test_mode (input port clocked by clk_core)
   Endpoint: cfg_rdata[24] (output port clocked by clk_cfg)
   Path Group: path delay
   ...
                          1176.00 1176.00   max_delay
                          -1600.00 -424.00   output external delay
                                 -1096.07   slack (VIOLATED)

and the other failures all started at scan_en or test_mode::

   Startpoint: scan_en (input port clocked by clk_cfg)
   Endpoint: u_update_sequencer/g_lane[3].u_lane/weight_random_delay[3][15]$_DFF_P_
                         1600.0 1600.0 v input external delay
                         1176.0 1176.0   max_delay
                               -961.9   slack (VIOLATED)

Cause
-----

scan_en and test_mode carry an input delay for each clock, since both reach
both domains. In the flow they are not held by case analysis, so the
clk_cfg delay of 1.6 ns was launched into clk_core registers, and the
clk_core delay into the register port outputs, each under the 1.176 ns bound
of the domain crossing. Neither path exists in a timing mode: in operation
both controls are 0, and in shift the clocks run in phase at 10 ns. The shift
mode as first written had the same pattern, because its crossing bound also
covered the reset pins and their 4 ns input delay. It was not timed before
the fix.

Fix
---

In the flow the test controls now carry only the clk_core delay and have no
setup check into clk_cfg, and a reset pin has no setup check to the register
port outputs, which it reaches only through the test bypass. In shift the two
clocks are timed as related, with hold cut between them, and the crossing
bounds apply only outside shift. The same placement database was then timed
at the slow corner in each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS before (ns)
     - TNS before (ns)
     - setup WNS after (ns)
     - TNS after (ns)
   * - flow
     - -1.096
     - -6010.5
     - 0.062
     - 0
   * - func
     - 0.062
     - 0
     - 0.062
     - 0
   * - shift
     - not run
     -
     - 4.192
     - 0

The design was placed again with the corrected constraints (place_2).

Not checked
-----------

The functional and shift modes were timed with ideal clocks and placement
parasitics only, at the slow corner. Hold was not repaired at this stage.
