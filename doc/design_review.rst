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
       holds the NoC side from the second NoC edge of a core reset, and
       beats taken before that count as after the reset (finding 21).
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
       strip and channel and within 8 um of every point of a row, via
       stacks to the rails.
     - the flow's grid check at placement (CI), sign-off's grid and ir
       checks (run 04: 1.70% on VSS; run 05: 0.82% on VDD)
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

Second review
-------------

A second review of the plan, after the first sign-off, gave six more
cases (15 to 20). Each held for the plan as written. Each was then run as
a directed test on the design as it stood. Four had already been designed
out, one (the cut drain response) failed and was fixed in the RTL, and one
(the credit loop) was settled in the specification with new throughput
runs. Working through case 18 on the layout's reset paths gave one more
(21), which no RTL simulation can show, and pairs of short core resets on
the jittered bench gave another (22).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - outcome
     - fix
     - covered by
   * - 15
     - ``pe_wb_ready`` stayed high while a buffer was open, and the buffer
       closed only after its last write. Writebacks offered just after
       the last stated one were taken into an output that had no room,
       and the next output then waited for results that never came.
     - already handled
     - ``pe_wb_ready`` is cleared at the edge that accepts the output's
       last writeback, from a count kept at the port. Closing is tracked
       apart from it.
     - ``review`` (twelve writebacks offered back to back against an
       output of eight, then the buffer read back and reopened)
   * - 16
     - A reset of one domain cleared that side's FIFO pointers at once. A
       pointer that reached the other side one cycle before the reset
       request, as separate synchronizers allow, showed it a stale word,
       which could be decoded as a header.
     - already handled
     - The pointer registers take no domain reset. A reset side keeps
       its pointers until the other side acknowledges that it has
       stopped, and only then clears them.
     - jittered reset runs of ``make test`` (``reset_core``,
       ``reset_noc`` and ``reset_drain`` on synchronizers that add a random
       cycle to each bit, seeds 1 to 3), which fail on a copy of the FIFO
       whose write pointer takes the domain reset and pass on the design
   * - 17
     - A core reset emptied the drain FIFO in the middle of a response and
       withdrew an offered beat, so the NoC receiver, which was not
       reset, lost its place in the response stream.
     - fixed
     - The drain FIFO's NoC side follows response framing. After a core
       reset it keeps an offered beat until it is taken and sends zero
       beats for the rest of the announced payload.
     - ``reset_drain`` (responses cut after five beats, with the header
       or a payload beat held off by ``noc_drain_ready``, and with the next
       header loaded at the first NoC edge, each followed by a READ_STATUS
       whose response must come in step)
   * - 18
     - A short core reset reached the NoC side only through the FIFO
       handshake, so ``noc_fill_ready`` stayed high for a few NoC cycles
       after the reset had ended, and a packet taken then was erased.
     - already handled
     - A third reset synchronizer on ``noc_clk``, cleared asynchronously,
       holds the NoC sides from the second NoC edge of any core reset, so
       ``noc_fill_ready`` is low long before the pulse's handshake ends.
     - ``reset_core`` (pulses of 0.94 and 0.7 ns ending between NoC
       edges, each followed by a one-beat RUN that must execute)
   * - 19
     - The credit loop was not specified. At the plan's smallest issue
       depth, or with a PE array that returns credits a little late, the
       launch rule fell short of one window a cycle, and the sustained run
       returned credits at once, which hid the loss.
     - fixed (specification and tests)
     - The interface promises full rate with credits returned up to five
       cycles after the window. The specification derives a smallest
       depth of 6 for that from the whole loop. The design's depth of 8
       already kept full rate.
     - ``workload`` (credits returned at the longest delay, 1000 and 1000),
       depth bench (depth 6 at full rate, depth 5 at 931), and a grid of
       depths against delays (``make credit-grid``)
   * - 20
     - "Rounded to nearest" left halves open, so an offline encoder could
       round -0.5 and +0.5 otherwise than the block and get weights wrong
       by one, which also moved lanes across the threshold.
     - already handled
     - The interface gives ``floor(x + 1/2)`` with examples at +0.5 and
       -0.5. The reference documents state no tie rule.
     - ``layers`` (base 10, step 1/4 + 1/4, deltas of +1 and -1, threshold
       10, and halves with negative bases and other steps)
   * - 21
     - The NoC sides read the asynchronous output of the core reset's
       synchronizer through paths of different delay. A reset falling just
       before a NoC edge could reach some registers at that edge and others
       one edge later, so the fill side could keep the beat of that edge
       and miss the discard of a cut packet.
     - fixed
     - One register samples the level for both FIFOs. The NoC sides hold
       from the second edge, and the fill side keeps the header beats of
       the first two edges with their payload.
     - ``reset_core`` (header and payload beats taken at the first and
       second NoC edge of a core reset)
   * - 22
     - Two short core resets in one FIFO handshake. The core side's
       acknowledge, cleared by the second reset, rose again for a NoC
       request that was already falling, and the NoC side took it as the
       answer to its new request. ``noc_fill_ready`` then rose for one
       cycle inside the hold, and the beat taken in it was lost.
     - fixed
     - The acknowledge only echoes the other side's request, and no reset
       of one domain clears it. A side reset while its last acknowledge is
       still high raises the next request once that acknowledge has
       fallen.
     - ``reset_pairs`` on the jittered bench (180 pairs of pulses of 200
       to 700 ps, seeds 1 to 3 in ``make test``), which failed every seed
       before the fix
   * - 23
     - While both resets were asserted, the NoC side of a FIFO forced its
       acknowledge low. Once they were released it rose again for a core
       request that had already fallen but was still high in its
       synchronizer, and answered the core side's next request early (18
       of 22,080 ``reset_both`` pulses, both pointers already zero).
     - fixed
     - For six NoC edges after a reset of both domains the acknowledge
       stays low and the request is not dropped, so that every sample read
       after them was taken once the core side saw the constants.
     - the reset handshake check in every RTL bench, and ``make
       reset-seeds`` (five reset cases, seeds 1 to 40 and plain
       synchronizers), which failed ``reset_both`` with 10 seeds before
       the fix
   * - 24
     - Two core resets inside one hold of the fill FIFO's NoC side. The
       first keeps a header taken at its first or second NoC edge. The
       count of kept words was set only at the first edge of the hold, so
       the second reset kept it, and the header was delivered after the
       second reset with its payload stored, where the interface loses it
       and discards the rest of its packet.
     - serious, after release 1.0
     - ECO 1 (release 1.1): a new core reset seen during the hold starts
       the framing again, so the count and the discard follow the latest
       reset.
     - ``reset_twice`` (212 pairs, gaps of 2 to 15 ns, seeds 1 to 40 and
       plain synchronizers) and the end of ``reset_core`` in the sign-off
       bench. Release 1.0 fails all 41 runs of ``reset_twice`` and
       ``reset_core`` (``make eco-case`` at release 1.1, run 08). Since
       row 61, ``reset_spacing`` covers the spacings that the interface
       allows

