Broadcloth-CBUF specification
=============================

Broadcloth-CBUF is the operand buffer of one CNN engine cluster. It holds
clustered weight indices and decodes them into INT8 weights, holds
compressed INT8 activations in two ping-pong buffers, pairs weights with
activations sixteen lanes wide, drops windows that would do no work, and
issues the rest to the 16-lane PE array on its west side. Results come back
from the PE array and are compressed into the other buffer for the next
layer. Tables, data and commands arrive as packets on the NoC fill port, and
data and status leave on the drain port.

What is seen at the ports is given in ``doc/interface.rst``. This note
covers the units, the pipeline, clocks and resets, the floorplan and the
main sizes and margins. The function follows two published designs: the
base and delta weight tables with requantization of "A Case Study of
On-chip Memory Subsystem Design for Low-Power CNN Accelerators"
(Memsqueezer), sections IV.B and IV.C, its frequent-pattern activation
buffer, section IV.D, and its zero-operand elimination, section V.B; and
the zero skipping of "EIE: Efficient Inference Engine on Compressed Deep
Neural Network", section 6.2.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - module
     - instance
     - job
   * - ``cbuf``
     -
     - top: port registers, reset synchronizers, unit wiring
   * - ``cbuf_async_fifo``
     - ``u_fill_fifo``, ``u_drain_fifo``
     - NoC crossings, 8 entries (fill) and 16 (drain), Gray pointers,
       reset handshake
   * - ``cbuf_cmd``
     - ``u_cmd``
     - packet parsing, command rules, table and buffer writes, layer and
       dictionary registers, read responses, status
   * - ``cbuf_stream``
     - ``u_stream``
     - run slots, window and pass walk, launch rule, pass markers, index
       reads, pipeline tags
   * - ``cbuf_index_buf``
     - ``u_index``
     - four index banks and their port selection
   * - ``cbuf_decode_lane``
     - ``g_lane[L].u_lane``
     - base and delta reads, requantize-and-add
   * - ``cbuf_act_buf``
     - ``g_act[B].u_act``
     - prefix table and line store of one buffer, port selection
   * - ``cbuf_decompress``
     - ``u_decompress``
     - sizes, offset recurrence, line gather, unpack, pattern expansion
   * - ``cbuf_compress``
     - ``u_compress``
     - writeback register, classification, packing, offset recurrence,
       write-through, overflow
   * - ``cbuf_skip``
     - ``u_skip``
     - zero and threshold masks, window drop, mask-and-issue register
   * - ``cbuf_issue``
     - ``u_issue``
     - issue buffer, credit counter, operand output register
   * - ``cbuf_clock_gate``
     - ``u_gate*``
     - kit clock gate with scan enable
   * - ``cbuf_sync``
     -
     - two-flop synchronizer
   * - ``cbuf_reset_sync``
     - ``u_core_reset``, ``u_noc_reset``, ``u_core_reset_noc``
     - asynchronous assertion, synchronous release, test bypass
   * - ``cbuf_sram_256x64``, ``cbuf_sram_256x32``, ``cbuf_sram_64x21``
     - ``u_*.u_macro``, ``u_*.u_gate``
     - the only modules that name a macro; each gates its macro's clock
       with ``ce``

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 42 20

   * - use
     - macro
     - instance
     - count
   * - index buffer
     - fakeram_256x64
     - ``u_index.g_bank[K].u_bank.u_macro``
     - 4
   * - base tables
     - fakeram7_256x32
     - ``g_lane[L].u_lane.u_base.u_macro``
     - 4
   * - delta tables
     - fakeram7_64x21
     - ``g_lane[L].u_lane.u_delta.u_macro``
     - 4
   * - prefix tables
     - fakeram_256x64
     - ``g_act[B].u_act.u_prefix.u_macro``
     - 2
   * - line stores
     - fakeram_256x64
     - ``g_act[B].u_act.u_line_lo.u_macro``, ``u_line_hi.u_macro``
     - 4

No 256x128 macro is used. Index bank ``K`` holds the rows of half ``K / 2``
whose row number has parity ``K mod 2``, at bank address ``row[8:1]``. So
each window reads its own row in its own cycle, and consecutive windows
alternate between the even and odd bank of a half. A WRITE_INDEX beat writes
the even and the odd bank in one cycle.

Each wrapper clocks its macro through a clock gate of its own
(``cbuf_clock_gate``, instance ``u_gate``) whose enable is the macro's
``ce`` and whose test enable is ``scan_en``. The macro thus sees a rising
clock edge only in a cycle in which it reads or writes, and in every cycle
while ``scan_en`` is 1. ``ce`` still drives the macro's ``ce_in``, so the
macro's function does not rest on the gate alone. Every gate enable comes
from registers through a few gates: the command unit's write enables, the
stream controller's launch and index read, the lanes' read valid, the
compressor's write enables, and the decompressor's line read register and
its restart reads. The
kit's macro model charges 1.345 pJ on every clock edge, both edges, which
is 3.23 mW a macro at 1.2 GHz whether or not the macro is selected, so the
gates take about a quarter off the memories' clock power in the sustained
run (run 14).

The macros' Verilog models in the kit OR each write into the old word, so
the project simulates each shape with its own model (``tb/models``), with
the kit's pins, in which a write replaces the word. As in the kit's model,
a cycle without ``ce_in`` leaves the read data unknown, so every unit takes
its read data in the cycle after the read.

Conventions inside the core
---------------------------

Every core unit has ``clk`` (``core_clk``), ``rst_n`` (the synchronous
active-low reset from ``u_core_reset``) and ``scan_en`` for its clock gates.
Registers use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one; the two reset synchronizers are the only exception.
Datapath registers that need no reset have none.

A dictionary travels as 33 bits, entry ``e`` in bits ``11e+10:11e`` with the
kind in its low 3 bits and the constant above. A step term travels as 5
bits laid out as in SET_LAYER. ``cbuf_pkg`` holds these sizes and codes.

Unit boundaries
---------------

Cycle numbers below count from the index read of a window (cycle 0), as in
the weight path.

``cbuf_index_buf``:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``rd_valid``, ``rd_row[9:0]``
     - in
     - cycle 0: read index row ``rd_row``
   * - ``rd_data[63:0]``
     - out
     - cycle 1: the row, from the bank output through a select that a
       register of cycle 0 drives
   * - ``wr_valid``, ``wr_pair[8:0]``, ``wr_data[127:0]``
     - in
     - write rows ``2 wr_pair`` (bits 63:0) and ``2 wr_pair + 1`` (bits
       127:64); never in a half that a run reads

``cbuf_decode_lane`` (parameter ``LANE``):

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``in_valid``, ``index_word[15:0]``
     - in
     - cycle 1: the lane's index word, straight from ``rd_data``; base and
       delta tables are read in this cycle
   * - ``step0[4:0]``, ``step1[4:0]``
     - in
     - step terms, stable while a run is active
   * - ``base_we``, ``base_addr[7:0]``, ``base_wdata[31:0]``
     - in
     - command unit write of a base entry, never during a run
   * - ``delta_we``, ``delta_addr[5:0]``, ``delta_wdata[15:0]``
     - in
     - command unit write of a delta entry (macro bits 20:16 written 0)
   * - ``weights[31:0]``
     - out
     - cycle 3: four INT8 weights, registered at the end of cycle 2

``cbuf_skip``:

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``in_valid``, ``in_marker``
     - in
     - cycle 3: a window (or a pass marker) is at the mask stage
   * - ``weights[127:0]``, ``acts[127:0]``
     - in
     - cycle 3: PE lane ``i`` in bits ``8i+7:8i``
   * - ``threshold[6:0]``
     - in
     - layer threshold
   * - ``out_valid``, ``out_data[271:0]``
     - out
     - cycle 4: the mask-and-issue register holds a window to issue, laid
       out as ``pe_op_data``
   * - ``out_drop``
     - out
     - cycle 4: the window that reached this register was dropped

``cbuf_issue`` (parameter ``ISSUE_DEPTH``):

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - meaning
   * - ``in_valid``, ``in_data[271:0]``
     - in
     - cycle 4: from the mask-and-issue register
   * - ``pe_op_credit``
     - in
     - port; registered before it is counted
   * - ``pe_op_valid``, ``pe_op_data[271:0]``
     - out
     - port, from the operand output register (cycle 5 at the earliest)
   * - ``occupancy[3:0]``
     - out
     - windows in the issue buffer (O), registered
   * - ``credits[3:0]``
     - out
     - credits held (K), registered

