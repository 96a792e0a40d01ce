Run 21: the 1.333 GHz grade, release 2.2's RTL at 0.750 ns
=============================================================

This run adds the level ``cbuf_1333`` and takes release 2.2's RTL, on
release 2.2's floorplan and grid, through synthesis, placement, the clock
tree, routing and the whole sign-off at 0.750 ns: scan flops and stitched
chains, clock gates, 5% OCV and 10% on the macros, 28 ps of setup
uncertainty, at SS. Only the core period and the crossing and reset bounds
changed, through the grade's design file ``design_1333.json``. The
sources are those of commit 9ce15bb for the layout and its record, with
three builds in all (A, B and C below); C is the grade's layout.

The period through every step
-----------------------------

Each level's make file now names its design file, and the SDC files read
the periods from the file that ``DESIGN_FILE`` names, so synthesis, every
stage and each level's sign-off mode tables take the level's period. The
grade's placed database reports ``core_clk`` at 750 ps; sign-off's ``sdc``
check passed on ``cbuf_1333`` with the 0.750 ns limits. After the change
``cbuf_1200`` rebuilt release 2.2's placed DEF, final DEF and final netlist
byte for byte (``make layout-sums-placed layout-sums-final``), and
``cbuf_1200_compact`` rebuilt release 3.0's abstract, six timing models,
netlist and GDS byte for byte:

.. code-block:: text

   layout_sums: PASS, final layout equal to views/2.2/layout.sha256 byte for byte

Release 3.0's hand-off SDC pair differs from the rebuilt one only in its
first line and in the lines that read the periods, which now hold 833 and
1250 ps (release 3.0.1, ``views/3.0.1``).

The families at 0.750 ns
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2's RTL at 0.833 ns (``cbuf_1200``, rebuilt)
     - at 0.750 ns (``cbuf_1333``, build C)
   * - synthesized cells
     - 27,730 (3.5% SLVT)
     - 28,136 (3.7% SLVT)
   * - placed cells
     - 31,133
     - 31,479
   * - worst setup slack after placement, ``func``, SS, ideal clocks
     - +46.6 ps
     - +44.7 ps
   * - endpoints under 0 ps after placement, and under 37.5 ps (5% of the
       period)
     - 0 and 0
     - 0 and 0
   * - worst setup slack after the tree and its repair, propagated clocks
     - +26.1 ps (the NoC drain port, on ``noc_clk``)
     - +28.4 ps
   * - utilization after placement
     - 56.2%
     - 56.3%
   * - SLVT share after placement
     - 3.2%
     - 2.8%

No endpoint failed at 0.750 ns, after placement or after the tree. Once the
placement stage had buffered the nets, its timing repair found 16 endpoints
under the period and met them by sizing and buffering, with no Vt swap
(``build/cbuf_1333/logs/place.log``):