Reset handshake after eca8337
-----------------------------

The changed handshake was read by a reviewer who had not written it, from
the specification and the FIFO's RTL alone. Each sequence was worked by
hand through both FIFOs with synchronizers of two and of three edges, and
checked against a small model of the handshake that let every
synchronized change take two or three edges.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - sequence
     - result
     - covered by
   * - core reset alone, a 200 ps pulse and one of 3 ns
     - holds
     - ``reset_core``, ``reset_pairs`` and the reset handshake check,
       seeds 1 to 40 and plain synchronizers (``make reset-seeds``)
   * - NoC reset alone
     - holds
     - ``reset_noc``, same runs
   * - both resets together, at power-up and as a short pulse
     - holds; both holds end within 20 NoC cycles of the release
     - ``reset_both``, same runs, and the formal recovery proof (32 NoC
       cycles, ``make formal``)
   * - a NoC reset early, in the middle and at the end of a core
       reset's handshake
     - holds
     - ``reset_both`` and the formal proof of the rule
   * - a reset in the first cycle after another ends, in each order
     - holds
     - ``reset_pairs``, ``reset_both`` and the formal proof
   * - two short core resets in one handshake
     - holds; removing ``owed`` breaks it
     - ``reset_pairs`` (row 22)

The reviewer found four further points:

* The wait of six NoC edges has no edge to spare. A core request dropped
  just after a start on an acknowledge from before it, followed by a
  second core reset, is answered early with a wait of five edges, and a
  synchronizer that ever took four edges would break six. The formal
  proof covers two or three edges only. Open, listed in the README.
* In a four-state simulation of a power-up at its minimum length, with a
  late NoC clock phase and a three-edge synchronizer, the core side can
  leave reset with ``request`` and ``owed`` unknown, which keep its hold
  unknown. Silicon starts from definite values and recovers. The
  four-state bench holds both resets for 8 NoC cycles and does not reach
  this. Open.