``cbuf_decompress``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - meaning
   * - ``dict0[32:0]``, ``dict1[32:0]``
     - in
     - dictionaries of buffers A and B
   * - ``prime``, ``prime_buf``
     - in
     - load lines 0 and 1 of ``prime_buf`` into the restart register; sent
       once before the first launch of each run
   * - ``launch_ready``
     - out
     - a window may be launched; low from ``prime`` until the restart
       register is loaded
   * - ``launch``, ``launch_buf``, ``launch_window[8:0]``
     - in
     - launch window ``launch_window`` of the primed buffer; windows of a
       pass come in order from 0, with any gaps between them
   * - ``prefix_ce[1:0]``, ``prefix_addr[7:0]``
     - out
     - prefix reads, ``ce`` bit ``B`` for buffer ``B``
   * - ``prefix_rdata0[63:0]``, ``prefix_rdata1[63:0]``
     - in
     - prefix read data of each buffer, in the cycle after the read
   * - ``line_ce[1:0]``, ``line_addr[7:0]``
     - out
     - line reads, both halves of a line at once
   * - ``line_rdata0[127:0]``, ``line_rdata1[127:0]``
     - in
     - line read data of each buffer
   * - ``act_valid``, ``act_data[127:0]``
     - out
     - the window's activations, registered, ``DECOMP_LATENCY`` cycles after
       its launch; value ``v`` in bits ``8v+7:8v``

``cbuf_compress``:

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - port
     - dir
     - meaning
   * - ``dict0[32:0]``, ``dict1[32:0]``
     - in
     - dictionaries; the open buffer's is stable while it is open
   * - ``open``, ``open_buf``, ``open_count[9:0]``
     - in
     - OPEN_OUTPUT takes effect: start at window 0, line 0, nibble 0
   * - ``closed``
     - out
     - one-cycle pulse: the output has accepted ``open_count`` writebacks
       and written them
   * - ``pe_wb_valid``, ``pe_wb_data[127:0]``
     - in
     - port; the data goes into the writeback input register
   * - ``pe_wb_ready``
     - out
     - port register
   * - ``prefix_we[1:0]``, ``prefix_addr[7:0]``, ``prefix_wdata[63:0]``
     - out
     - prefix row writes, ``we`` bit ``B`` for buffer ``B``
   * - ``lo_we[1:0]``, ``lo_addr[7:0]``, ``lo_wdata[63:0]``
     - out
     - ``line_lo`` writes (line bits 63:0)
   * - ``hi_we[1:0]``, ``hi_addr[7:0]``, ``hi_wdata[63:0]``
     - out
     - ``line_hi`` writes (line bits 127:64)
   * - ``overflow``
     - out
     - one-cycle pulse when the first window that does not fit is dropped
   * - ``stored_windows[9:0]``, ``end_line[8:0]``, ``end_nibble[4:0]``
     - out
     - windows stored and the stream's end position, for the status word

``cbuf_act_buf``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - meaning
   * - ``dec_prefix_ce``, ``dec_prefix_addr[7:0]``
     - in
     - decompressor prefix read
   * - ``dec_line_ce``, ``dec_line_addr[7:0]``
     - in
     - decompressor line read
   * - ``cmp_prefix_we``, ``cmp_prefix_addr``, ``cmp_prefix_wdata[63:0]``
     - in
     - compressor prefix write
   * - ``cmp_lo_we``, ``cmp_lo_addr``, ``cmp_lo_wdata[63:0]``
     - in
     - compressor ``line_lo`` write
   * - ``cmp_hi_we``, ``cmp_hi_addr``, ``cmp_hi_wdata[63:0]``
     - in
     - compressor ``line_hi`` write
   * - ``cmd_prefix_ce``, ``cmd_prefix_we``, ``cmd_prefix_addr``,
       ``cmd_prefix_wdata[63:0]``
     - in
     - command unit prefix access
   * - ``cmd_line_ce``, ``cmd_line_we``, ``cmd_line_addr``,
       ``cmd_line_wdata[127:0]``
     - in
     - command unit line access, both halves
   * - ``prefix_rdata[63:0]``, ``line_rdata[127:0]``
     - out
     - read data, in the cycle after the read

The command rules keep the three users of a buffer apart: a run's buffer is
never open for output and the command unit waits for runs, so at most one
of them drives a macro in any cycle. The buffer asserts this.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period in ``func``
     - period in ``shift``
     - domain
   * - ``core_clk``
     - ``core_clk``
     - 0.833 ns (1.2 GHz); 0.750 ns (1.333 GHz) in ``cbuf_1333``
     - 10 ns
     - stream, tables, buffers, command unit, core sides of the FIFOs
   * - ``noc_clk``
     - ``noc_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - NoC sides of the fill and drain FIFOs

The core period is that of the 1.2 GHz speed grade (release 2.0) in the
levels ``cbuf_1200`` and ``cbuf_1200_compact``, and 0.750 ns in the 1.333
GHz grade ``cbuf_1333`` (release 4.0). Each level's design file gives it to
synthesis, the SDC, the flow, the sign-off configuration and the benches
(Speed grade 1333, below). The 1.067 GHz grade (0.937 ns) is release 1.1,
with the same RTL function, pins and outline.

The two clocks are asynchronous. In ``func`` both run at speed with
``scan_en`` and ``test_mode`` at 0. In ``shift`` both are 10 ns with
``scan_en`` and ``test_mode`` at 1. Each mode has its own SDC
(``constraints/cbuf_func.sdc``, ``constraints/cbuf_shift.sdc``).
From release 4.1 the 1.333 GHz grade has a shift SDC of its own
(``constraints/cbuf_1333_shift.sdc``), which holds only ``test_mode`` at 1
and times ``scan_en`` as an input against both clocks.

Only the fill and drain FIFOs carry data between the domains. Their words
are written in the source domain and read through a multiplexer that the
synchronized write pointer qualifies. Pointers cross as Gray codes through
two-flop synchronizers (``cbuf_sync``). The SDC bounds every crossing by a
maximum delay of one core period, with hold removed.

A change reaches the other side after two edges of its clock, or three
when the wire delay or a metastable first stage costs one more. The drain
FIFO must cover a whole loop for one beat a cycle: the read pointer's
crossing (up to 3 core cycles), the free-space register (1), the command
unit's issue, read and data stages and the FIFO write (4), the write
pointer's crossing (up to 3 NoC cycles) and the load of the output
register (1). That is about 10 NoC cycles at worst, so the drain FIFO has
16 entries. With 8 it kept full rate only while each crossing took two
edges. The fill FIFO's loop holds no memory read and fits in 8 entries.
The bench with jittered synchronizers runs every sign-off case and checks
the drain rate in ``overflow``.

Resets
------

``core_rst_n`` and ``noc_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in each domain (``cbuf_reset_sync``).
``core_rst_n`` has a second synchronizer on ``noc_clk`` (``u_core_reset_noc``),
which holds the NoC sides of both FIFOs from the second NoC edge of a core
reset. Without it, a beat accepted just after a one-cycle core reset would be
lost when the FIFO clears behind it. These six flops are the only ones with
an asynchronous reset and the only ones outside the scan chains. Every other register takes a synchronous reset
from its domain's synchronizer. In ``test_mode`` the synchronizer is
bypassed so that the tester drives reset directly.

A reset of either domain empties both FIFOs on both sides. Each side clears
its pointers and stays cleared until a synchronized acknowledge shows that
the other side has cleared too. So a core reset pulse of one cycle cannot
restart the core side while the NoC side still holds old pointers (the
failing case of the design review). The pointer registers take no reset of
their own domain. A side that is reset stops and keeps its pointers until
the other side acknowledges that it has stopped too, and only then clears
them. A pointer and the request travel through separate synchronizers,
which in silicon can differ by a cycle, so a pointer cleared at once could
reach the reader before the request and show it a stale word. A bench with
synchronizers that add a random cycle to each bit checks this
(``tb/models/cbuf_sync_jitter.sv``).

Request and acknowledge form a four-phase handshake, and an acknowledge
answers only the current request. The acknowledge is the other side's
request as synchronized, and a reset of one domain leaves it alone. A side
that is reset while the acknowledge of its last request is still high
raises the next request only once that acknowledge has fallen. Without
these two rules, two short core resets in one handshake could clear the
core side's acknowledge and let it rise again for a NoC request that was
already falling. The NoC side then took it as the answer to its new
request, and ``noc_fill_ready`` rose for one cycle in the middle of the
hold, so the beat taken in that cycle was lost (``reset_pairs`` on the
jittered bench).

