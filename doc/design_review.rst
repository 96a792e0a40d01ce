Design review
=============

The plan was reviewed before any design work against the owner's
requirements, by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and budgets. Each finding below was fixed
in the plan and is covered by a test or run of the project. Bench runs are
named by their case (``tests/cases``); the sign-off bench is
``tb/cbuf_tb.sv``, and the latency, depth and four-state benches are the
project's own (``make test``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One index read served four windows from a row register, so windows
       4k+1 to 4k+3 reached ``pe_op_valid`` 6, 7 and 8 cycles after the
       read, over the limit of six.
     - serious
     - Four banks in two halves, even and odd, a row being one window's
       four index words. Every window reads its own row, five cycles ahead
       of the port.
     - latency bench, every window of a run (5 cycles measured)
   * - 2
     - The launch rule left out the windows at the mask stage and in the
       mask-and-issue register. With depth 4, no credits and F = 2 it
       allowed two more launches for four free slots and six windows.
     - serious
     - F counts every window launched and not yet buffered, sent or
       dropped.
     - ``credits`` (depth 8) and the depth bench (``credits`` and
       ``workload`` at depth 2), with the issue unit's overflow assertion
   * - 3
     - The compressor's deferred write of a third half-line met the next
       window's first write on the same macro in the same cycle, losing
       one write a window.
     - serious
     - The next window's write of that half-line carries both; the
       deferred write goes out alone only when no window follows.
     - ``review`` (incompressible writeback at full rate, then READ_LINES
       against the model), the compressor's one-write-a-cycle assertion,
       latency bench
   * - 4
     - Nothing marked the end of a run's writebacks, so closing the output
       either stalled the PE array or let late results of one layer land
       in the next layer's buffer.
     - serious
     - OPEN_OUTPUT states the number of writebacks and the buffer closes
       itself. A RUN may read only a closed buffer.
     - ``layers`` (writebacks delayed past the last marker), ``review``
       (RUN against the open buffer is rejected)
   * - 5
     - The kit's memory models OR a write into the old word, so a reloaded
       table or reused buffer read corrupt data.
     - serious
     - The project simulates each macro shape with its own model, in which
       a write replaces the word.
     - ``layers`` (table reload and buffer reuse across two layers)
   * - 6
     - The offset recurrence was a 6-bit add whose carry was the line
       advance, so offset 20 plus size 16 gave no advance.
     - minor
     - Bit 5 of the sum is the advance, bits 4:0 the next offset.
     - ``review`` (window at offset 20 with size 16)
   * - 7
     - After a reset of one domain the other went on mid-packet: a core
       reset made a payload beat look like a header, and a NoC reset left a
       response without its header.
     - serious
     - The fill FIFO's NoC side follows framing and discards the rest of a
       packet cut by a core reset. A NoC reset drops a partial packet and
       abandons a response in progress.
     - ``reset_core`` (mid WRITE_LINES), ``reset_noc`` (mid READ_LINES),
       ``reset_drain``, each with a packet in the first cycle after reset
   * - 8
     - A one-cycle core reset restarted the core side before the NoC side
       had cleared its pointers, so stale entries could be read as a
       packet.
     - serious
     - Reset handshake: each side stays cleared until a synchronized
       acknowledge shows the other side has cleared. A third synchronizer
       holds the NoC side from the first NoC edge of a core reset.
     - ``reset_core``, ``reset_noc``, ``reset_drain`` (one-cycle pulses in
       mid-traffic)
   * - 9
     - The in-use rule checked only the active run, so a WRITE_INDEX into
       the queued run's rows changed its weights. A packet waiting on the
       open output could block the fill port for good.
     - serious
     - Packets are checked against the active and the queued run. A packet
       that names the open output buffer is rejected with a sticky error
       flag, and OPEN_OUTPUT of the other buffer waits for it to close.
     - ``review`` (WRITE_INDEX into the queued run's rows, READ_PREFIX of
       the open buffer), ``commands``
   * - 10
     - A window ending past line 255 wrapped onto line 0 without a flag.
     - serious
     - The fit is tested at each window's end on a 9-bit line position.
       From the first misfit the output's windows are accepted and dropped
       and a sticky overflow flag is set. An output takes at most 512
       windows, so the prefix table cannot overflow and an OPEN_OUTPUT for
       513 is rejected.
     - ``overflow`` (line store overflow, 512 windows ending at line 256,
       OPEN_OUTPUT of 513 rejected, flag read by READ_STATUS)
   * - 11
     - A lane slice could not hold its base, delta and index macros,
       stacked or side by side.
     - serious
     - Separate columns: base tables facing east, a lane channel with the
       delta tables at its east side facing west, and the index banks in
       their own column.
     - floorplan check on the floorplan, placed and routed design
       (orientation, keep-out, pin sides), and the first global route
       (run 03: no overflow, 12.7% of the resources used)
   * - 12
     - A mesh on M8 and M9 feeds an M1 rail only where an M9 strap crosses
       it, and at a 40 um pitch the rail alone used the whole 2%.
     - serious
     - M9 straps at most 25 um apart for each net, a strap group over every
       strip and channel, via stacks to the rails.
     - the flow's grid check at placement (CI), sign-off's grid and ir
       checks (run 03: 1.74% on VSS; run 04: 1.70%)
   * - 13
     - The outline did not give 52%.
     - minor
     - The outline is set from the synthesized area at 52%.
     - floorplan check on utilization and aspect
   * - 14
     - ``noc_drain_ready`` cannot be registered before use, since the
       sender decides at the same edge whether its data register advances.
     - minor
     - Stated as the one input that drives logic directly, with 612 ps.
     - sign-off's port budget and slack checks (``--early`` in CI, run
       03), ``overflow`` (257 drain beats in a row)