* The acknowledge still follows the synchronized request at the first edge
  of a start and is held low from the next one. The register table of the
  specification's "Resets" section says so since this review.
* The fill FIFO's count of words kept after a core reset
  (``restart_count``) was set only at the first edge of the NoC side's
  hold, so a second core reset inside the same hold could still deliver
  the words kept after the first. The interface says that fill beats
  waiting at a core reset are lost. The port is closed during the hold,
  so the second reset can take no beat itself. ``reset_twice`` showed
  the fault on release 1.0, and ECO 1 fixed it (row 24).

The 1.2 GHz speed grade
-----------------------

The plan for the 1.2 GHz grade (``core_clk`` at 0.833 ns on the outline
and pins of release 1.1) was reviewed against the requirements and release
1.1 as landed. The reviewer found these faults, each fixed before the
layout of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 25
     - The own benches and the reset cases ran at a fixed 0.937 ns and fell
       back to it without ``+period_ns``. After a change for 0.833 ns they
       would still pass at the old clock, and ``reset_pairs``,
       ``reset_both`` and ``reset_twice`` would never meet the 3:2 clock
       ratio with jittered synchronizers.
     - serious
     - The design file gives the core period to the SDC files, to the
       crossing and reset bounds and, through make, to every bench run. The
       own benches stop without ``+period_ns``.
     - ``make test`` and ``make reset-seeds`` at 0.833 ns in CI: six reset
       cases with seeds 1 to 40 and plain synchronizers, 246 runs (run 10)
   * - 26
     - Only the latency limits governed added stages. A weight-path stage
       that launched the decompressor one cycle earlier would make F 7, and
       the depth-6 workload would lose full rate. An activation-path family
       has no latency limit, yet the plan allowed no stage there.
     - serious
     - The specification's credit loop section states the budget: F at most
       8 at ``ISSUE_DEPTH`` 8 with credits back at ``e = 4``, and a
       weight-path stage moves the index read instead of the launch. An
       activation-path stage is allowed under the same budget, with no
       latency limit of its own. The grade needed no stage, so F stays at 6.
     - the sign-off bench's ``workload`` (1000 and 1000 per 1000 cycles),
       the depth bench (full rate at depth 6, short at 5) and the latency
       bench (5 and 5 cycles), all at 0.833 ns (run 10)
   * - 27
     - The grid script placed the M9 straps, which are the block's supply
       pins, from the macro columns. A macro moved for timing would move
       them, and the 2.0 abstract would no longer meet the top's grid.
     - serious
     - The straps stand at their places in release 1.1, and the grid script
       stops where a macro move leaves a rail unfed. The pin check covers
       VDD and VSS.
     - ``make views`` compares the abstract with release 1.1's, supply pins
       included, and fails on a moved pin, a moved strap and a wider
       outline; sign-off ``grid`` and ``ir`` (run 11)
   * - 28
     - Once ECO 1's patches were in the main sources, the ECO's make targets
       would fail to apply them, and the case that must fail on release 1.0
       would pass. CI would stay red until release 2.0.
     - serious
     - The fix and the case were folded into the sources, and the ECO and
       release 1.0 targets left ``ci``, ``signoff-ci`` and ``signoff`` in
       the same landing. Releases 1.0 and 1.1 are rebuilt from their
       commits.
     - CI at commit 9965736 and after
   * - 29
     - A pending row of the project under the lock's ``*`` row might be
       refused, which would leave a missed target unable to land.
     - checked
     - none needed
     - the sign-off command's lock check passed with a trial row
       ``cbuf_1200:slack:setup/func/SS`` in ``signoff/pending``

The reviewer worked these cases and found them sound: the latencies of 5
of 6 and 5 of 5 cycles, the NoC port path, which the core clock does not
touch, the crossing bounds at 0.833 ns, the six-edge reset wait, which
gains margin with a faster core clock, the PE port budgets, which leave
475 ps inside the block, and power and IR at the higher clock.

Power recovery, release 2.1
---------------------------