Only while both resets are asserted, as at power-up, does the NoC side of
each FIFO, which sees both, start the handshake from constants: its request
high and its acknowledge low. That gives the four-state simulation a known
start. The constants owe nothing to what the core side has sent, and the
synchronizers can still hold older samples, so for six NoC edges after the
last edge of the start the acknowledge stays low and the request is not
dropped. Without this wait, an acknowledge forced low rose again for a core
request that had already fallen but was still high in its synchronizer,
and answered the core side's next request early (``reset_both`` on the
jittered bench, 18 of 22,080 pulses over seeds 1 to 40, with both pointers
already zero). The forced request could be answered early in the same way
by an old core acknowledge.

The six edges follow from the clocks. The core side reads the constants by
its fourth edge after the start, and the core clock rises at least once in
every NoC cycle in both modes (0.833 or 0.750 against 1.25 ns, 10 against 10 ns), so
that edge falls within four NoC cycles. The NoC edge after it samples only
what the core side sent in answer to the constants, and that sample is read
at most three edges later, that is by the seventh NoC edge after the start.
The derivation needs the waiting side to have the slower clock, which holds
for the NoC side, the only side that sees both resets in this block.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - register
     - use, on each side of each FIFO (``wr_`` or ``rd_``)
   * - ``request``
     - the side has been reset and asks the other side to clear. Raised by
       a reset once the acknowledge of its last request reads low, and
       during a start. Dropped when the acknowledge reads high after two
       cycles of clearing, never within six edges of a start.
   * - ``owed``
     - a reset came while the acknowledge of the last request still read
       high. The request is raised when that acknowledge reads low.
       Cleared during a start.
   * - ``ack``
     - the side holds and clears for the other side's request. Follows the
       synchronized request one edge later. At the first edge of a start it
       still follows it, and from the next edge it is low for the rest of
       the start and six edges after it.
   * - ``cleared``
     - edges of clearing in a row, up to two. Zero during any reset.
   * - ``quiet``
     - six flops loaded with ones at each edge of a start, which shift out
       over the next six edges. On a side that never starts they are empty
       six edges after power-up.
   * - ``hold`` (logic)
     - any reset, ``owed``, ``request``, ``ack``, or the synchronized
       request or acknowledge of the other side. The side's pointers and
       ports stop while it is high.
   * - ``clear`` (logic)
     - the synchronized request of the other side, or ``request`` with the
       synchronized acknowledge. The pointers are cleared at each edge with
       ``clear``.

A side may leave its hold only once the other side has cleared for the
side's latest request. The other side has cleared for it when its clear is
active at one of its edges at which its synchronized copy of the request,
as its registers read it, was sampled after the request rose. With
synchronizers of two edges that is the third edge after the rise at the
earliest, and a request that falls again before the other side samples it
is never cleared for. Every bench of the RTL checks this rule at each fall
of a hold, together with the rule that no hold falls while the side's own
request is high (``tb/cbuf_fifo_reset_check.sv``). The check finds the
request among the synchronizer's bits and follows each change of a bit
through it, so it holds for any coding of the handshake and for both
synchronizer models.

A formal check proves the same rule on the RTL of both FIFOs (``make
formal``, with its files in ``formal/``). The solver drives both resets
freely, and every change of a synchronized bit arrives after two or three
edges as it chooses, as does the release of each reset synchronizer. The
check assumes the power-up rule of the interface at the start of each
trace, and throughout that the core clock rises at least once between two
rises of the NoC clock and never at the same instant, as in both modes. It
also proves that neither side of either FIFO holds once both resets have
been released for 32 NoC cycles. The FIFO that followed the constants at
once fails the rule. Both assumptions are needed. Without the clock
relation the check fails on this RTL too, once the core clock stops while
the NoC side counts its six edges, and without the power-up rule it fails
within three steps from a start state that no reset has set.

The reference model has no handshake. It applies each reset to the state it
keeps, and the benches wait for ``noc_fill_ready`` after a reset, so the
six edges change no case file.

The fill FIFO's NoC side counts the beats of each packet from its header,
and this count is reset by ``noc_rst_n`` alone, so after a core reset it
discards the rest of a packet that the reset cut. The drain FIFO's NoC side
counts the beats of each response from its header in the same way. When a
core reset empties the FIFO, it keeps the beat in its output register
until it is taken, then sends a zero beat for each payload beat still owed,
and takes no word from the FIFO until the response is complete. The NoC
receiver then stays in step with the responses that follow.

The output of ``u_core_reset_noc`` falls asynchronously. If the NoC-side
registers read it directly, through paths of different delay, a core reset
falling just before a ``noc_clk`` edge could reach some of them at that
edge and the rest one edge later, and the fill side could then keep the
beat of that edge and yet miss the start of the discard, which misframes
the fill stream. So one register (``core_reset_noc_seen_n``) samples the
level for both FIFOs, and every NoC-side register reads that. The NoC
sides then hold from the second edge of a core reset, and the fill port
can take a beat at the first two edges, which are both after the reset.
A header among them is kept with its payload: at the edge where the hold
starts, entry 0 takes a copy of a header stored at the edge before, the
beat of this edge goes into the next entry, and the write pointer is
cleared to the number of words kept. A payload beat of a packet that the
reset cut is discarded with the rest of that packet.

A core reset that reaches the NoC side while it still holds for an earlier
one starts this again. The port is closed by then, so no beat is kept, and
the words kept after the earlier reset are lost with the rest of the FIFO,
as the interface requires of beats that wait at a core reset. The rest of
their packet is discarded. One register (``peer_running``) holds the level
that the NoC side saw at the last edge, so that a new reset is told apart
from one that lasts.

That needs ``core_reset_noc_seen_n`` to read the release of the first reset
at one edge before the second falls. ``u_core_reset_noc`` releases at the
second or third NoC edge after ``core_rst_n`` rises, and
``core_reset_noc_seen_n`` samples it one edge later, that is at most four
NoC cycles after the release. A second reset that falls before that edge
leaves the NoC side with a single reset, and the words kept after the first
are executed after the second. No register on ``noc_clk`` can see a high
time that falls between two of its edges, so the interface asks instead
that a core reset stay released for five NoC cycles, one more than the
four, before the next. By then the core side has seen the release as well,
within three of its own cycles. Its fill FIFO request may still be high
from the first reset, and then no new request is raised, but the NoC side
starts its hold again by itself and the request only lengthens it.
``reset_spacing`` drives second resets from 6.25 to 18 ns after the release
of the first, beyond the hold, on plain and jittered synchronizers and with
reset releases of two or three edges at random.

Two NoC resets need no spacing. The NoC side takes ``noc_rst_n`` through its
own synchronizer alone, so it sees each one, and the fill port stays closed
from the first until both FIFOs have cleared after the second. The core
side sees a NoC reset only through the handshake. A NoC reset that comes
after the NoC side has dropped its request for an earlier reset, while the
core side's acknowledge of it is still high, raises the new request only once that
acknowledge has fallen, and the core side can leave its hold meanwhile. If
a core reset kept words in the fill FIFO just before, they then reach the
command unit and take effect, although the NoC reset should have emptied
the FIFO. Releases 2.2, 3.0 and 4.1, which the main sources build, keep
this fault (``reset_noc_late``), and ECO 2 mends it in releases 2.3, 3.1
and 4.2 (ECO 2, below).

Weight path
-----------

Cycles count from the index read (cycle 0):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - index row read from the even or odd bank of the run's half
   * - 1
     - bank select, lane word, base and delta table reads
   * - 2
     - requantize-and-add with saturation, registered
   * - 3
     - threshold compare, activation zero flags, window drop and lane mask,
       into the mask-and-issue register
   * - 4
     - issue buffer, or its bypass when empty, into the operand output
       register
   * - 5
     - ``pe_op_valid`` with the window

So the index-read-to-operand latency is five cycles, one under the limit of
six. Cycle 1 is the tightest: the bank's clock-to-output, a 4:1 bank select
and the table macro's address setup share one period.

Activation path
---------------

The decompressor is launched ``DECOMP_LATENCY`` cycles (6) before its
window reaches the mask stage, that is three cycles before the index read.
Its stages are the prefix read, the window size from the prefix word and
the dictionary, the offset recurrence, the line read, the align of the two
gathered lines to the window's first nibble, and the field select and
pattern expansion into the activation register. The line read has a stage
of its own so that the line stores' select comes from a register: the
offset stage decides the read (``offset_valid & advance``) and registers it
with the line address, and the next stage drives ``line_ce`` and
``line_addr`` from those registers. Decided in the offset stage itself, the
select kept 41 ps at SS after the tree (run 10), and a clock gate enable
needs about 87 ps more than a macro's ``ce_in``.

