Run 24: the prefix cut
======================

The first lever of release 4.1 reads and writes each prefix row once for two
windows on the 1.333 GHz grade (specification, Prefix cut). The grade's
design file names ``rtl/grade/cbuf_grade_1333.sv``, whose ``PREFIX_PAIR``
selects the cut, and the 1.2 GHz levels name ``rtl/grade/cbuf_grade_1200.sv``
without it. This run took commit 32dc3d9, which holds the cut and nothing
else of release 4.1, through the whole flow at 4 threads, and ran sign-off's
power and drop checks on it (``--only power,ir``). The before column is run
23, release 4.0's layout.

The 1.2 GHz levels
------------------

With ``cbuf_grade_1200.sv`` the RTL elaborates as before: ``make
LEVEL=cbuf_1200 synth`` gave a netlist equal byte for byte to the one of
release 4.0's commit f34cd38. The layout sums of releases 2.2 and 3.0 check
the rest in CI and at sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 23)
     - prefix cut (32dc3d9)
   * - power in the window at TT
     - 98.824 mW
     - 95.081 mW
   * - the memories (sign-off's macro group)
     - 78.259 mW
     - 74.734 mW
   * - selects of ``g_act[0].u_act.u_prefix`` and ``g_act[1].u_act.u_prefix``
       in the 144 cycles
     - 141 and 144
     - 71 and 72
   * - power of the two prefix memories (the kit's part)
     - 3.691 and 3.770 mW
     - 1.955 and 1.957 mW
   * - the logic
     - 20.564 mW
     - 20.347 mW
   * - ``u_decompress``, sequential and clock gates
     - 2.095 and 0.021 mW
     - 2.067 and 0.024 mW
   * - ``u_compress``, sequential and clock gates
     - 2.412 and 0.024 mW
     - 2.293 and 0.033 mW
   * - synthesized cells
     - 28,154
     - 27,952
   * - setup at SS in ``func`` after the hold ECO
     - +27.7 ps
     - +21.0 ps
   * - hold at FF after the hold ECO; hold buffers
     - +14.3 ps; 2,006
     - +14.3 ps; 2,324
   * - spare clusters (cover from the grade's own timing)
     - 83
     - 87
   * - static drop, VDD
     - 1.49%
     - 1.78%

The memories give 3.525 mW, close to the 3.59 mW that run 23 predicted:
each prefix memory now takes half the selects. The decompressor draws
0.014 mW less in all, its held word (32 flops behind a gate of their own,
loaded at every even window) included, which is within what a new placement
moves. The compressor's registers draw 0.12 mW less, because its prefix
address and data registers now load at every second window behind a gate
of their own instead of at every window. The rest of the logic moved by a
few tens of microwatts with the new placement, among it 0.09 mW more in
hold buffers and 0.19 mW less in the clock tree.

The prefix-to-offset family, which now takes the held word's select, kept
+43.1 ps after the tree (``make families FAMILY_SLACK_PS=60``; +41.5 ps in
run 21):

.. code-block:: text

   worst_ps   endpoints from                                      to
   23.2       106       g_lane[*].u_lane.u_delta.u_macro          g_lane[*].u_lane.weights[*]
   39.5       49        u_compress.pack_field[*]                  u_compress.merge_payload[*]
   43.1       5         g_act[*].u_act.u_prefix.u_macro           u_decompress.offset_octet[*]

No stage was added. The locked latency bench measures five and five
cycles at 0.750 ns on the grade's RTL:

.. code-block:: text

   FIGURE index_to_operand_cycles 5
   FIGURE writeback_to_line_cycles 5
   BENCH PASS

At 95.081 mW the cut alone leaves the grade 0.08 mW over its goal, as the
plan's arithmetic foresaw, so the second lever (run 25) must find the rest.