The plan for release 2.1, which gates each memory's clock with its select
and measures power over the workload's sustained run against a goal of
95.0 mW, was reviewed against the requirements, the locked limits and
release 2.0 as landed. The reviewer found these faults, each fixed before
the layout of release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 30
     - The tree script hung each memory's clock pin on a buffer of its own,
       one level above the nearest leaf, about 15 ps ahead of the
       registers. A gate in the wrapper either stops that step, since the
       gate's output net has no leaf buffer, or takes the buffer's place,
       and an ICGx2 on a memory pin takes 88.5 ps at SS against the
       buffer's 38.4 ps. The memories would then clock about 50 ps late:
       the delta-table family (+50.6 ps after the tree) fails, and hold at
       the memory inputs needs some 200 more buffers, with 106 left under
       the cap of 2,500.
     - serious
     - The memories keep 2.0's arrival. Each gate is an ICGx3 at its
       memory's clock pin, marked as a leaf of the tree, so the tree
       balances the memory behind it and the gate is clocked one gate delay
       earlier. Each gate enable then has about 87 ps less than its
       ``ce_in`` had, so the read line stores' select (``offset_valid &
       advance``, +41.1 ps after the tree in run 10) is registered a cycle
       ahead in a decompressor stage of its own. F goes from 6 to 7, and
       the latencies stay at 5 of 6 and 5 of 5.
     - run 14: on the routed layout the memories lie 12.5 ps ahead to
       8.5 ps after the registers' mean at SS, every gate enable has
       +265 ps or more, 2,162 hold buffers, sign-off slack; the depth
       bench (full rate at depth 7, short at 6) and the latency bench
   * - 31
     - The plan's example cut, one prefix write for two writebacks, loses
       the held even word when it is the last window of an output, with an
       odd writeback count or an overflow at an odd window (with 96-bit
       payloads, window 341 is the first misfit). The buffer then never
       closes and the fill port deadlocks, or it closes with a stale prefix
       row.
     - serious
     - Release 2.1 does not pair the prefix writes: the power goal is met
       without that cut (run 14), so the compressor writes each prefix word
       as in 2.0. Any later pairing must still write the held even word
       alone when it is the output's last accepted window.
     - the own case ``prefix_last``: outputs with an odd writeback count and
       with an overflow at an odd window, the last prefix word read back
   * - 32
     - The goal's margin rests on the read line stores' exact select.
       Gating saves about 14.4 mW, to about 91.7 mW, and 3.3 mW of it comes
       from those two stores. A coarse select such as ``offset_valid``,
       high in 98% of the window's cycles, leaves about 95.0 mW.
     - minor
     - The select stays exact (``offset_valid & advance``, registered).
       The prefix cut, about 3.2 mW, stays in reserve.
     - sign-off power in the window, 91.55 mW, and the per-memory table
       (run 14)
   * - 33
     - The two idle index banks give about 6.5 mW of the window's saving,
       but only because the locked workload loads no indices while it
       streams. In operation the next run's indices load into the other
       half during the stream.
     - minor
     - The integration notes say so.
     - integration notes

The reviewer worked these cases and found them sound: every select but the
read line stores' comes from a register; the gate model latches its enable
while the clock is low, so the gate cannot glitch; a reset reaches no
``ce`` through logic; ``scan_en`` opens every gate in ``shift``; the
per-memory clock power (3.23 mW, 1.345 pJ an edge, both edges) and the
select counts; the window, which lies inside both the operand and the
writeback span with no NoC traffic, also after a one-cycle shift; F of 7
with unchanged latencies; and the gate's slew at the memory's clock pin,
which sign-off leaves out of its 60 ps check.

Spare cells, release 2.2
------------------------