The offset recurrence is the one loop that must close in a cycle. It adds
the 5-bit nibble offset and the window size (0 to 32, precomputed one stage
earlier). Bit 5 of the sum is the line advance and bits 4:0 the next
offset. A window of 32 nibbles starting at nibble 31 ends in the next line,
so a window touches at most two lines, and the gather holds the current
and the next line (256 bits). On an advance the line after next is read, so
the line store takes at most one read a window. Lines 0 and 1 of the input
buffer stay in a restart register, loaded when a run starts, so a new pass
reads no line and costs no cycle.

The compressor takes a writeback into its input register (cycle 0),
classifies the sixteen values and sizes the window (1), packs the fields
and runs its own offset recurrence (2), aligns and merges them into a
two-line staging register (3) and writes every changed half-line through
to the line store (4). A payload can touch three half-lines, the third
always partial. That one is written in cycle 5, unless the next window
writes the same half-line in that cycle, in which case the next window's
write carries both. Each macro then takes at most one write a cycle at one
writeback a cycle. The writeback-to-line-store latency is five cycles, at
the limit.

Prefix cut
----------

From release 4.1 the 1.333 GHz grade reads and writes each prefix row once
for its two windows, which halves both prefix memories' selects in a
stream. The grade's design file selects the cut through the package
``cbuf_grade`` (``PREFIX_PAIR``, in ``rtl/grade``). The 1.2 GHz levels name
the package without it, and their RTL elaborates to the netlists of
releases 2.2 and 3.0. The row format, the ports and the latencies do not
change, and no stage is added.

The decompressor reads the row at the launch of an even window and selects
no prefix memory at the launch of an odd one. In the size stage of the even
window, bits 63:32 of the row go into the held word (32 bits, behind a clock
gate of its own), and the size stage of the odd window takes the held word
in place of the memory's data. The size stage thus selects one of three
words instead of four, and the offset recurrence is untouched. Every pass
starts at window 0 and launches its windows in order, and markers do not
launch, so window ``2r+1`` is always launched right after window ``2r`` of
the same pass. The held word therefore never passes from one pass or run to
the next, and no launch starts on an odd window. A pass that ends on an even
window (``W`` odd) reads the row of its last window and leaves the upper
word unused, and the next pass reads row 0 again. The held word has no
reset. A core reset ends the run, so the next launch is window 0 of a new
run, and a NoC reset never reaches the core registers.

The compressor writes row ``k/2`` when stored window ``k`` is odd, with the
even word that it already keeps in bits 31:0. When an output closes with an
odd number of stored windows, the held even word is flushed to the last row
with bits 63:32 zero, three cycles after the last writeback is accepted.
The last window has been counted by then, and the write lands two cycles
before ``closed`` rises. The count is of stored windows, not of the
output's windows, so the windows kept before an overflow count. An output
opened for 258 windows that stores 257 (window 0 without payload, window
257 dropped by the overflow) flushes row 128 with window 256's word.

Nothing in the block can see a row while its write is held:

* A command on the open output's buffer (READ_PREFIX, READ_LINES, a write
  or a run) is rejected while the output is open, and the output closes
  only after the flush, so a read accepted after it returns the row.
* A drain response is made only from reads accepted that way.
* A NoC reset keeps outputs, so the flush happens as usual.
* A core reset ends the output, and a held word is lost with it. The row
  of a stored even window whose odd partner was not stored keeps its
  earlier contents, where the 1.2 GHz levels had written the even word
  with zeros above it. The memories keep their contents across a core
  reset but nothing refers to them, and a host loads the buffers again,
  and a READ_PREFIX after the reset shows the row (interface, Resets).

The reference model takes the cut as an option. Every case is generated
with both grades' prefix writes, and the generator's check fails a case
whose expectation differs between them. Only a core reset that cuts a held
word tells the grades apart, so that case has a file for each grade and
runs only on its own grade's RTL. The own cases of the cut run on both
grades, plain and with the jittered synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - reaches
   * - ``prefix_runs``
     - passes of odd and even ``W`` from 1 to 34 and up to 40 passes,
       back-to-back runs on alternating buffers, credit stalls that keep an
       odd window waiting with its word held, and runs that start as soon
       as their buffer's output closes
   * - ``prefix_flush``
     - odd and even outputs read as soon as they close, reads of the open
       buffer rejected while a word is held, a NoC reset while a word is
       held, and overflows of the line store that store 257 of 258, 511 of
       512, 301 of 320 and 383 of 385 windows, and 300 of 301 with no flush
   * - ``prefix_reset_1200``, ``prefix_reset_1333``
     - core resets while window 4 or window 256 is held, and one with no
       word held, each followed by reads and a run of the rows

Each grade's own benches must also fail on copies of the compressor or the
decompressor with one fault in the prefix path. In the 1.333 GHz grade the
compressor copies never flush, flush with the last accepted word above,
skip the flush after an overflow, or write the lone row at once, and the
decompressor copies take the held word from bits 31:0 or count the window
parity over the whole run. In the 1.2 GHz levels the compressor copies
write an even row only with its odd partner, write the lone row with the
previous even word above, or hold the word as the cut does. No port can
see a flush that lands as ``closed`` rises, because the first read of a
flushed row comes about ten cycles after its write. A bench check bound
into the compressor therefore fails a run in which a prefix write is set
up once ``closed`` is high, and it is seen to fail on a copy that flushes
two cycles late. The sign-off command's mutants and coverage run on the RTL
of each grade.

Launch rule and credit loop
---------------------------

A window or marker is launched only when ``O + F + 1 <= ISSUE_DEPTH + K``,
where O is the issue buffer occupancy, F the windows and markers launched
but not yet out of the mask-and-issue register (sent, buffered or dropped),
and K the credits held. Every window in flight ends either in the issue
buffer or on the port with a credit, so the buffer cannot overflow when
the PE array stops returning credits.

At one window a cycle, F holds the seven windows launched in the seven
cycles before the decision, since a window leaves the mask-and-issue
register seven cycles after its launch. The PE array returns the credit of a window taken
in cycle ``s`` in cycle ``s + 1 + e``, where ``e`` is its extra delay. The
credit is counted again ``3 + e`` cycles after the window left the output
register, so K settles at ``5 - e`` of the eight credits. The rule then
reads ``0 + 7 + 1 <= ISSUE_DEPTH + 5 - e``, and full rate needs
``ISSUE_DEPTH >= 3 + e``. The credits alone allow ``e`` up to 4, eight
credits for a loop of ``4 + e`` cycles, and the interface promises full
rate up to that delay. So the smallest depth that keeps it is 7, within
the design's depth of 8. The issue buffer fills only when credits stop.

A pipeline stage between the decompressor's launch and the mask-and-issue
register adds one cycle to F at full rate. At ``ISSUE_DEPTH`` 8 and
``e = 4`` the rule reads ``F + 1 <= 8 + 5 - 4``, so full rate holds only
while F stays at 8 or less. With F at 7, that budget allows one more such
stage, and each moves the depth bench's smallest full-rate depth up by
one. A stage in the weight path must also fit the latency limits: index
read to operand has one cycle to spare (5 of 6), and writeback to line
store none (5 of 5). A weight-path stage should therefore move the index
read nearer the launch instead of launching the decompressor earlier,
which would grow F for no timing gain. The 1.2 GHz grade added no stage (run 10). Release 2.1 adds the
decompressor's line read stage, which moves the launch one cycle ahead of
the index read and makes F 7, with the latencies unchanged.

The depth bench measures the rate with every credit returned at ``e = 4``,
at depth 7 and at depth 6, which must fall short. The sustained run of the
sign-off bench returns its credits at ``e = 4`` as well, so its throughput
figure is taken at the longest delay that the interface allows.

The decompressor takes its prefix read enable straight from the launch, so
the launch decision is registered. To keep the rule exact a cycle ahead, the
stream controller adds the window dropped in the current cycle and the
credit returned in the previous one, for which it keeps its own register of
``pe_op_credit``.

I/O budgets
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - uncertainty
     - left inside the block
   * - PE ports, ``core_clk``
     - 330 ps
     - 28 ps
     - 475 ps; 392 ps at 0.750 ns
   * - NoC ports, ``noc_clk``
     - 600 ps
     - 38 ps
     - 612 ps

