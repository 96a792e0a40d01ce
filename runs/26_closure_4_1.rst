Run 26: closure of release 4.1
==============================

This run takes the grade with both levers and with ``scan_en`` timed in
``shift`` through the whole flow and sign-off at 8 threads: the prefix cut
(run 24), the register gates of the command unit and the stream controller
(run 25), and the grade's shift SDC of its own (design review, rows 57 and
58). The sources are those of commit 4c0cbc0, built level by level; release
4.1, commit ec5eab2, differs from them only in the make files (run 27).
Sign-off ran
with ``--record`` (``signoff run signoff/cbuf_1333.toml -j 8 --record``):

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  crossings    9 of 10 items passed
         fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken [open: tool: ...]
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF OPEN cbuf_1333 (not signed off): 28 passed; open: crossings; not applicable: frozen, antenna, levels, faults, record

Every check passed but one item of ``crossings``, which the pending list
holds as a tool item (below). The power goal is met at 94.756 mW.

Timing
------

.. list-table:: Sign-off slack of the final layout (extracted, 5% OCV, 10% on the memories)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``, 0.750 ns
     - +44.5 ps
     - +142.1 ps
     - +191.4 ps
     - +37.4 ps
     - +22.2 ps
     - +14.1 ps
   * - ``shift``, 10 ns
     - +470.8 ps
     - +557.5 ps
     - +604.8 ps
     - +37.4 ps
     - +22.2 ps
     - +14.1 ps

No endpoint failed after placement, after the tree or at sign-off, so the
scripted ECO on the routed database (the ``hold_eco`` stage) only padded
hold: it added 739 cells and routed 1,452 nets again, taking hold at FF
from +9.5 to +14.5 ps in its own timing, with setup at SS from +38.5 to
+38.3 ps. The closest families after the tree (``make families
FAMILY_SLACK_PS=60``):

.. code-block:: text

   worst_ps   endpoints from                                      to
   19.5       95        g_lane[*].u_lane.u_delta.u_macro          g_lane[*].u_lane.weights[*]
   40.7       5         g_act[*].u_act.u_prefix.u_macro           u_decompress.offset_octet[*]
   45.5       1         u_compress.pack_quad_size[*]              u_compress.g_pair.u_gate_prefix.u_icg

With ``scan_en`` free in ``shift``, its hold into ``core_clk`` registers
is also timed from the ``noc_clk`` budget, which counts from the NoC
clock's mean arrival, earlier than the core registers' clocks. Traced from
the port in the final netlist, the ``scan_en`` net holds 358 buffers from the
repair of its fanout and 6 hold buffers. Shift hold now equals ``func`` hold,
because the functional data inputs of the scan flops and the registers
behind clock gates are timed in ``shift`` too.

The layout
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 21)
     - release 4.1
   * - synthesized cells
     - 28,136
     - 27,811
   * - placed and routed cells; utilization routed
     - 34,866; 57.9%
     - 35,492; 58.3%
   * - SLVT share
     - 4.1%
     - 4.4%
   * - hold buffers (``make hold-buffers``)
     - 2,006 (201 scan, 1,058 functional, 747 port)
     - 2,000 (208 scan, 1,131 functional, 661 port)
   * - wire length (sign-off)
     - 340,282 um
     - 346,272 um
   * - ``core_clk`` insertion and skew at SS (final report)
     - 204.1 ps, 24.6 ps
     - 210.0 ps, 27.1 ps
   * - ``noc_clk`` insertion and skew at SS (final report)
     - 131.8 ps, 22.2 ps
     - 173.3 ps, 21.0 ps
   * - spare clusters and cells
     - 83, 1,162
     - 96, 1,344
   * - endpoints under 100 ps at SS; farthest from a cluster
     - 10.0 um
     - 377; 12.5 um
   * - routing, DRC, LVS
     - clean
     - clean (0 router violations, 258 DRC rules, 0 opens and shorts)

The spare cover is set from the grade's own timing as before (endpoints
under 170 ps at placement within 8 um, and the reset synchronizers named).
Every endpoint under 100 ps at SS lies within 9 um of a cluster but one:
the enable of the compressor's new prefix write gate
(``u_compress.g_pair.u_gate_prefix.u_icg/ENA``, +84.4 ps), 12.5 um from the
nearest cluster's centre. At placement a cluster stood within 8 um of it;
the clock tree moved the gate afterwards. Naming the gate among the cover's
endpoints changed nothing (the layout came out byte for byte the same), so
the setting was taken back, and the 12.5 um stands as a miss of the "about
10 um" rule, listed in the README. No sizing recovery ran (run 25), so no
endpoint gave slack to one, and the floors of the design review's row 56
are not reached.