The plan for release 2.2, which adds spare cell clusters to the base
layers and moves the router's own commands into hooks, was read against
the requirements, the locked limits and release 2.1 as landed. Five faults
were serious; each is fixed in the flow, and each has a check or run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - Spare flops with their clocks tied are registers with a constant
       clock. The placed report's constraint check fails on every such
       clock pin and on the data pins behind it, in CI at every landing,
       and so does sign-off's constraint check, which no configuration key
       excuses.
     - serious
     - Each spare flop is clocked from its own domain's tree on an ungated
       branch: it is added on the root net of its clock just ahead of the
       tree, so the tree builder balances it with the registers. It is timed
       and ready, for about 0.1 mW of clock pin power.
     - the floorplan check's ``spares/clocks`` on the final layout, seen to
       fail on a flop moved to the other clock; sign-off's slack,
       electrical and constraint checks with no exception for spares
       (run 17)
   * - 35
     - The flow's dead-logic removal, at the tree stage and after the scan
       order, takes any cell whose outputs are open, so free spares vanish
       at the first of them.
     - serious
     - The gates and ties get dont_touch when they are created. The flops
       stay free while the tree is built, since the tree builder stops on
       a dont_touch sink, and get dont_touch right after it. Every stage
       counts the spares before it writes its database and stops if one
       was removed, resized or connected.
     - the per-stage count in every stage's log; ``make`` target
       ``spare_guard.txt``, which sees the count stop on a placed layout
       with one spare removed, one resized and one output connected
   * - 36
     - The scan scripts and checks reject spares: stitching follows a
       spare flop's clock and stops, and the scan coverage test fails on
       any clocked cell outside the chains other than the reset
       synchronizers.
     - serious
     - Spare flops are in no chain. The scan order skips them, the scan
       coverage test excepts ``spare_*`` and says so, and the DFT section
       of the specification says so. A fix that uses a flop says whether
       it joins a chain.
     - the floorplan check in CI and on the final layout; the scan shift
       bench through all 16 chains
   * - 37
     - The first mix used ``xp`` sizes, which the layout's dont-use list
       bars and which are too weak for a fix at 25 um: at SS NOR2xp33 takes
       about 92 ps and XOR2xp5 about 76 ps into such a load, and a reset
       term of a NOR2xp33 and an inverter about 125 ps, more than the core's
       worst path kept. A metal-only fix can neither upsize a cell nor add
       a buffer.
     - serious
     - The mix uses INVx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AO22x1, XOR2x1
       and SDFHx1, each between 25 and 56 ps at SS into 25 um, and where a
       path family keeps less than 100 ps at SS a cluster stands within
       about 10 um of its endpoints.
     - the specification's spare table (``make spare-cells``); the final
       report's reach of the endpoints under 100 ps; the floorplan check's
       coverage
   * - 38
     - A spare clock gate cannot be used with the base frozen. On a leaf
       net it clocks its registers one gate delay late (44 to 73 ps at SS),
       which neither the tree nor hold could then repair, its test pin
       would be tied rather than on ``scan_en``, and the nearest leaf can
       be the other clock or a gated branch.
     - serious
     - There is no spare clock gate. An enable is a recirculating mux on
       the flop's D, built from the AO22. A spare flop sits on its own
       domain's ungated leaf from the start, and clusters in the south band
       or near NoC registers have one flop on each clock.
     - the specification's rules; the floorplan check's ``spares/clocks``
   * - 39
     - The cluster count does not follow from a grid: a point moved off a
       macro leaves registers out of reach.
     - minor
     - The flow places clusters by a cover of the registers' places and the
       near endpoints, and the count follows from it.
     - the floorplan check's ``spares/coverage``, seen to fail on a copy
       without one cluster
   * - 40
     - The stage stamps hashed the ``flow/`` scripts but not the hooks, so
       an edited hook would rebuild nothing.
     - minor
     - Each stage's stamp hashes the hooks that it sources.
     - run 16, which rebuilt release 2.1's layout byte for byte
   * - 41
     - A ``[frozen]`` exception list is one for the whole table, so
       excepting the spares would hide a cell that a fix moved.
     - minor
     - A metal-only fix moves no cell, so its ``[frozen]`` table keeps
       ``base_layers`` and ``clock_tree`` with no exception.
     - the specification's rules for a metal-only fix
   * - 42
     - The expected shape of the compact derivative broke the cap: 193 x
       134 um is 25,862 um2, and on the grid 184 um of core at release
       2.2's slice pitch leaves 2,318 sites under 25,800 um2, with the top
       stacks 1.74 um below the core edge and their halos across it.
     - serious
     - The die is set on the grid, 2,318 sites by 682 rows (133.81 x
       192.78 um, 25,796 um2). The lane stacks take the 43.2 um pitch of the
       activation stacks, so their halos stay in the core and 6.6 um of rows
       remain under them.
     - the derivative's floorplan check (die area, grid, aspect, halos
       inside the core) and sign-off's ``die_area_um2`` goal
   * - 43
     - The floorplan check fixed 52% starting utilization, a 1.5 aspect
       and a keep-out of a fifth of the die height, so it would fail the
       derivative at every landing and check the wrong square.
     - serious
     - Each level's outline targets stand in its file under ``levels/``,
       which the floorplan script and the floorplan check read; the
       specification's Compact derivative section gives them with their
       reasons.
     - the floorplan check on both levels in CI, seen to fail on derivative
       copies with the keep-out at a fifth of the height and with a macro
       halo across the core edge
   * - 44
     - Nothing showed release 2.2 rebuilt exactly from main. A second
       outline edits the shared stage scripts, and ``[[rebuilt]]`` and the
       record check would pass a one-site move of a tap or spare.
     - serious
     - Release 2.2's settings stay in the stage scripts and the derivative's
       in a file of its own. The SHA-256 of release 2.2's placed DEF, final
       DEF and final netlist at 8 threads are committed with their
       generator (``views/2.2/layout.sha256``, ``scripts/layout_sums.py``).
     - the sums check, on the placed DEF in CI and on the final files in
       ``make signoff``, seen to fail on a build with one M9 strap group
       moved by one track
   * - 45
     - Raising the power-up minimum would ask more of every SoC and change
       release 2.2's contract, for an unknown that only four-state power-up
       flops produce; a sweep of hold lengths on the three-edge synchronizer
       model would pass at every length.
     - serious
     - The minimum stays four cycles of the slower clock. The formal proof
       covers recovery from any starting state under that assumption, and
       the item stays a listed weakness with its reason.
     - none; the README's weaknesses list keeps it
   * - 46
     - Both products carried the cell name ``cbuf``, so one engine could
       not hold release 2.2 in some clusters and the derivative in another.
     - serious
     - The derivative's hand-off views carry the cell name
       ``cbuf_compact``, renamed in the hand-off step with no change to the
       RTL or the layout.
     - ``[[rebuilt]]`` on ``views/3.0``, and the cell name check, seen to
       fail on copies with the LEF, one timing model, the netlist or the
       GDS left as ``cbuf``
   * - 47
     - A new locked limits file makes clean checkouts of releases 2.2 and
       2.1 fail ``signoff lock`` on the missing file.
     - minor
     - The README's rebuild notes say so.
     - ``signoff lock`` in clean checkouts of 530e2d8 and ef6c318
   * - 48
     - The CI sign-off runs wrote to fixed folders, which a second level's
       run would empty, and the RTL and bench checks are the same for both
       levels.
     - minor
     - They run once. Each level's flow to placement, own checks, lock
       check and early run use folders of their own.
     - ``.ci/run``
   * - 49
     - At release 2.2's stack places the band under both activation stacks
       is smaller than the FIFO storage alone.
     - minor
     - Buffer A's stack moves north to the core edge, clear of the
       keep-out.
     - the derivative's first placement, its density map and timing
   * - 50
     - The grade's design file reached only the sign-off bench: both SDC
       files opened ``design.json`` by name, the make file's design file and
       bench period came from it, and the mode tables stood in the shared
       file. The 1.333 GHz grade would have been synthesized, placed and
       timed at 0.833 ns, and sign-off's ``sdc`` check would fail it.
     - serious
     - Each level names its design file, ``design.json`` by default, and
       synthesis, the SDC (through ``DESIGN_FILE``), the stamps, the
       benches and each level's own mode tables take it from there.
     - sign-off's ``sdc`` and ``slack`` checks on ``cbuf_1333`` at 0.750 ns,
       release 2.2's layout sums and release 3.0's views under
       ``[[rebuilt]]`` (run 21)
   * - 51
     - Release 3.0's hand-off SDC opened ``design.json``, which no top has,
       so a top's timer that reads it alone stops on its first command.
     - serious
     - Every hand-off SDC carries its periods as numbers. Release 3.0's pair
       is reissued as 3.0.1 with the layout and other views unchanged, and
       release 2.2's built SDC has the same fix.
     - the hand-off SDC check, which reads each hand-off SDC with the
       abstract and timing models in an empty folder and fails on release
       3.0's SDC as released (``make views``, run 21)
   * - 52
     - CI simulated one period only, so the reset seeds never met the 3:5
       clock ratio of 0.750 ns, whose edges meet every 3.75 ns, or CI would
       overrun 20 minutes with a second configuration.
     - serious
     - The benches are keyed to periods: every bench runs at 0.750 and
       0.833 ns, the two period sets side by side with the level flows in
       CI. A shared-edge bench shows what the synchronizer models do with
       edges that meet. Mutants and coverage run once, for the one RTL
       configuration.
     - CI time on a clean clone, each period's benches and reset seeds in
       ``make signoff``, the shared-edge bench and its late-sampling copy
       (runs 21 and 22)
   * - 53
     - The compressor's and decompressor's families were forecast to miss
       at 0.750 ns by 11 to 18 ps, and the plan had no step for them; the
       writeback path has no spare cycle.
     - serious
     - An order of fixes: Vt mix and sizing, memories beside their
       consumers, then a restructured compressor within its five cycles,
       and one more launch-to-mask stage last. Synthesized and placed at
       0.750 ns, no family missed, so no RTL change was made.
     - the families at 0.750 ns after placement and after the tree, and the
       locked latency bench at 0.750 ns (run 21)
   * - 54
     - The spares' 100 ps rule is absolute, so at 0.750 ns it takes in more
       endpoints; release 2.2's plan left one 13.8 um from a cluster, and
       the reset synchronizers' release paths are near only after the tree.
     - minor
     - The grade plans from its own timing after the tree: endpoints under
       170 ps at placement within 8 um, and the reset synchronizers named.
     - the final report's spare reach and the floorplan check (run 21)