Every PE and NoC port is registered at the boundary, so each budget holds
only a wire and a flop, except at the four inputs that drive logic before a
register (interface, Ports): ``noc_drain_ready``, ``pe_wb_valid``,
``noc_fill_valid`` and bits 31:20 of ``noc_fill_data``. ``noc_drain_ready``
enables the drain output register in the same cycle to keep one beat a
cycle, and its 612 ps hold a select, the clock gate enable or the
register's data mux.

RTL freeze
----------

The RTL is frozen at commit c9fde64, after the first whole sign-off run
(run 03) called for no RTL change: the bench, gate-level simulation,
equivalence, coverage (90% of lines and branches) and mutation checks all
pass on it. From here on an RTL change needs a reason from a report, a
review or a failing test, recorded in ``runs/``. Four changes were made for
the second review of the plan and for misses of the jittered bench
(commits fdd5af8, 432afde, 34c6445 and 9cf0dcc), and run 05 gives their
reasons. A fifth, commit eca8337, makes the NoC side of each FIFO wait six
edges after a reset of both domains before its acknowledge follows the core
side again, because ``reset_both`` showed that acknowledge answering the
core side's next request early (see Resets). The sixth, ECO 1's fix of the
fill FIFO's kept-word count, came in as a patch for release 1.1 and is part
of the RTL since release 2.0. The 1.2 GHz grade called for no RTL change:
at 0.833 ns no endpoint failed after placement or after the clock tree, and
run 10 lists the closest path families. The seventh, commit 7d085ed for
release 2.1, gates each memory's clock with its select and gives the
decompressor's line read a stage of its own, because release 2.0 spent a
quarter of its memory clock power on unselected memories in the sustained
run (runs 13 and 14). The 1.333 GHz grade called for no RTL change either:
at 0.750 ns no endpoint failed after placement, after the clock tree or at
sign-off (run 21). The eighth change is the prefix cut of release 4.1,
for the grade's power goal of 95.0 mW (run 23). It is selected by the
grade's design file, so the 1.2 GHz levels' RTL is unchanged.

Size
----

``ISSUE_DEPTH`` is the sizing parameter. The plan allows 2 to 8, and the credit loop (above) needed at least 6 for full rate (7 since the line
read stage of release 2.1), so the cell count chose between 6 and 8. The first synthesis gave 23,443 cells at depth 4
and 25,116 at depth 8, against an estimate of about 50,000, so the depth
is set to 8, the value nearest to the estimate. The logic is complete, so the gap is the estimate's and no
logic is added to close it. Of the cells, 7,999 are flops. With the
16-entry drain FIFO, synthesis gives 27,356 cells (run 05).

The planned size is therefore 27,500 cells, the synthesis of run 05 at
``ISSUE_DEPTH`` 8, and the 50,000 of the first estimate no longer applies.
Sign-off lets synthesis reach 1.5 times the planned size.

Floorplan
---------

The outline was set at RTL freeze from the synthesized cell area at 52%
utilization (standard cells, taps and macros over the core) and a height
of 1.5 times the width. It is the outline of run 05, and later RTL changes
keep it, so the utilization follows the logic:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 131.06 x 196.56 um (25,761 um2)
   * - die
     - 139.70 x 205.20 um (28,666 um2), with a 4.32 um margin for the M8
       and M9 ring
   * - keep-out
     - 41.04 um square at the die's northeast corner, a fifth of the die
       height, ring margin included
   * - standard cells after synthesis, macros, taps (run 06)
     - 4,625.0 um2, 8,673.7 um2, 4,734 cells
   * - utilization at the floorplan and after routing (run 06)
     - 52.2% and 57.0%

The macros stand in columns that follow the data flow from the PE array on
the west edge to the activation buffers in the east. Their pins lie on one
vertical edge, on M4, and every pin edge faces a channel. Macros keep
orientation N or FN, since the layers have fixed directions.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - column
     - x (um)
     - contents
   * - west strip
     - 4.3 to 17.3
     - skip unit, issue buffer, operand output and writeback input
       registers, beside the PE pins
   * - base column
     - 17.3 to 25.6
     - four base tables, FN (pins east), one per lane slice of 49.1 um,
       lane 0 southmost
   * - lane channel
     - 25.6 to 49.3
     - table address select and requantize-and-add of each lane; each
       delta table stands at the channel's east side (40.8 to 46.3), N
       (pins west), level with its base table and 15.1 um from the base
       pins
   * - index column
     - 49.3 to 66.0
     - four index banks, N (pins west, into the lane channel)
   * - buffer A
     - 69.1 to 85.8
     - prefix, line_lo and line_hi stacked from y = 32.4, FN (pins east)
   * - activation channel
     - 85.8 to 118.6
     - decompressor and compressor, between both buffers' pins
   * - buffer B
     - 118.6 to 135.4
     - prefix, line_lo and line_hi stacked, N (pins west), ending at
       y = 160.8 below the keep-out, which starts at y = 164.2
   * - south band
     - y below 32.4
     - FIFOs, command unit and reset synchronizers, beside the NoC pins

The PE pins stand on the west edge in lane order, lane 0 southmost, with
lane ``i``'s operand and writeback bits together in its slice; the four
handshake pins take a 2 um gap in the middle. Every other pin is on the
south edge. The keep-out carries a placement blockage and routing
blockages on M1 to M4 out to the die's edge, so signals cross it on M5 to
M7 only, and the SoC can place its own cells there and wire them below
M5. Signals route on M1 to M7, and M8 and M9 carry power.

Power grid
----------

The grid has M1 and M2 rails under every row and M9 straps that carry the
block's supply pins. Via stacks join the M9 straps to the rails where they
cross. Every strip and channel between macros gets its own group of four
0.72 um straps (VDD, VSS, VDD, VSS) lying inside it, found by query.
Further groups keep every point of a row within 8 um of a group that
crosses it, since the 18 nm rails carry the current only that far, and
each net's straps at most 25 um apart. The activation channel, 28 um wide,
thus has three groups; with one in its middle it dropped 2.3% at its
edges. The straps are this narrow because a stack's
pads on M3 to M8 take nearly the width of the strap above it, and M7 may be
no wider than 0.64 um. M8 forms a ring in the core margin, which joins the
straps of the regions that the macro columns separate, and a mesh of 0.96 um
straps at a 3.0 um pitch over each macro, which M5 straps tie to the macro's
M4 supply pins. The stacks from M5 to M8 have five rows of cuts, which keeps
their M6 pads under the same 0.64 um limit. M8 is not run over the rows
because straps there made the via stacks to the other net's rails
unbuildable. No strap or via stands in the keep-out below M5. The macros are
counted at 2.0 mW for each 256x64, 1.2 mW for each 256x32 and 0.5 mW for
each 64x21. Static drop must stay within 2% of each rail.

Power and drop are taken over the workload's sustained run, 287.0 to
412.0 ns, in which both PE ports run at full rate for 150 core cycles, at
TT. Each memory's power is the kit model's (internal power on each clock
edge and on each read or write, and leakage) plus the figure above, which
sign-off adds to every instance whatever its activity. The kit's memory
views are typical only, so every power and drop figure is an estimate.

DFT and clock gating
--------------------

