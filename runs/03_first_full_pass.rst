Run 03: first full pass and whole sign-off
==========================================

The flow was taken from the placed database of run 02 through the clock
tree, timing repair at SS and FF in both modes, global and detailed
routing, fill, the GDS and the hand-off views (commit 79793a3), and
``make signoff`` then rebuilt it from a clean checkout and ran the whole
sign-off. Every check passed except DRC and the record file.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing       6 of 6 items passed
   PASS  lvs           7 of 7 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants       2 of 2 items passed
   FAIL  drc           3 of 6 items passed
         fail rule/M6.W.2: 154 of 'Max. vertical width of M6 : 640nm' ... stock blocks have none
         fail rule/M7.W.2: 1178 of 'Max. horizontal width of M7 : 640nm' ... stock blocks have none
         fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   ERROR record        runs/signoff.csv has no row for cbuf
   SIGNOFF FAIL cbuf (not signed off): 27 passed; failed: drc, record

``make signoff`` took 24.5 minutes on 8 threads from a clean checkout and
then ran the project's own checks of the final layout, all of which
passed: the latency, depth and four-state benches, the scan shift through
all 16 chains of the routed netlist, the SLVT share, the floorplan, layer
and keep-out check, and the check for 256x128 macros.

Worst paths
-----------

Slack is from the sign-off run, with parasitics extracted from the final
layout and 5% OCV (10% on the macros).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - slack
     - path
   * - setup, func, SS
     - +68.5 ps
     - ``g_lane[1].u_lane.u_delta.u_macro/rd_out[7]`` to
       ``g_lane[1].u_lane.weights[14]``
   * - setup, func, TT
     - +246.9 ps
     - the same path
   * - hold, func, SS
     - +19.1 ps
     - ``u_fill_fifo.g_entry[5].word[50]/QN`` to
       ``g_entry[0].word[53]/SI`` (scan path)
   * - hold, func, TT
     - +9.2 ps
     - the same path
   * - hold, FF
     - +4.5 ps
     - scan paths between FIFO entries
   * - setup, shift, SS
     - over +690 ps
     - \-

The delta-table read into the requantize-and-add is still the worst setup
path, as at placement. The worst hold paths are scan paths from one flop's
QN to the next flop's SI, where 5% derates on 130 to 220 ps of clock
latency take most of the margin; about 5,900 hold buffers were added, most
on such paths.

Clocks, congestion, routing and power
-------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clock latency at SS, core_clk and noc_clk
     - 204 ps and 153 ps
   * - port-register skew at SS, core_clk and noc_clk
     - 11.8 ps (bound 46.9) and 7.4 ps (bound 62.5)
   * - clock-pin slew at TT
     - 23.7 ps (limit 60)
   * - global route overflow
     - 0, at 12.7% of the routing resources
   * - router violations
     - 0
   * - placed cells, without fill
     - 34,150, at 57.8% utilization
   * - SLVT share
     - 3.3%
   * - power on the workload, TT
     - 87.6 mW, of which 80.9 mW in the macros
   * - static drop, VDD and VSS
     - 1.38% and 1.74% (limit 2%)

None of the places that the plan named as routing risks (the channels
between the macro columns, the 144-bit operand half and the 128-bit
writeback bus crossing the index and base columns) showed overflow, so the
floorplan stays. The first routed layout failed sign-off's slew limit on
seven pins of the scan_en buffer tree (up to 324 ps against 320 ps),
because the router's timer gives nets under case analysis no slew. Design
rules are now repaired with scan_en and test_mode free, and the electrical
check passes. Two end-of-line markers where M2 rails ended at the keep-out's
corner were cured by ending those rows one site short.

Next
----

* DRC: all 1,341 markers lie on power via stacks. Under the 1.6 um M9
  straps the stacks from the M2 rails leave M7 pads wider than the 640 nm
  maximum, and the 0.96 um M8 mesh over each macro leaves M6 pads as tall.
  The stacks must end on straps or pads no wider than the rule, while the
  drop on VSS, at 1.74%, leaves little room to thin the M9 straps.
* Record: a whole run with ``--record`` writes ``runs/signoff.csv`` once
  the grid is fixed.
* Hold at FF has 4.5 ps of margin. A scan order that follows the clock
  tree's leaves would cut the hold buffers on scan paths.
