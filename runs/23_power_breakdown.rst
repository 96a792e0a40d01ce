Run 23: where the grade's power goes
=====================================

Release 4.1 must bring the 1.333 GHz grade from 98.82 mW to at most
95.0 mW in the sustained run at TT. This run measures release 4.0's layout
to find where that power goes. A clone of f34cd38 rebuilt release 4.0's
layout (``make LEVEL=cbuf_1333 THREADS=8 backend``); its placed DEF, final
DEF and final netlist equal ``views/4.0/layout.sha256`` byte for byte.
Sign-off's power and drop checks then ran on it alone
(``signoff run signoff/cbuf_1333.toml --only power,ir``), and
``scripts/power_table.py`` (``make power-table``) split sign-off's
per-instance power of the window by unit and by memory. The selects of
each memory in the window (288.0 to 396.0 ns, 144 core cycles) come from
release 4.0's bench with ``+select_from_ns=288 +select_to_ns=396``.

.. code-block:: text

   PASS  power        4 of 4 items passed, 271 s
         note: activity is counted from 288 to 396 ns of the run's 889.41
   power_mw 98.824  macro 78.259  sequential 8.591  combinational 7.974  clock 4.000
   internal 60.849  switching 8.764  leakage 2.411
   PASS  ir           2 of 2 items passed
   Percentage drop  : 1.49 %     (VDD)

The breakdown
-------------

.. list-table::
   :header-rows: 1

   * - part
     - plan
     - measured (mW)
   * - the 18 memories
     - 78.26
     - 78.259
   * - the specification's fixed per-macro figures
     - 26.8
     - 26.8 (ten 256x64 at 2.0, four 256x32 at 1.2, four 64x21 at 0.5)
   * - the kit's memory leakage
     - 2.32 (128.9 uW a macro)
     - 2.320 (0.129 mW for each of the two index banks that are never
       selected, which is all they draw)
   * - the kit's memory clock-pin energy
     - about 49.1 (2.69 pJ a select)
     - 49.139 for 1,950 selects, 2.72 pJ a select
   * - the logic
     - about 20.5
     - 20.564
   * - the logic's leakage
     - under 0.1
     - 0.091 (2.411 in all, less the memories' 2.320)

The plan's figures hold. The energy of a select comes out 1% above the
plan's 2.69 pJ, so halving the prefix memories' 285 selects saves
142.5 x 2.72 pJ / 108 ns = 3.59 mW before the cost of the new register.
The logic's leakage is under 0.1 mW, so a threshold swap would save
almost nothing (design review, row 49).

The logic by unit
-----------------

Cells that carry no unit in their name (the synthesized gates, the
flow's buffers and the hold buffers) count to the nearest named instance in
their fan-out. ``ports`` holds the port buffers and the logic that reaches
only ports, and ``spares`` the spare cells, whose flops take every core
clock edge.

.. code-block:: text

   unit                 sequential  combinational           hold    clock gates       total
   u_compress                2.412          2.311          0.199          0.024       4.946
   u_decompress              2.095          2.175          0.011          0.021       4.301
   u_issue                   1.488          0.529          0.046          0.005       2.068
   g_lane[]                  0.469          1.215          0.000          0.161       1.844
   u_skip                    0.804          0.330          0.015          0.000       1.149
   ports                     0.000          0.907          0.147          0.000       1.054
   u_cmd                     0.492          0.020          0.001          0.002       0.515
   u_stream                  0.316          0.024          0.002          0.000       0.342
   spares                    0.256          0.001          0.000          0.000       0.257
   u_drain_fifo              0.127          0.004          0.001          0.009       0.140
   u_fill_fifo               0.113          0.002          0.001          0.004       0.120
   g_act[]                   0.000          0.018          0.000          0.092       0.110
   u_index                   0.012          0.009          0.006          0.022       0.049
   all units                 8.591          7.546          0.428          0.339      16.904
   clock tree                3.661  (571 buffers)
   logic                    20.564  (2006 hold buffers)

The columns add up to sign-off's groups: sequential 8.591, combinational
and hold 7.974, and the clock tree with the clock gates 4.000.

The memories
------------

.. code-block:: text

   memory                                     mW   selects  cycles
   g_act[1].u_act.u_prefix                 3.770       144     144
   g_act[0].u_act.u_prefix                 3.691       141     144
   g_lane[0..3].u_lane.u_base        3.660-3.666       141     144   (each)
   g_lane[0..3].u_lane.u_delta       3.657-3.660       141     144   (each)
   g_act[1].u_act.u_line_lo                3.401       129     144
   g_act[1].u_act.u_line_hi                3.267       125     144
   g_act[0].u_act.u_line_lo                1.954        71     144
   u_index.g_bank[0].u_bank                1.950        70     144
   g_act[0].u_act.u_line_hi                1.946        71     144
   u_index.g_bank[1].u_bank                1.937        71     144
   u_index.g_bank[2].u_bank                0.129         0     144
   u_index.g_bank[3].u_bank                0.129         0     144
   memories (the kit's part)              51.459

Buffer A is the run's input and buffer B the output of the sustained run.
Both prefix memories are selected in almost every cycle, the decompressor's
for one read a window and the compressor's for one write a writeback.

Where the logic can give
------------------------

* Registers that load once a packet yet take every edge. The netlist holds
  507 flops with an enable mux (``$_DFFE_``), 0.917 mW in all. The command
  unit's packet registers (dictionaries, step terms, threshold, run range
  and product, run and output fields, beat addresses) draw about 0.43 mW of
  it and hold through the whole stream. The stream controller's queued and
  active run fields draw about 0.09 mW more.
* Hold buffers. The 2,006 buffers draw 0.428 mW. Read from the netlist,
  by the pin that each chain of buffers ends at: 956 end at a data pin
  (0.252 mW), 472 in logic (0.143 mW), 216 at a scan input (0.014 mW,
  because the scan paths toggle only as often as the flop before them), 11
  at a memory and 26 at a port. Hold buffers on the scan paths are thus not
  worth removing.
* Sizing after the tree. Run 25 tries it.

The drop map
------------

The worst point of VDD is at (66.4 to 66.8, 102.9) um, 10.4 mV (1.49%):
the east end of the rows that stop at the halo of buffer A's ``line_lo``
column. The M9 straps of release 2.2 stand at 55.5 and 58.0 um and next at
75.2 and 77.8 um, over that memory column, where no strap reaches the rows
below. This 17.2 um gap is the widest of the grid, so those rows are fed
from the west alone, about 9 um of M1 and M2 rail from the nearest via
stack, under the decompressor's gather logic and a gated-clock leaf
buffer (``clkbuf_leaf_1__10077_``). The worst point of VSS lies in the same
gap. Run 27 names the worst points of the two 1.2 GHz levels, from their
sign-off runs on the final layouts, and compares them with this one.