Every flop but the six of the reset synchronizers is a scan flop. Sixteen
chains each stay within one clock domain: chains 0 and 1 on ``noc_clk``
(627 and 628 flops) and chains 2 to 15 on ``core_clk`` (563 or 564 since
the line read stage, run 14; 558 or 559 before).
They are stitched by location after the first global placement, so that
placement sees their wires, and ordered again once the clock tree is
built. A walk down each tree from its port, nearest branch first, takes
the scan flops of each leaf net together, and the domain's list is cut
into its chains at equal lengths. Neighbours in a chain then share their
clock path down to the leaf net, or down to a nearby branch where the leaf
changes, and the timer's removal of common-path pessimism takes back the
derates on it. The shift paths thus need few hold buffers (212 in run 06,
against 6,549 with chains by location in run 05). No chain ends on a
synchronizer's first stage. The spare flops (``spare_*``, next section)
are in no chain: they are tied and clocked, and a later fix that uses one
says whether it joins a chain, so the scan coverage test excepts them.
``scan_en`` has a buffer tree. Clock gates
(``cbuf_clock_gate``, the kit's ICG with its test enable on ``scan_en``)
cover each lane's pipeline, the decompressor and compressor stages, each
issue-buffer entry and each FIFO entry, and each memory's clock. The
memories have no test port and memory test is outside this block. In
``shift`` every memory's gate is open, so each memory sees every shift
clock edge with the ``ce``, ``we`` and address that the shifted state
happens to give. A memory may then be written, so memory contents are not
valid after scan.

The memory gates are ICGx3 cells placed 3 um out from each memory's clock
pin. The tree marks them as leaves and balances each with the memory
behind it, so the memories are clocked within about 15 ps of the registers'
mean, mostly ahead of it, as in release 2.0, where a plain buffer fed each
memory. Balanced as an ordinary sink, a gate would clock its memory one
gate delay (about 70 ps at SS) after the registers, which the delta-table
reads and the 50 ps of hold at the memory inputs could not afford.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both resets are held
high. On the 1.333 GHz grade from release 4.1, ``scan_en`` carries the shift
port budget against each clock instead of a fixed value, so its switch into
and out of shift is timed at every scan flop and clock gate. The ASAP7 scan
flop has only the inverted output ``QN``, so each ``scan_out`` bit follows
its ``scan_in`` bit after exactly the chain's length in cycles, inverted
when that length is odd. The shift testbench
(``tb/cbuf_scan_shift_tb.sv``) checks this for all 16 chains of the stitched
netlist against the lengths in the chain table of the last stitching
step.

Spare cells
-----------

From release 2.2 the base layers carry clusters of spare cells, so that a
later logic fix can be made in metal alone, with the base frozen. Each
cluster holds what one small fix needs, and the fixes that the block's open
weaknesses foresee set the mix: a reset term on a handshake register, a
further register in a wait chain, a changed polarity, a select or a load
enable, and a delay for hold. A fix at 25 um cannot upsize a cell or add a
buffer, so every cell is a size the layout may use, and no ``xp`` size is
among them. Delays are the worst arc at SS, from a 30 ps input slew, into
25 um of M2 and M3 (4.23 fF) and one INVx2 input (1.15 fF), from the
kit's Liberty (``make spare-cells``):

.. list-table::
   :header-rows: 1
   :widths: 14 8 56 22

   * - cell (LVT)
     - count
     - use in a fix
     - delay at SS into 25 um
   * - SDFHx1
     - 2
     - a further register in a wait chain; with the AO22, a register with
       a load enable
     - 89.8 ps (CLK to QN)
   * - INVx2
     - 2
     - a changed polarity; with a NOR, a reset term; a pair for hold
     - 25.2 ps
   * - NAND2x1
     - 2
     - a qualifier or a set term
     - 43.9 ps
   * - NOR2x1
     - 2
     - a reset term on a handshake register
     - 38.9 ps
   * - AND2x2
     - 1
     - a reset term or a qualifier in true polarity
     - 39.7 ps
   * - OR2x2
     - 1
     - a set term or a merged request
     - 41.9 ps
   * - AO22x1
     - 1
     - a select, or a load enable as a recirculating mux on a flop's D
     - 55.6 ps
   * - XOR2x1
     - 1
     - a polarity under control, a compare or parity bit
     - 48.5 ps
   * - TIELOx1, TIEHIx1
     - 1 each
     - tie every spare input: NAND, AND and AO22 inputs high, the others
       and the flops' D, SI and SE low
     - \-

There is no spare clock gate. A gate hung on a leaf net in a metal-only fix
would clock its registers one gate delay late, about 70 ps at SS, which
neither the tree nor hold could then repair. An enable is the AO22 as a
recirculating mux.

A cluster takes 6.53 um of one row (1.76 um2): the two flops at its west
end, then the ties and the gates, every cell fixed, with dont_touch, its
inputs on the cluster's tie nets (``spare_NN_lo``, ``spare_NN_hi``) and its
outputs open. Names are ``spare_NN_CELL_I``, and a flop's name ends in its
clock. The clusters are placed by the flow after the first placement's
timing repair, as a cover of these demands, found by query:

* every register has a cluster within 25 um, Manhattan (planned at 22 um
  to allow for later moves);
* every endpoint under 100 ps of setup at SS has one within about 10 um
  (planned at 9 um, for the endpoints under 120 ps at placement, since the
  tree costs some families a few tens of ps);
* one cluster stands beside the reset synchronizers and the FIFOs'
  control registers;
* no spare stands on a macro, within 2 um of one (the tap halo), or in the
  keep-out.

Each spare flop is clocked from a leaf of its own domain's tree, on an
ungated branch. The flops are added on their clock's root net just ahead of
the tree, so that the tree builder balances them with the registers, and
get dont_touch once the tree is built. Each cluster in the south band, or
within 25 um of a ``noc_clk`` register, has one flop on each clock; the
others have two on ``core_clk``. Every stage checks the spares before it
writes its database and stops if one was removed, resized or connected.

Release 2.2 has 51 clusters: 714 cells, 90.0 um2, 76 flops on ``core_clk``
and 26 on ``noc_clk``. A cluster leaks 16.8 nW at TT and 162 nW at SS
(state averages of the Liberty), so all of them leak 0.86 uW at TT and
8.3 uW at SS. The spare flops' clock pins draw 0.876 fJ a cycle at TT,
about 1.05 uW a flop on ``core_clk`` and 0.70 uW on ``noc_clk``, 98 uW in
all, before the share of the tree that drives them. Run 17 gives the
layout's figures.

A metal-only fix connects the chosen spares and routes again only the nets
whose pins changed. It moves no cell, so its sign-off configuration's
``[frozen]`` table keeps ``base_layers`` and ``clock_tree`` with no
exception. A used flop keeps its clock, and the fix says whether it joins a
chain: a flop that joins one changes that chain's length and the polarity
of its ``scan_out``, and the chain table and the scan shift bench change
with it. A flop left out of the chains is excepted from scan coverage, as
all spares are.

The own and sign-off checks treat the spares as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - spares
   * - cell count, SLVT share
     - counted as cells; all LVT, so they lower the SLVT share
   * - hold buffers (``make hold-buffers``)
     - not counted: only cells named ``hold*`` are
   * - floorplan check
     - each cluster's contents and places, the 25 um coverage of every
       register, each spare flop's clock and branch, every input tied and
       every output open; the scan coverage test excepts ``spare_*``
   * - four-state bench, latency and depth benches
     - run on the RTL, which has no spares
   * - scan shift bench
     - shifts the 16 chains of the chain table, which hold no spare
   * - equivalence (own and sign-off ``equiv``), sign-off ``rtl``
     - the spares' outputs are open, so they reach no compared output; no
       entry is needed
   * - sign-off ``lvs``, ``routing``, ``drc``
     - spares are cells like any other, with their tie nets routed
   * - sign-off ``electrical``, ``slack``, constraint checks
     - the flops' clock pins are timed on their trees; the data pins are
       tied, so they start no path

ECO 2
-----

Releases 2.3, 3.1 and 4.2 mend the NoC reset that falls during a core
reset's hold (Resets) on the routed layouts of releases 2.2, 3.0 and 4.1,
in metal alone, with spare cells of their base layers. The main sources
still build the three earlier releases. The RTL, constraints and test
changes of the fix are patches in ``eco/``, which make applies to a copy of
the project under ``build/eco2/src``: ``noc_late_hold.patch`` (RTL),
``noc_late_formal.patch`` (the proofs' wrappers), ``eco2_sdc.patch`` (the
new synchronizers' bounds) and ``eco2_tests.patch`` (``reset_noc_late``
among the reset cases, where the main sources list it as a miss).

The core side of each FIFO now also holds while its NoC side holds. The NoC
side's registered hold (``wr_clearing`` of the fill FIFO, and a new
register ``rd_clearing`` of the drain FIFO, whose output nothing read
before) enters a two-flop synchronizer on ``core_clk``, and its output is
one more term of the core side's ``hold``. The NoC side holds for as long
as its request is owed, so a NoC reset that falls while the NoC side still
holds for a core reset finds the core side held until the new request
arrives, and the words kept after the core reset are cleared with the rest
of the FIFO. One window remains. The NoC side's hold register is low for
one NoC cycle between the end of its hold and the new request of a NoC
reset that falls in that cycle, so the synchronized hold has a gap of one
or two core cycles, in which the core side can still read a kept word
(design review, row 64). The core side's hold now lasts
until one NoC edge and two or three core edges after the NoC side's has
ended, so its ports may open up to one NoC cycle and three core cycles
later than before. The four
handshake proofs of ``make formal``, the recovery within 32 NoC cycles
among them, pass on the patched RTL, and ``reset_noc_late`` passes there
with seeds 1 to 40 and on plain synchronizers at both core periods.

The layout change is one scripted stage on each routed database
(``eco/eco2.tcl``, ``make eco2``):

* Each FIFO side's hold is found by its function in the routed netlist,
  as the one net of either polarity that a logic gate drives and whose
  signature over random states equals that of the RTL's ``hold``
  (``eco/eco2_nets.py``). Every other copy of the level lies behind it.