Power and drop
--------------

Sign-off's power in the window is 94.756 mW, 74.712 mW of it in the
memories. ``make power-table``:

.. code-block:: text

   unit                 sequential  combinational           hold    clock gates       total
   u_compress                2.357          2.199          0.216          0.025       4.797
   u_decompress              2.138          2.174          0.034          0.022       4.368
   u_issue                   1.488          0.521          0.078          0.004       2.091
   g_lane[]                  0.459          1.369          0.000          0.161       1.989
   u_skip                    0.825          0.321          0.009          0.000       1.155
   ports                     0.000          0.975          0.159          0.000       1.134
   spares                    0.288          0.001          0.000          0.000       0.289
   u_stream                  0.223          0.023          0.002          0.001       0.248
   u_drain_fifo              0.128          0.003          0.000          0.008       0.140
   g_act[]                   0.000          0.050          0.004          0.076       0.129
   u_fill_fifo               0.114          0.003          0.001          0.003       0.121
   u_cmd                     0.087          0.019          0.001          0.005       0.112
   u_index                   0.013          0.011          0.000          0.022       0.046
   all units                 8.128          7.669          0.504          0.326      16.626
   clock tree                3.417  (642 buffers)
   logic                    20.044  (2000 hold buffers)

   g_act[0].u_act.u_prefix                 1.961        71     144
   g_act[1].u_act.u_prefix                 1.957        72     144
   memories                               47.912

.. list-table:: The grade's power in the window at TT (sign-off)
   :header-rows: 1

   * - figure
     - release 4.0
     - prefix cut
     - with the command unit's gates
     - release 4.1
   * - power
     - 98.824 mW
     - 95.081 mW
     - 94.789 mW
     - 94.756 mW
   * - memories
     - 78.259 mW
     - 74.734 mW
     - 74.704 mW
     - 74.712 mW
   * - logic
     - 20.564 mW
     - 20.347 mW
     - 20.085 mW
     - 20.044 mW
   * - ``u_cmd``; ``u_stream``
     - 0.515; 0.342 mW
     - 0.509; 0.340 mW
     - 0.107; 0.337 mW
     - 0.112; 0.248 mW

The stream controller's gate gave 0.09 mW in ``u_stream``. The margin to
the goal is 0.24 mW, about the spread that a new placement gives the
logic between runs (runs 24 and 25).

The static drop is 1.09% on VDD (7.6 mV) and 0.95% on VSS. The worst
points stay where run 23 found release 4.0's: VDD at (65.2, 102.3) um and
VSS at (66.4, 102.6) um, the east end of the rows that stop at the halo of
buffer A's ``line_lo`` column, in the 17.2 um gap between the M9 strap
pairs at 55.5 and 75.2 um, fed from the west alone.

The ``scan_en`` crossing
------------------------

The grade's shift SDC gives ``scan_en`` the shift budget on both clocks, and
the grade's configuration lists it as a shift-only crossing with its reason
(``scheme = "other"``). Sign-off's crossing search takes the inserted scan
enable as 0 in every mode, shift too (``note: scan_en is taken as 0, so
paths along the scan chains are not searched``), so the entry matches no
crossing and fails. It stands in ``signoff/pending`` with a reason that
starts with ``tool:``. The own check that stands in, ``make
scan-en-arcs``, passed on the final views and fails on its two bad copies:

.. code-block:: text

   scan_en_arcs: PASS, setup and hold of scan_en against core_clk and noc_clk in 3 models
   no_scan_en_arcs  scan_en_arcs FAIL scan_en setup_rising against core_clk: missing ... and 2 more expected
   no_noc_hold      scan_en_arcs FAIL scan_en hold_rising against noc_clk: missing ... and 1 more expected
   check_faults: 2 of 2 cases failed as expected

The model check compares the ``scan_en`` arcs against each clock alone as
well, and finds them equal to the flat timing to 0.01 ps at SS, TT and FF
(at FF the setup is 249.1 ps against ``core_clk`` and 177.7 ps against
``noc_clk``, the hold 55.4 and 34.7 ps).

Verification
------------

The own checks on the final layout passed: the benches at 0.750 ns with
the prefix cases and their fault copies, the 246 reset runs, the
floorplan, Vt and memory checks, and the scan shift through all 16 chains.
Sign-off's mutants caught 28 of 30 (one set aside) and 20 of 20 in control
logic; coverage reached 100% of lines and 98.3% of branches. The seven
branches not reached include the hold arms of the command unit's
registers behind their new gates, which tick only when the register loads
or in scan shift.
