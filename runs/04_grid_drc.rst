Run 04: power via stacks narrowed for DRC
=========================================

Run 03 left 1,341 DRC markers in three rules that stock blocks do not
break. The markers were read in the GDS around each place:

* M7.W.2 (1,178 markers, maximum M7 width 640 nm): where a 1.6 um M9 strap
  crossed an M2 rail, the stack from M2 to M9 had 14 cuts in a row at a
  0.114 um pitch, which left M7 pads 1.514 um wide.
* M6.W.2 (154, maximum M6 height 640 nm): where an M5 strap of the macro
  grid crossed the 0.96 um M8 mesh, the stack had 8 rows of cuts and left
  M6 pads 0.852 um tall.
* V7.M7.EN.1 (9): on the same macro stacks, the M7 pad ended exactly at
  the first and last V7 cuts.

The fix (``flow/pdn.tcl``, commit cd1b9fd) keeps the grid's plan and
changes the shape of the stacks:

* Each M9 strap pair became a group of four 0.72 um straps (VDD, VSS, VDD,
  VSS) at 0.5 um spacing, 4.38 um in all, which still fits the narrowest
  piece of row, the 5.51 um column of the delta tables. Each stack now has
  six cuts and leaves a 0.602 um M7 pad. Five cuts would leave a 0.48 um
  M5 pad, a width that the deck also bars.
* The macro grid's M5-to-M8 stacks keep five rows of cuts, and the M8 mesh
  pitch went from 5.4 to 3.0 um to keep the number of cuts.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - M7.W.2, M6.W.2, V7.M7.EN.1 markers
     - 1,178, 154, 9
     - 0, 0, 0
   * - markers of rules that stock blocks break (not judged)
     - 76,967
     - 65,246
   * - static drop, VDD and VSS
     - 1.38% and 1.74%
     - 1.35% and 1.70%
   * - supply pin shapes on M9, each net
     - 10
     - 18
   * - setup WNS, func, SS (flow's report)
     - +61.8 ps
     - +71.2 ps
   * - hold WNS, FF (flow's report)
     - +3.9 ps
     - +5.6 ps

The markers were checked by sign-off's drc, ir, grid, routing, lvs, macros
and power checks on the rebuilt layout (12 minutes). A whole run with
``--record`` then wrote ``runs/signoff.csv`` and failed only on the pending
row of the record check, under which nothing failed any more. With the
pending list removed, the next whole run (14 threads, 20 minutes) gave:

.. code-block:: text

   PASS  slack        45 of 45 items passed
         setup/func/SS 0.076781 ns, g_lane[1].u_lane.u_delta.u_macro/rd_out[4] to g_lane[1].u_lane.weights[9]
         hold/func/FF  0.005356 ns, u_cmd.dict0[8]/QN to u_decompress.align_pattern[20]/SI
   PASS  drc           3 of 3 items passed
   PASS  ir            2 of 2 items passed
         drop/VDD 1.3523 % (at most 2), drop/VSS 1.6964 % (at most 2)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make backend`` took 4.5 minutes from the power grid to the views.