* A spare AND2 (for a root of inverted polarity) or OR2 with an inverter
  (for one of true polarity) takes the root and the synchronizer's output,
  and takes over every load of the root. Its cluster is the one that
  leaves the largest worst slack at the root's loads, counting half a
  picosecond at SS for each micron of detour.
* The two synchronizer flops come from one cluster, the nearest that has
  two free ``core_clk`` flops, with an inverter before each, so that each
  flop holds the level of the resynthesized register. The drain FIFO's new
  register is the ``noc_clk`` spare flop nearest its NoC side's hold.
* Only the nets whose pins changed are routed again, the used clusters'
  tie nets among them. No cell is added, moved or resized, and the spare
  flops keep their clocks and stay out of the scan chains, so the chain
  table and the scan shift bench are unchanged. The stage records the
  spares in use in the database (``spare_used``) and in
  ``reports/spares_used.txt``, and every stage's spare count and the
  floorplan check hold those spares to their new nets and the others to
  their ties.
* The patched SDC files give the new first stages the bound of the other
  synchronizers, one core period with the hold check cut, and find them by
  the nets that the stage gives their inputs (``eco2_fill_hold_sync_d``,
  ``eco2_drain_hold_sync_d``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - fill FIFO
     - drain FIFO
     - NoC side hold register
   * - ``cbuf_1200``
     - AND2 of cluster 00, flops of cluster 20
     - AND2 of cluster 23, flops of cluster 38
     - flop of cluster 23
   * - ``cbuf_1200_compact``
     - AND2 of cluster 23, flops of cluster 51
     - AND2 of cluster 53, flops of cluster 26
     - flop of cluster 49
   * - ``cbuf_1333``
     - AND2 of cluster 00, flops of cluster 68
     - OR2 and inverter of cluster 77, flops of cluster 42
     - flop of cluster 63

Eleven spares are used on the 1.2 GHz levels and twelve on the grade. The
synchronizer flops stand up to about 80 um from their gate, since the
clusters near the FIFOs' control registers hold one flop of each clock.
That wire lies on the synchronizer's output, which has most of a cycle to
spare, and not between its two stages.

Compact derivative
------------------

Release 3.0 adds a second product for an engine cluster with less room:
the level ``cbuf_1200_compact``, with the RTL, limits, power goal and
sign-off bench of the 1.2 GHz grade, on a die of at most 25,800 um2, 10%
under the 28,666 um2 of release 2.2. Release 2.2 stays the block on the
outline of the Floorplan section. The derivative's targets and the
settings in which it differs stand in ``levels/cbuf_1200_compact.tcl``,
which the floorplan script, the grid, the placement and the floorplan
check read; release 2.2's targets stand in ``levels/cbuf_1200.tcl`` and its
settings in the stage scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - target
     - derivative
     - reason
   * - die area
     - at most 25,800 um2
     - the cluster's room, 10% under release 2.2
   * - grid
     - 0.27 um rows, 0.054 um sites, 4.32 um margins
     - as release 2.2; the margin holds the M8 and M9 ring
   * - aspect (core height over width)
     - 1.3 to 1.6
     - the height stays the longer side, so that the PE pins still meet
       the west edge over four lane slices
   * - utilization at the floorplan
     - 59% +- 2
     - set by the die cap; the 52% and 1.5:1 of the requirements belong
       to the block on its own outline
   * - keep-out
     - 41.04 um square at the northeast corner
     - it holds the SoC's process and thermal monitor, whose size does not
       change with the block; it is no longer a fifth of the height
   * - macro halos
     - 2 um, inside the core, or the macro flush with the core edge
     - a halo across the edge leaves a sliver of rows that no cell can use
   * - layers, supply pins, ring margin
     - as release 2.2
     - signals on M1 to M7, M8 and M9 for power, supply pins on M9
   * - pin edges and order
     - as release 2.2
     - PE pins on the west in lane order, lane 0 southmost, handshake pins
       in the middle, every other pin on the south; positions follow the
       new edges

The four-high macro stacks set the height. At release 2.2's slice pitch,
four 42 um macros with 2 um halos need about 184 um of core (682 rows), and
the widest die under the cap is then 2,318 sites (133.81 x 192.78 um,
25,796 um2), with the top stacks 1.74 um below the core edge and their
halos across it. At the 43.2 um pitch of the activation stacks (20 steps of
2.16 um) a four-high stack spans 171.6 um, and 175.6 um with its end halos,
so the same 682 rows hold it with 8.5 um to spare. The derivative keeps
those rows and the 2,318 sites, and the spare height goes to the south band:
the lane stacks stand at 12.96 um, the highest place on the 2.16 um grid
that keeps their top halos in the core, which leaves 6.6 um of rows under
them. The strips and channels keep release 2.2's shares of the free width,
so each is about 8% narrower.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.2
     - derivative
   * - core
     - 131.06 x 196.56 um (25,761 um2)
     - 125.17 x 184.14 um (23,049 um2)
   * - die
     - 139.70 x 205.20 um (28,666 um2)
     - 133.81 x 192.78 um (25,796 um2)
   * - aspect, core and die
     - 1.50, 1.47
     - 1.47, 1.44
   * - keep-out, share of the die height
     - 41.04 um, 20%
     - 41.04 um, 21.3%
   * - columns, x (um): west strip, base, lane channel, index, buffer A,
       activation channel, buffer B
     - 4.3, 17.3, 25.6, 49.3, 69.1, 85.8, 118.6 to 135.4
     - 4.3, 16.2, 24.6, 46.3, 65.8, 82.6, 112.8 to 129.5
   * - lane macros
     - one lane to a quarter of the core height
     - from y = 12.96 um at a 43.2 um pitch, lane 0 southmost
   * - buffer A (prefix, line_lo, line_hi)
     - 32.40 to 160.80 um, ending 2 um below the keep-out
     - 56.16 to 184.56 um, ending at the lane stacks' top
   * - buffer B
     - 32.40 to 160.80 um
     - 19.44 to 147.84 um, ending 2 um below the keep-out
   * - PE pin slice (each of 16)
     - 12.16 um
     - 11.38 um
   * - utilization at the floorplan
     - 52.2%
     - 58.4% (4,666 um2 of cells, 8,674 um2 of macros, 4,323 taps)

Buffer B stands under the keep-out and must end 2 um below it, which leaves
13.1 um of rows under it. With buffer A ending there as well, as in release
2.2, the band under both stacks would keep about 830 um2 of rows, less than
the FIFO storage alone (about 1,120 um2 of scan flops). Buffer A is clear of
the keep-out, so its stack moves north to end with the lane stacks, and the
band under it, 49.8 um tall beside the NoC pins, holds the FIFOs, the
command unit and the reset synchronizers.

The 43.2 um pitch also allows release 2.2's width with 651 rows (139.70 x
184.41 um, 25,762 um2), which keeps every channel's width. That outline was
placed, routed and signed off first (run 19). Buffer B then left 4.5 um of
rows under it, the NoC drain port's output registers stood farther from
their pins, and the routed block kept 14 ps less setup at SS and needed 253
more hold buffers (2,373 against 2,120, of 2,500 allowed). The narrower
channels showed no more routing demand at global route (16.7% in both, no
overflow), so the derivative takes the narrower, taller outline.

The grid keeps release 2.2's rules: a strap group in every strip, channel
and macro column, every row point within 8 um of a group, each net's straps
at most 25 um apart, and nothing in the keep-out below M5. The derivative's
ten groups stand one in the middle of the west strip, the base column, the
lane channel, the delta column, the index column, buffer A and buffer B, and
three across the 30 um activation channel, as in release 2.2. The rows
between buffer A's halo and the keep-out (84.6 to 92.7 um) form a piece of
their own, which the first of these three lies in. The grid script checks
the rules on every build.