Power recovery of the 1333 grade, release 4.1
---------------------------------------------

The plan for release 4.1, which takes the 1.333 GHz grade from 98.82 to at
most 95.0 mW in the sustained run and times ``scan_en`` in ``shift``, was
read against the requirements, the grade's locked limits and release 4.0 as
landed, with the kit's memory and cell timing models. Three faults were
serious; each is fixed in the plan, and each has a test or run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 55
     - The power breakdown put the leakage in the logic, so the first lever
       was a threshold swap. The 2.41 mW of leakage is almost all in the
       memories (128.9 uW each), and the logic leaks under 0.1 mW. Without
       that lever the prefix cut alone leaves the grade about 0.2 mW over,
       before its new register.
     - serious
     - The threshold lever is dropped and the breakdown restated. A second
       lever comes from a per-unit power table of the grade: registers that
       load rarely but take every edge, hold buffers on paths that toggle
       in ``func``, and sizing recovery. The goal stays at 95.0 mW.
     - sign-off's power goal, and the per-unit table before and after each
       lever (runs 23, 24, 25 and 26)
   * - 56
     - Sizing recovery down to +25 ps would break the spare reach rule: an
       endpoint far from every cluster that the recovery takes under 100 ps
       becomes a near endpoint that no cluster covers, once the clusters can
       no longer move.
     - serious
     - Recovery keeps every endpoint at +100 ps or more unless a cluster
       stands within about 10 um of it, and at +25 ps or more inside that
       cover. Judged on release 4.0's tree, it was left out of the flow.
     - the final report's reach of the endpoints under 100 ps and the
       floorplan check on release 4.1's final layout (runs 25 and 26)
   * - 57
     - With its case analysis gone in ``shift``, ``scan_en`` would take its
       input delay on the core clock alone, though it drives the scan
       enables of chains 0 and 1 and the FIFOs' clock gates on ``noc_clk``,
       so the crossing search would find paths with no listed scheme.
     - serious
     - ``scan_en`` takes the shift budget on each clock, and the grade's
       sign-off configuration lists it as a shift-only crossing with its
       reason. The crossing search takes the inserted scan enable as 0 in
       every mode, so the entry matches nothing; it stands in the pending
       list as a tool item, with the own check of the shift models' arcs.
     - sign-off's ``crossings``, ``slack`` and ``sdc`` checks on
       ``cbuf_1333`` in ``shift``; ``make scan-en-arcs`` (run 26)
   * - 58
     - The models and the hand-off SDC took ``constraints/cbuf_shift.sdc``
       by a fixed rule, so a change there would move release 3.0.1's SDC
       pair, and a file of the grade's own would leave its models without
       the arcs, with nothing failing.
     - minor
     - The grade's shift constraints stand in a file of their own, which
       the flow, the models, the hand-off SDC and their checks take from
       the level.
     - ``[[rebuilt]]`` of releases 3.0.1 and 2.2, and the ``scan_en`` arcs
       in ``views/4.1`` with their check's fault cases
   * - 59
     - A flush keyed on the output's window count misses an overflow: an
       output opened for 258 windows that stores 257 has an even count but
       an odd stored count, so window 256's word would never be written.
     - minor
     - The held word is flushed when the output closes with an odd number
       of stored windows.
     - ``prefix_last`` and ``prefix_flush``, with fault copies that skip
       the flush after an overflow (``make test``)
   * - 60
     - The locked power comment would describe the scaling that gave
       102.3 mW once the goal is 95.0 mW.
     - minor
     - The comment is restated with the goal.
     - ``signoff validate`` and ``signoff lock`` on the limits file

