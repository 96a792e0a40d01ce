Run 02: first placement at the real clock
=========================================

The first run of the flow through detailed placement (``make ci-flow``,
commit 829718f) placed the depth-8 netlist at 0.937 ns with scan flops,
stitched chains, clock gates, 5% OCV, 10% on the macros and 28 ps of setup
uncertainty, at the SS corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, ``func``, SS
     - +68.5 ps
   * - TNS
     - 0
   * - placed cells
     - 26,912
   * - utilization
     - 55.1% (52.1% at the floorplan)
   * - SLVT share
     - 2.3%
   * - wall time, synthesis to placed report
     - about 40 s on 4 threads

The worst paths all start at a delta table and end at the lane's weight
register, through the requantize-and-add:

.. code-block:: text

   g_lane[0].u_lane.u_delta.u_macro/rd_out[0]   239.8   239.8 v  (fakeram7_64x21, 10% derate)
   AO32, AO21, AO21, AO33 (delta select)          151.7   391.6
   FAx1 SN, fanout 3, 108 ps slew                 100.5   492.2
   AO32, OA33, OAI21, three FAx1 (carry chain)    233.5   725.7
   INV, AO33 (fanout 7), AO21 (saturate)           86.4   812.1
   data required (937 - 28 - 28.4 setup)                  880.6
   slack                                                   68.5 (MET)

No RTL change is needed at placement. The full adder that drives three
loads at a 108 ps slew is the first cell to relieve if the margin shrinks
after the clock tree and routing. The placed netlist was proved equal to
the RTL (``make equivalence``), and sign-off's early run judged the taps of
the placed DEF.
