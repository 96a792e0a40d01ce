Run 10: release 1.1's RTL placed at 0.833 ns
=============================================

The first run of the 1.2 GHz grade took the RTL of release 1.1, with ECO
1's fix folded into ``rtl/``, through synthesis, placement and the clock
tree with the flow as it stood (commit 9965736): scan flops and stitched
chains, clock gates, 5% OCV and 10% on the macros, 28 ps of setup
uncertainty, at the SS corner. Only the core period changed, from 0.937 to
0.833 ns, through the design file.

The first synthesis at 0.833 ns read no clock at all. Synthesis may read
only the folders that it is given, so the SDC could not open the design
file, and each SDC line that failed was only a warning. Synthesis now reads
the project's root and fails on that warning (commit 4cece85).

.. list-table::
   :header-rows: 1

   * - figure
     - 0.937 ns (run 02)
     - 0.833 ns (run 10)
   * - synthesized cells
     - 25,116
     - 27,559 (3.2% SLVT)
   * - synthesis' own estimate, worst setup slack
     - \-
     - -76.3 ps
   * - placed cells
     - 26,912
     - 30,807
   * - worst setup slack after placement, ``func``, SS, ideal clocks
     - +68.5 ps
     - +48.3 ps
   * - endpoints under 0 ps, and under 42 ps (5% of the period)
     - 0 and 0
     - 0 and 0
   * - worst setup slack after the tree and its repair, propagated clocks
     - \-
     - +41.1 ps
   * - utilization after placement
     - 55.1%
     - 56.0%
   * - SLVT share after placement
     - 2.3%
     - 3.0%

Synthesis' estimate, which has no wires, missed the period on two families:
the requantize-and-add from the step registers to the lane's weight
register (-76.3 ps) and ``noc_drain_ready`` into the drain FIFO's output
register (-69.4 ps). The placer's repair met both by sizing and buffering,
within the SLVT share of synthesis. No endpoint failed after placement,
so the list of failing families is empty. ``make families`` lists the
closest families below 100 ps (``FAMILY_SLACK_PS=100``):

.. code-block:: text

   after placement, ideal clocks: 293 endpoints in 13 families
   worst_ps   endpoints from                                 to
   48.3       98        g_lane[*].u_lane.u_delta.u_macro     g_lane[*].u_lane.weights[*]
   62.1       1         u_cmd.opcode[*]                      u_cmd.reject_early
   67.1       113       port noc_drain_ready                 u_drain_fifo.rd_data[*]
   72.4       4         g_act[*].u_act.u_prefix.u_macro      u_decompress.offset_octet[*]
   73.3       45        u_compress.pack_value_size[*]        u_compress.merge_payload[*]
   77.3       13        u_decompress.offset_restart          g_act[*].u_act.u_line_hi.u_macro

   after the tree and its repair, propagated clocks: 347 endpoints in 16 families
   41.1       16        u_decompress.offset_octet[*]         g_act[*].u_act.u_line_hi.u_macro
   42.9       128       port noc_drain_ready                 u_drain_fifo.rd_data[*]
   50.6       105       g_lane[*].u_lane.u_delta.u_macro     g_lane[*].u_lane.weights[*]
   65.2       7         u_compress.entry_constant[*]         u_compress.pack_quad_size[*]
   65.5       57        u_compress.pack_value_size[*]        u_compress.merge_payload[*]

The closest families are those that the review of the plan and run 02
named: the delta table read through the requantize-and-add, the one input
that drives logic before a register, and the decompressor's line address.
Each keeps at least 41 ps at SS with the tree built, within the 42 ps that
the grade allows before routing, so no RTL change and no new pipeline stage
was made. The latencies stay at 5 of 6 and 5 of 5 cycles, F stays at 6,
and the depth bench's smallest full-rate depth stays at 6 (``make test``
at 0.833 ns: 1000 operands per 1000 cycles at depth 6, 931 at depth 5).

The straps of the power grid were fixed at their places in release 1.1 in
the same landing (commit c25e6ef), since they are the block's supply pins.
The grid script stops where a macro move would leave a rail unfed. It was
seen to fail on a copy that leaves out the group at x = 55.472 um::

   pdn: row 4.32 to 135.38: 29.52 um from 45.72 to a group
   pdn: macro 49.30 to 66.02 has no strap group inside it
   pdn: 33.90 um from 41.34 to the next group
   Error: pdn: the fixed M9 straps do not feed every rail

Run 11 takes this placement through routing and the whole sign-off.