Core reset spacing, release 4.1.1
---------------------------------

Two core resets close together were found to deliver fill beats that the
interface loses, on the RTL of both grades. The interface now asks for a
spacing of five NoC cycles between a core reset's release and its next
assertion. The change was read by a reviewer who had not written it, from
the interface, the specification and the RTL, with the project's benches
and a copy of the player that times a reset freely: 5,852 runs of core
reset pairs spaced 3.75 to 20 ns, second resets as the fill port reopens
and during the zero fill of a cut response, and 704 runs of two NoC resets
or a NoC reset and then a core reset, at both core periods, with
synchronizers of two and three edges. Every core reset pair spaced 5.0 ns
or more passed. The reviewer found one fault of the RTL, in row 62, and
three sentences of the specification that were not true of it, which were
corrected.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 61
     - ``core_rst_n`` falls, rises 0.43 ns later, a header is taken at the
       next NoC edge, and the reset falls again 1.5 ns after its release.
       ``u_core_reset_noc`` stays low through both pulses, the NoC side
       sees one reset, and the header is answered after the second.
     - serious
     - The interface asks that a core reset stay released for five NoC
       cycles before it is asserted again; the NoC side reads a release
       within four. The RTL is unchanged.
     - ``reset_spacing`` on three benches, ``make reset-seeds`` and ``make
       spacing-sweep`` (run 28)
   * - 62
     - A core reset keeps an unknown opcode taken at its first NoC edge,
       300 ps after the fall, and ``noc_rst_n`` falls 7.06 ns after the
       core reset's release, just after the NoC side has dropped its
       request for the core reset. The new request waits for the core
       side's acknowledge to fall, the core side leaves its hold 4.5 ns
       after the NoC reset and executes the header, and the status read
       shows the error flag, where the NoC reset empties the fill FIFO.
     - moderate
     - Fixed by ECO 2 in releases 2.3, 3.1 and 4.2: the core side of each
       FIFO stays in its hold while the NoC side holds, through one more
       synchronizer in each FIFO (``eco/noc_late_hold.patch``), made in
       metal with spare cells on the routed layouts of releases 2.2, 3.0
       and 4.1, which keep the fault.
     - ``reset_noc_late``: a listed miss in ``make test`` on the main
       sources; on the patched copy in ``make eco2-test`` (seeds 1 to 40
       and plain synchronizers) and in the sign-off bench of each ECO 2
       configuration (run 29)