The spare clusters keep release 2.2's rules. In the derivative the tree costs
some compressor, decompressor and FIFO endpoints up to about 70 ps (the fill
FIFO's ``wr_ready`` from 131 to 64 ps), and later stages move some cells a
few um, so the plan takes endpoints up to 170 ps of placement slack instead
of 120 ps, within 8 um instead of 9 um (``levels/cbuf_1200_compact.tcl``).

Speed grade 1333 (release 4.0)
------------------------------

Release 4.0 is the 1.333 GHz grade, the level ``cbuf_1333``: the core clock
at 0.750 ns, the CK of an LPDDR5X-10667 channel, one step above the 9600
channel of releases 2.0 to 2.2. It keeps the cell name ``cbuf``, release
2.2's RTL, die, keep-out, pin edges, order and positions and M9 strap
groups, so that it drops into release 2.2's place and power connection and
replaces release 2.2 in every cluster of an SoC whose channel runs at 10667.
Its targets stand in ``levels/cbuf_1333.tcl`` and its configuration in
``signoff/cbuf_1333.toml``.

.. list-table::
   :header-rows: 1
   :widths: 24 20 20 36

   * - target
     - ``cbuf_1200`` (2.2)
     - ``cbuf_1333`` (4.0)
     - reason
   * - ``core_clk`` in ``func``; crossing and reset bounds
     - 0.833 ns
     - 0.750 ns
     - the channel's CK; the bounds are one core period
   * - ``noc_clk``; both clocks in ``shift``
     - 1.25 ns; 10 ns
     - the same
     - the NoC and the tester do not change
   * - setup uncertainty; hold
     - 28 ps core, 38 ps NoC; 8 ps
     - the same
     - absolute, they do not scale
   * - PE port delays outside; left inside
     - 330 ps; 475 ps
     - 330 ps; 392 ps
     - 330 ps is the PE array's own time: 750 - 330 - 28 = 392 ps
   * - NoC port delays outside; left inside
     - 600 ps; 612 ps
     - the same
     - timed on ``noc_clk``
   * - index read to operand; writeback to line store
     - 6 and 5 cycles at most
     - the same
     - limits in cycles
   * - power in the sustained run, TT
     - 95.0 mW at most, 287.0 to 412.0 ns
     - 102.3 mW at most, 288.0 to 396.0 ns
     - the part above the macros' fixed 26.8 mW and the leakage (2.42 mW,
       run 13) scaled by 0.833/0.750: 29.22 + 65.78 x 1.1107
   * - die, keep-out, pins, M9 straps
     - 139.70 x 205.20 um, 41.04 um square, release 1.1's pins
     - the same
     - the grade drops into release 2.2's place; ``make views`` compares
       its abstract with ``views/2.2/cbuf.lef``
   * - spare plan at placement
     - endpoints under 120 ps, within 9 um
     - under 170 ps, within 8 um, and the reset synchronizers
     - set from the grade's own timing after the tree (below)

The sustained run of the workload, in which both PE ports run at full rate,
spans core cycles 380 to 530, 284.65 to 397.15 ns at 0.750 ns. The power
window, 288.0 to 396.0 ns, is 144 cycles inside it, and stays inside if a
stage ahead of the operand port delays the first operand by up to four
cycles. No stage may go after the credit return, since it would lengthen
the eight-credit loop and cost full rate.

The design file
~~~~~~~~~~~~~~~

Each level's make file names its design file: ``design.json`` for
``cbuf_1200`` and ``cbuf_1200_compact``, ``design_1333.json`` for the grade,
which differs only in ``core_clk``'s period and target. Make passes it on
as ``DESIGN_FILE``. Both SDC files read the periods from that file (with
``design.json`` when the variable is unset), so synthesis, every layout
stage and the reports time the level at its own period. Each stage's stamp
hashes the file, the benches take their core period from it, and each
level's sign-off configuration has mode tables of its own that pass the
file to the SDC. Releases 2.2 and 3.0 come out of main byte for byte
through this path (run 21).

Where 0.750 ns fails
~~~~~~~~~~~~~~~~~~~~

The plan forecast misses by taking release 2.2's slack less 83 ps: about
-15 ps on the delta table through the requantize-and-add, -18 ps on the
compressor's ``entry_constant`` to ``pack_quad_size`` and
``pack_value_size`` to ``merge_payload``, and -11 ps on the prefix memory to
``offset_octet``. Synthesized and placed at 0.750 ns, release 2.2's RTL
missed nowhere (run 21). Synthesis maps for the shorter period (28,136
cells against 27,730), and the placement's repair met the 16 endpoints that
missed once the nets were buffered (-48.4 ps at worst) by sizing and
buffering, with no Vt swap. After the tree these families keep +28.4,
+42.4, +44.3 and +41.5 ps at SS, and the whole block +29.7 ps at sign-off,
with 4.1% SLVT cells. The index bank to table address path, which has no
RTL remedy, keeps +215 ps between the two memories, and the PE port
families at least +42.8 ps of their 392 ps.

So the grade needed no fix beyond the flow's sizing, and no RTL change.
The latencies stay at 5 of 6 and 5 of 5 cycles, F stays at 7 and the
smallest full-rate issue depth at 7; the index path's spare cycle is
unused, the offset recurrence still closes in one cycle, and nothing
stands after the credit return. Had a family missed, the order was: the Vt
mix and sizing within the 32% SLVT cap and the memories moved beside their
consumers; then a second requantize-and-add stage with the index read one
cycle earlier, or a compressor restructured within its five cycles; and,
last, one more launch-to-mask stage, which takes F to 8 and the smallest
full-rate depth to 8. Any such RTL change would be selected by the grade's
design file, so that the 1.2 GHz levels keep their netlists.

Benches at both periods
~~~~~~~~~~~~~~~~~~~~~~~

The benches are keyed to the grade's RTL and the core period, not to
levels. Every bench runs at 0.750 ns and at 0.833 ns: the sign-off bench
(through each level's design file), the latency bench, the depth benches
and the credit grid, the jittered synchronizers on every case with three
seeds, the reset cases with seeds 1 to 40 (246 runs), and the shared-edge
bench below. Each period's runs go to ``build/bench/GRADE/PERIOD``, through
one level of that period, and the bench builds, which do not depend on the
period, to ``build/verif/GRADE``. From release 4.1 the grades differ in
their RTL (the prefix cut), so mutants and coverage run for each.

Both clocks start low at time 0 in every bench, and ``noc_clk`` toggles
every 0.625 ns. At 0.750 ns their rising edges meet at 1.875 ns and every
3.75 ns after, three NoC cycles to five core cycles. A synchronizer model
(the plain two-flop one and the jittered one alike) samples its input on
its clock's rising edge, and the other domain's registers write with
nonblocking assignments, which take effect only after every process of
that time step has run, whichever clock the simulator evaluates first. A
change launched on a shared edge therefore reaches the other side as a
change launched just after that edge: the plain model shows it on the
second receiving edge after the launch, the jittered one on the second or
the third. That matches the hardware, where a change launched by a clock
edge reaches the first stage only a clock-to-output later. The shared-edge
bench (``tb/cbuf_shared_edge_tb.sv``) checks this rule on every change in
both directions, in the two-state and the four-state simulator: at 0.750 ns
250 of 917 launches fall on shared edges, with no fault. It fails on a copy
of the plain synchronizer whose first stage samples half a ps after the
edge, on every shared-edge launch and on no other.

At 0.833 ns the benches' time step of 1 ps rounds the half period, 0.4165
ns, to 417 ps, so the core clock runs at 0.834 ns in simulation and its
rising edges meet the NoC clock's every 521.25 ns (3 of 875 launches in the
shared-edge bench). The sign-off bench's figures at 1.2 GHz count cycles and
are unchanged by it; its power window in ns lies 0.1% later in the run than
at an exact 0.833 ns. At 0.750 ns the half period, 375 ps, is exact.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 2.2's rules: every register within 25 um of a
cluster, and every endpoint under 100 ps of setup at SS within about 10 um.
The 100 ps rule is absolute, since a fix through a spare costs the same
detour at any period, so at 0.750 ns it takes in more endpoints. With
release 2.2's plan (endpoints under 120 ps at placement, within 9 um) the
first build left one 13.8 um from a cluster. The grade's cover is therefore
set from its own timing after the tree: every register endpoint under
100 ps there had under 163 ps at placement, so the plan takes endpoints up
to 170 ps, within 8 um. The release paths into the reset synchronizers kept
67 to 82 ps after the tree in that build but are not near at placement,
whose port budgets count from an ideal clock, so the plan names those
registers too (run 21).

Hand-off SDC
~~~~~~~~~~~~

Every hand-off SDC carries its periods as numbers: the view writer drops
the procedure that reads the design file and writes each period as the
number it gave, and stops if the view would still open, read or source a
file. The first line of each names its cell, release and generator. An own
check reads each hand-off SDC with the block's abstract, timing model and
the kit's cell libraries in an empty folder and a bare environment, as a
top's timer would: the read must pass, give the level's periods and time
every signal port. It fails on release 3.0's functional SDC as released,
which opens ``design.json``, and on a copy with another core period.
Release 3.0's SDC pair is reissued as release 3.0.1 (``views/3.0.1``), with
release 3.0's layout and other views unchanged, and release 2.2's built SDC
has the same fix.