.. code-block:: text

   0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -48.403 |     -232.1 |     16 | u_cmd.remaining\[5\]$_DFFE_PP_/D
   final |     861 |    3546 |      495 |      0 |   567 |    +0.3% |   39.647 |        0.0 |      0 | g_lane\[3\].u_lane.weights\[3\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 3546 instances: 2316 up, 0 up match, 1230 down, 0 VT

At 0.833 ns the same repair started from +0.04 ps. ``make families
FAMILY_SLACK_PS=100`` lists the closest families of build C:

.. code-block:: text

   after placement, ideal clocks: 367 endpoints in 18 families
   worst_ps   endpoints from                                 to
   44.7       125       g_lane[*].u_lane.u_delta.u_macro     g_lane[*].u_lane.weights[*]
   60.0       8         g_act[*].u_act.u_prefix.u_macro      u_decompress.offset_octet[*]
   61.8       7         u_decompress.expand_octet[*]         u_decompress.act_data[*]
   63.6       37        u_compress.pack_value_size[*]        u_compress.merge_payload[*]
   65.8       40        u_compress.pack_field[*]             u_compress.merge_payload[*]
   69.4       4         u_decompress.offset_restart          u_decompress.next_line[*]
   70.6       120       port noc_drain_ready                 u_drain_fifo.rd_data[*]
   79.2       3         u_compress.entry_constant[*]         u_compress.pack_quad_size[*]

   after the tree and its repair, propagated clocks: 496 endpoints in 43 families
   28.4       128       g_lane[*].u_lane.u_delta.u_macro     g_lane[*].u_lane.weights[*]
   29.7       1         u_compress.pack_quad_size[*]         u_compress.u_gate_even.u_icg
   38.5       10        u_compress.pack_quad_size[*]         u_compress.stored_windows[*]
   41.5       8         g_act[*].u_act.u_prefix.u_macro      u_decompress.offset_octet[*]
   42.4       6         u_compress.entry_constant[*]         u_compress.pack_quad_size[*]
   42.8       3         port pe_wb_valid                     u_compress.close_count[*]
   43.0       2         u_compress.writeback[*]              u_compress.pack_quad_size[*]
   44.3       76        u_compress.pack_value_size[*]        u_compress.merge_payload[*]
   49.1       26        u_compress.pack_field[*]             u_compress.merge_payload[*]
   50.8       1         port core_rst_n                      u_core_reset.first
   51.7       15        u_decompress.expand_octet[*]         u_decompress.act_data[*]
   59.6       128       port noc_drain_ready                 u_drain_fifo.rd_data[*]

The plan's forecast against these, after the tree at SS. The forecast took
release 2.2's slack less the 83 ps that the period loses; at 0.750 ns
synthesis maps the paths for the shorter period and placement sizes them,
so each family lost 31 to 42 ps, not 83.

.. list-table::
   :header-rows: 1

   * - family, from where to where, through which unit
     - endpoints
     - 0.833 ns, after the tree
     - forecast at 0.750 ns
     - 0.750 ns, after the tree
   * - delta table through the requantize-and-add into the lane's weight
       register (lanes)
     - 128
     - +70.3 ps
     - about -15 ps
     - +28.4 ps
   * - ``entry_constant`` to ``pack_quad_size`` (compressor)
     - 6
     - +73.6 ps
     - about -18 ps
     - +42.4 ps
   * - ``pack_value_size`` to ``merge_payload`` (compressor)
     - 76
     - +81.5 ps
     - about -18 ps
     - +44.3 ps
   * - prefix memory to ``offset_octet`` (decompressor)
     - 8
     - +72.5 ps
     - about -11 ps
     - +41.5 ps
   * - index bank to the base table's address (index buffer to lanes),
       memory to memory
     - 9
     - \-
     - 410 to 430 ps of budget
     - +215.0 ps
   * - PE port inputs: ``pe_wb_valid`` into the compressor's count, and
       ``pe_wb_data`` into its writeback register
     - 3 and 128
     - \-
     - 392 ps inside
     - +42.8 ps and +182.2 ps
   * - PE port outputs: ``pe_op_data`` and ``pe_op_valid`` from the issue
       register
     - 272 and 1
     - \-
     - 392 ps inside
     - +173.9 ps and +257.5 ps
   * - NoC drain port, ``noc_drain_ready`` into the drain FIFO's output
       register (``noc_clk``)
     - 128
     - +26.1 ps
     - unchanged
     - +59.6 ps

So the order of fixes stopped at its first step, the sizing that the flow
does anyway. No Vt change beyond the flow's, no macro move and no RTL change
was made, and none is recorded. The latencies stay at 5 of 6 and 5 of 5
cycles, F at 7 and the smallest full-rate depth at 7; the depth bench at
0.750 ns gives 1000 operands per 1000 cycles at depth 7 and 937 at depth 6.
The NoC drain family is timed on ``noc_clk`` and does not move with the core
period; it differs from release 2.2's with the new tree.

The spare cover: builds A, B and C
----------------------------------

Build A kept release 2.2's spare plan, endpoints under 120 ps at placement
within 9 um. Its whole sign-off passed every check but ``record`` (no row
yet): setup +37.7 ps, hold +13.9 ps, 98.88 mW. But 390 endpoints were under
100 ps at SS after routing, and ``u_decompress.expand_octet[124]`` stood
13.8 um from the nearest cluster, beyond release 2.2's 10 um. Every register
endpoint under 100 ps after A's tree had under 163 ps at placement, so build
B planned to 170 ps within 8 um: 83 clusters. Its farthest near endpoint was
then ``u_core_reset.first``, 13.4 um away. The core reset's release path
(``core_rst_n``, bounded to one core period) kept 67 ps after A's tree but
is not near at placement, since the port budget counts from the clock's mean
arrival only once the tree is built, and the same holds for
``core_reset_noc_seen_n`` (82 ps). Build C names the reset synchronizers and
that register in the plan (``spare_named_endpoints`` in
``levels/cbuf_1333.tcl``).

.. list-table::
   :header-rows: 1

   * - build
     - plan
     - clusters, cells
     - near endpoints, farthest from a cluster
     - setup at SS (flow)
   * - A
     - 120 ps, 9 um
     - 63, 882
     - 390, 13.8 um at ``u_decompress.expand_octet[124]``
     - +33.7 ps
   * - B
     - 170 ps, 8 um
     - 83, 1,162
     - 374, 13.4 um at ``u_core_reset.first``
     - +40.2 ps
   * - C
     - 170 ps, 8 um, the reset synchronizers named
     - 83, 1,162
     - 440, 10.0 um at ``u_compress.u_gate_even.u_icg``
     - +27.7 ps

Build C's clusters hold 146.4 um2. Every register has a cluster within
21.9 um, and the floorplan check's spare items all pass. The 166 spare flops
(134 on ``core_clk``, 32 on ``noc_clk``) draw 0.18 mW of clock power at TT
(``make spare-cells``). The picture frames each cluster on the final
placement (``make spares-picture``):

.. image:: images/21_spares.png
   :width: 300
   :alt: final placement of cbuf_1333 with the spare clusters framed

Closure of the grade
--------------------

Build C through routing, the hold ECO and the views, then ``signoff run
signoff/cbuf_1333.toml --record``:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 8 s
   PASS  slack        45 of 45 items passed, 171 s
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cbuf_1333: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: ``cbuf_1333`` (build C; sign-off unless a flow report is named)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup in ``func`` (0.750 ns)
     - +29.7 ps
     - +166.4 ps
     - +211.0 ps
   * - setup in ``shift`` (10 ns)
     - +457.0 ps
     - +549.6 ps
     - +600.0 ps
   * - hold, both modes
     - +35.9 ps
     - +21.9 ps
     - +14.1 ps
   * - ``core_clk`` insertion and skew (final report)
     - 204.1 ps, 24.6 ps
     - 156.9 ps, 23.0 ps
     - 131.8 ps, 24.7 ps
   * - ``noc_clk`` insertion and skew (final report)
     - 131.8 ps, 22.2 ps
     - 98.9 ps, 15.8 ps
     - 81.3 ps, 14.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``cbuf_1333``
     - limit or goal
   * - hold buffers (``make hold-buffers``)
     - 2,006 (201 scan, 1,058 functional, 747 port)
     - 2,500
   * - cells placed and routed, utilization
     - 34,866, 57.9%
     - \-
   * - SLVT share (final report)
     - 4.1%
     - 32%
   * - wire length
     - 340,282 um
     - \-
   * - power in the window, 288.0 to 396.0 ns, TT
     - 98.82 mW, 78.26 mW of it in the macros, 2.41 mW leakage (estimate)
     - 102.3 mW
   * - static drop, VDD and VSS
     - 1.49%, 0.94% (estimate)
     - 2% each
   * - routing, DRC, LVS
     - clean
     - clean
   * - die, pins and straps
     - 139.70 x 205.20 um (28,666 um2); the abstract equals release 2.2's
       in size, 704 pins and 769 shapes (``pin_compat``)
     - 28,700 um2; release 2.2's
   * - latencies, throughput (sign-off bench, 1,171 cycles)
     - 5 and 5 cycles, 1000 and 1000 per 1000 cycles
     - 6 and 5 cycles, 1000
   * - coverage, mutants
     - 100% of lines, 99.76% of branches; 96.7% and 100%
     - 90%; 85% and 70%

Power rose 6.9 mW from release 2.2's 91.94 mW, close to the 6.96 mW that
scaling its dynamic part by 0.833/0.750 gives, so the grade spent almost
nothing on the Vt mix and sizing. The drop on VDD rose from 0.91% to 1.49%
with the current. The routed picture, drawn from the GDS:

.. image:: images/21_routed.png
   :width: 280
   :alt: routed layout of cbuf_1333

Global route used 14.1% of the tracks. Its last pass left 3 gcell edges
one track short, and its final table lists no overflow; detailed routing
ended with 0 violations. The density
and routing usage maps of the final layout are ``images/21_density.png``
and ``images/21_congestion.png``.

Benches at 0.750 ns
-------------------

``make test reset-seeds LEVEL=cbuf_1333`` ran every own bench at 0.750 ns
into ``build/bench/0.750``: the latency bench (5 and 5 cycles), the depth
benches (full rate at depth 7, 937 at depth 6, depth 2 safe), every sign-off
case on jittered synchronizers with three seeds and on plain ones, the fault
copies, the four-state bench, and the six reset cases with seeds 1 to 40
(246 runs, all passing). The new shared-edge bench found 250 of 917
launches on shared edges with no fault, in both simulators, and failed on
the late-sampling copy on all 250 and on no other launch. At 0.833 ns it
found 3 shared edges in 875 launches, since the benches round the half
period to 417 ps.

Views
-----

``views/4.0`` holds the abstract, the six timing models, the two hand-off
SDC files, the netlist and the GDS under the cell name ``cbuf``, each with
a first line (the GDS aside, which has none) that names the release and
its generator; sign-off compares all eleven under ``[[rebuilt]]``. The
hand-off SDC check read both SDC files alone and failed on release 3.0's
functional SDC as released:

.. code-block:: text

   handoff_sdc: PASS, 2 hand-off SDC files read alone with the abstract and timing models
   handoff_sdc: the check failed on cbuf_func.sdc with another core period
   handoff_sdc: the check failed on views/3.0/cbuf_compact_func.sdc as released: it opens design.json

The view SDC check (every port's slack with the hand-off SDC against the
block's own), the timing model check (186 group checks within tolerance)
and the abstract check passed, each failing on its bad copies.

CI
--

On a clean clone of c3a744c with an empty HOME, ``.ci/run`` passed in 961 s
(16.0 minutes): ``make ci`` and ``make signoff-ci`` for the three levels,
with both period sets (73 bench runs and the 246 reset runs each) side by
side with the level flows. Run 20 took 12.8 minutes for two levels and one
period. A first clone, of 9ce15bb, failed after 397 s: the period sets'
summary looked for lines that start with ``BENCH``, which make's output
prefixes with the log's name, so it found none, although every run had
passed (fixed in 0a0b0d2).

Older releases beside the new lock
----------------------------------

The lock now holds ``signoff/cbuf_1333.limits.toml``. A clean checkout of
release 3.0 (8d2f5f3) fails ``signoff lock`` on that one file, and clean
checkouts of releases 2.2 (530e2d8) and 2.1 (ef6c318) on it and the
derivative's:

.. code-block:: text

   8d2f5f3: fail files: 1 of 27 locked files are missing or changed: signoff/cbuf_1333.limits.toml
   530e2d8: fail files: 2 of 27 locked files are missing or changed: signoff/cbuf_1200_compact.limits.toml, signoff/cbuf_1333.limits.toml
   ef6c318: fail files: 2 of 27 locked files are missing or changed: signoff/cbuf_1200_compact.limits.toml, signoff/cbuf_1333.limits.toml