ECO 2, releases 2.3, 3.1 and 4.2
--------------------------------

ECO 2 makes the mend of row 62 in metal on the three routed layouts. The
patched RTL was read by a reviewer who had not written it, with the
project's benches on a patched copy and sweeps of the NoC reset through
and past a core reset's hold (576 pairs a run), at both core periods, on
plain synchronizers and jitter seeds 1 to 6. No NoC reset that fell while
the NoC side still held led to a kept header being executed. The review
found two faults.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 63
     - On the patched copy, the naive FIFO, whose write pointer takes its
       domain's reset at once, passes ``reset_core``, ``reset_noc`` and
       ``reset_drain`` at jitter seed 2, at both core periods; before the
       mend it failed ``reset_noc`` at every seed. The NoC side's hold now
       reaches the core side before the cleared pointer at the phase of the
       NoC reset that the locked player sets.
     - moderate
     - None. The RTL is more robust, not worse: at that seed the naive
       pointer never reaches a core side that does not hold. A case with
       the pointer scenario of ``reset_noc`` 48 times also passed the naive
       FIFO at seed 2 and was not kept.
     - the copy's ``make test``, which lists seed 2 as a miss that fails if
       the naive FIFO is ever caught there (run 29)
   * - 64
     - A core reset keeps an unknown opcode at its first NoC edge, the fill
       FIFO's NoC side leaves its hold 11.2 ns after the core reset's fall
       and opens the port a NoC edge later, and ``noc_rst_n`` falls
       0.31 ns after that. ``wr_clearing`` is low for one NoC cycle before
       the new request, so the core side's synchronized hold has a gap of
       one or two core cycles, and it reads and executes the header after
       the NoC reset has fallen. The status read shows the error flag.
     - low
     - None in ECO 2. Releases 2.2, 3.0 and 4.1 read the header just before
       the NoC reset at this timing and show the same flag. Closing the gap
       would need the NoC side's hold register to stay high until the new
       request has been raised, another change of the netlists.
     - ``reset_noc_reopen``, a listed miss in ``make test`` of the main
       sources and of the patched copy (run 29)
