Broadcloth-CBUF interface
=========================

This note gives what the PE array, the NoC and a test can see of ``cbuf``:
its ports, the packets on the fill and drain ports, the data formats, the
command rules and what each reset does. It is written so that a testbench
can be built from it alone. The internal units are described in the
specification (``doc/spec.rst``).

Ports
-----

Every output is driven from a register. Every input goes into a register or
a FIFO entry before any logic uses it, with these exceptions:

* ``noc_drain_ready`` enables the drain output register directly.
* ``pe_wb_valid`` feeds the writeback acceptance, the next state of
  ``pe_wb_ready`` and of the writeback count, and the clock gate enable of
  the writeback input register.
* ``noc_fill_valid`` and ``noc_fill_data[31:20]`` feed the fill FIFO's
  acceptance, its framing count, its write pointer and the clock gate
  enables of its entries.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - bits
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 0.833 ns (1.2 GHz; 0.750 ns, 1.333 GHz, in release 4.0;
       0.937 ns in releases 1.0 and 1.1)
   * - ``noc_clk``
     - in
     - 1
     -
     - NoC clock, 1.25 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``noc_rst_n``
     - in
     - 1
     - async
     - NoC reset, active low
   * - ``pe_op_valid``
     - out
     - 1
     - core
     - an operand window is on ``pe_op_data`` in this cycle
   * - ``pe_op_data``
     - out
     - 272
     - core
     - sixteen lanes of 17 bits
   * - ``pe_op_credit``
     - in
     - 1
     - core
     - one credit returned in each cycle it is high
   * - ``pe_wb_valid``
     - in
     - 1
     - core
     - a writeback window is offered
   * - ``pe_wb_data``
     - in
     - 128
     - core
     - sixteen INT8 results
   * - ``pe_wb_ready``
     - out
     - 1
     - core
     - a writeback is accepted when valid and ready are both high
   * - ``noc_fill_valid``
     - in
     - 1
     - noc
     - a fill beat is offered
   * - ``noc_fill_data``
     - in
     - 128
     - noc
     - packet beat
   * - ``noc_fill_ready``
     - out
     - 1
     - noc
     - a fill beat is accepted when valid and ready are both high
   * - ``noc_drain_valid``
     - out
     - 1
     - noc
     - a drain beat is offered; held with its data until accepted
   * - ``noc_drain_data``
     - out
     - 128
     - noc
     - response beat
   * - ``noc_drain_ready``
     - in
     - 1
     - noc
     - the NoC takes the drain beat in this cycle
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan test; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs (chains 0 and 1 on ``noc_clk``)
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs

In the RTL the scan chains are not yet stitched: ``scan_in`` is unread and
``scan_out`` is tied low. Layout stitches the chains.

Operand port
------------

Lane ``i`` of ``pe_op_data`` occupies bits ``17i+16:17i`` and feeds PE lane
``i``:

.. list-table::
   :header-rows: 1

   * - bits of lane ``i``
     - field
   * - ``17i+7:17i``
     - weight, INT8
   * - ``17i+15:17i+8``
     - activation, INT8
   * - ``17i+16``
     - lane enable

A lane that is not enabled carries all 17 bits zero. A pass marker is a
window with all 272 bits zero. ``pe_op_data`` is zero in every cycle in
which ``pe_op_valid`` is low.

The block holds a credit counter that starts at 8 (the PE array's operand
queue depth) when ``core_rst_n`` is released. Sending a window, markers
included, takes a credit, and a window is sent only while a credit is held.
Each cycle with ``pe_op_credit`` high returns one credit. The PE array must
never return more credits than it has been sent windows; it shares
``core_rst_n``, so a core reset clears both sides.

A credit returned in cycle ``t`` allows a window on the port from cycle
``t + 3``. A credit for a window taken in cycle ``s`` may come back in any
cycle from ``s + 1``. The port sends one window a cycle as long as the PE
array returns each credit by cycle ``s + 5``, since each of the eight
credits then comes round in at most eight cycles. A later credit lowers
the rate to ``8 / (s_c - s + 3)`` windows a cycle, where ``s_c`` is the
credit's cycle.

Writeback port
--------------

``pe_wb_data`` holds sixteen INT8 results, value ``v`` in bits ``8v+7:8v``.
``pe_wb_ready`` is high exactly while an output buffer is open, the number
of writebacks that it was opened for has not yet been accepted, and
``core_rst_n`` is released. A writeback is accepted in a cycle in which
``pe_wb_valid`` and ``pe_wb_ready`` are both high. The block accepts one
writeback a cycle without a gap for as long as the output stays open.
``pe_wb_ready`` falls at the edge that accepts the last writeback of the
output, so a writeback offered in the next cycle waits at the port, however
long the output takes to close, until an output is opened again.

NoC ports
---------

Both NoC ports are valid/ready on ``noc_clk``. A beat moves in a cycle in
which valid and ready are both high. The block holds ``noc_drain_valid`` and
``noc_drain_data`` until the beat is taken. The drain port can send one beat
a cycle while ``noc_drain_ready`` stays high. The fill port takes a write
packet's payload at one beat a cycle while nothing holds the packet. The
NoC may change or drop ``noc_fill_valid`` at any time; only beats taken
count.

While ``noc_drain_ready`` stays low, the block takes in up to 17 response
beats that the NoC has not taken yet: the one offered on the port and 16 in
the drain FIFO. It never takes in more, because the command unit sends a
beat only when the FIFO has room for it. The packet behind a response can
take effect once the last beat of the response has been taken in. So a
response with at most 17 beats left never holds the packets behind it, and
a longer one holds them until the NoC takes beats.

Packets
-------

A packet is one header beat followed by exactly the number of payload beats
that its header states. The fill port has no start or end marker, so the
block follows the framing from the beat counts alone, and every packet,
rejected ones included, must carry the payload beats that its header
announces.

Header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``3:0``
     - opcode
   * - ``7:4``
     - target: a buffer (0 = A, 1 = B), or option bits
   * - ``19:8``
     - address: the first word written or read
   * - ``31:20``
     - payload beats that follow this header
   * - ``127:32``
     - operands, by opcode; bits not named below are ignored

Opcodes:

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 56

   * - code
     - name
     - payload beats
     - function
   * - 0x1
     - WRITE_INDEX
     - N, 1 to 512
     - Writes index rows. Beat ``j`` holds windows ``2(a+j)`` in bits 63:0
       and ``2(a+j)+1`` in bits 127:64. The address ``a`` counts window
       pairs, 0 to 511, and ``a + N`` must be at most 512.
   * - 0x2
     - WRITE_BASE
     - N, 1 to 256
     - Writes entry ``a+j`` of all four base tables from beat ``j``, lane
       ``L`` from bits ``32L+31:32L``. ``a + N`` at most 256.
   * - 0x3
     - WRITE_DELTA
     - N, 1 to 64
     - Writes entry ``a+j`` of all four delta tables from beat ``j``, lane
       ``L`` from bits ``16L+15:16L``. Bits 127:64 are ignored. ``a + N``
       at most 64.
   * - 0x4
     - WRITE_LINES
     - N, 1 to 256
     - Writes line ``a+j`` of the target buffer's line store from beat
       ``j``. ``a + N`` at most 256.
   * - 0x5
     - WRITE_PREFIX
     - N, 1 to 256
     - Writes row ``a+j`` of the target buffer's prefix table from bits 63:0
       of beat ``j``; bits 127:64 are ignored. ``a + N`` at most 256.
   * - 0x6
     - SET_LAYER
     - 0
     - Sets the step and the threshold (below).
   * - 0x7
     - SET_DICT
     - 0
     - Sets entries 0 to 2 of the target buffer's dictionary (below).
   * - 0x8
     - OPEN_OUTPUT
     - 0
     - Opens the target buffer for ``N`` writebacks, operand bits 41:32,
       1 to 512.
   * - 0x9
     - RUN
     - 0
     - Queues a run on the target buffer (below).
   * - 0xA
     - READ_LINES
     - 0
     - Returns ``C`` lines of the target buffer from line ``a``. ``C`` in
       operand bits 40:32, 1 to 256, ``a + C`` at most 256.
   * - 0xB
     - READ_PREFIX
     - 0
     - Returns ``C`` prefix rows of the target buffer from row ``a``, each in
       bits 63:0 of a beat with bits 127:64 zero. ``C`` as for READ_LINES.
   * - 0xC
     - READ_STATUS
     - 0
     - Returns the status word. With target bit 0 set, the error and
       overflow flags are cleared after the status is taken.

The address is ignored by opcodes that name no memory word (SET_LAYER,
SET_DICT, OPEN_OUTPUT, RUN and READ_STATUS), though a READ_STATUS response
repeats it. Codes 0x0, 0xD, 0xE and 0xF are unknown opcodes. The target selects a
buffer only for opcodes 0x4, 0x5, 0x7, 0x8, 0x9, 0xA and 0xB, where a target
above 1 is out of range; the other opcodes ignore it, apart from bit 0 of
READ_STATUS.

SET_LAYER operands:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``36:32``
     - step term 0: bit 4 enable, bit 3 negative, bits 2:0 shift code
   * - ``44:40``
     - step term 1, laid out as term 0
   * - ``54:48``
     - threshold, a 7-bit magnitude

SET_DICT operands: entry ``e`` (0 to 2) in bits ``32+16e+15:32+16e``, with
the kind in the low 3 bits and the constant in the high 8 bits; bits 7:3
of an entry are ignored. Kinds 5 to 7 are out of range.

RUN operands:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``41:32``
     - window count ``W``, 1 to 512
   * - ``58:48``
     - pass count ``P``, 1 to 1024
   * - ``73:64``
     - index base, 0 to 1023

``base + P * W`` must be at most 1024.

Responses
---------

Each read packet gets one response on the drain port: a header beat, then
its payload beats. The response header repeats the opcode, target and
address of the request in bits 19:0, gives the payload beat count in bits
31:20, and is zero above. Responses leave in the order of their requests.
Rejected packets get no response.

The READ_STATUS payload is one beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``0``
     - error flag, sticky: a packet was rejected
   * - ``1``
     - overflow flag, sticky: an output dropped windows
   * - ``2``
     - an output buffer is open
   * - ``3``
     - the open buffer, or the last one opened
   * - ``4``
     - a run is active
   * - ``5``
     - a run is queued
   * - ``25:16``
     - windows stored by the open or last output
   * - ``40:32``
     - line of the stored stream's end position
   * - ``52:48``
     - nibble of the stored stream's end position
   * - ``127:53`` and the rest
     - zero

Bits 2, 4 and 5 and the output figures change with traffic. A test reads
them only when the block is idle, that is with no run active or queued and
no output open. Only the error flag and bit 3 are certain while the block
is busy, and a clear of the flags while an output is open can race with
its overflow. After a core reset every status field is 0.

Weights
-------

An index word is 16 bits: the base index in bits 7:0, the delta index in
bits 13:8, bits 15:14 ignored. The index row of a window holds the four
index words, the word of decode lane ``L`` in bits ``16L+15:16L``. Decode
lane ``L`` gives the weights of PE lanes ``4L`` to ``4L+3``.

A base entry holds four INT8 values, value ``k`` in bits ``8k+7:8k``. A
delta entry holds four 4-bit two's-complement codes, code ``k`` in bits
``4k+3:4k``. Weight ``k`` of lane ``L``, for PE lane ``4L+k``, is computed
from ``b = base[k]`` and ``d = delta[k]`` as follows, in eighths of a unit:

* a step term with enable 0 gives 0; otherwise it gives ``d * 2^c``, negated
  when its negative bit is set, where ``c`` is the shift code (the shift is
  ``c - 3``, so the term's factor runs from 1/8 to 16);
* ``x`` is the sum of both terms;
* ``r = floor((x + 4) / 8)``, which rounds to nearest with halves upwards;
* the weight is ``b + r`` clamped to -128 to 127.

For example, with term 0 enabled, positive, code 2 (a factor of 1/2) and
term 1 disabled, ``d = -3`` gives ``x = -12`` and ``r = -1``, and ``d = 3``
gives ``x = 12`` and ``r = 2``.

A scaled delta of exactly one half rounds up in both signs, so +0.5 gives
1 and -0.5 gives 0. With both terms enabled, positive, code 1 (1/4 + 1/4)
and a base value of 10, ``d = 1`` gives ``x = 4`` and a weight of 11, and
``d = -1`` gives ``x = -4`` and a weight of 10, which a threshold of 10
still passes. Round half away from zero would give 9 there, and half to
even 10 and 10, so an offline encoder must round halves upwards as well.
The reference documents give no tie rule (Memsqueezer, section IV.C,
describes the requantizer only as a constant multiplier).

Activations
-----------

A window is sixteen INT8 activations, value ``v`` for PE lane ``v``. Its
prefix word is 32 bits, with the 2-bit pattern index of value ``v`` in bits
``2v+1:2v``. Prefix row ``r`` of a buffer holds window ``2r`` in bits 31:0 and
window ``2r+1`` in bits 63:32.

Each buffer has a dictionary. Entry 3 is fixed as raw 8 bits. Entries 0 to 2
each hold a kind and a constant:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - matches a value ``x`` when
     - field bits
     - decoded value from field ``f``
   * - 0
     - zero
     - ``x = 0``
     - 0
     - 0
   * - 1
     - constant
     - ``x`` equals the constant
     - 0
     - the constant
   * - 2
     - signed 4
     - ``-8 <= x <= 7``
     - 4
     - ``f`` sign-extended
   * - 3
     - unsigned 4
     - ``0 <= x <= 15``
     - 4
     - ``f`` zero-extended
   * - 4
     - high nibble
     - bits 3:0 of ``x`` are zero
     - 4
     - ``f`` in bits 7:4, zeros in bits 3:0
   * - raw (entry 3)
     - raw
     - always
     - 8
     - ``f``

The field of a 4-bit kind is bits 3:0 of ``x``, except for the high nibble,
whose field is bits 7:4. The compressor codes each value with the matching
entry of the smallest field, and the lowest index among equals. The fields
of a window are packed in value order, without gaps, into a payload of 0 to
32 nibbles. Field bit 0 lies at the lowest line bit, so an 8-bit field puts
bits 3:0 in its first nibble and bits 7:4 in the next.

A buffer's line store holds 256 lines of 128 bits, nibble ``n`` of a line
being bits ``4n+3:4n``. Payloads are packed back to back from line 0, nibble
0: window ``w`` starts at stream position ``S(w)``, the sum of the sizes of
windows 0 to ``w-1``, in line ``S(w) / 32`` at nibble ``S(w) mod 32``, and may
continue into the next line.

Dictionary reset values: entries 0, 1 and 2 of both buffers are kind zero.

Runs
----

A RUN names an input buffer, ``W``, ``P`` and an index base. For each pass
``p`` from 0 to ``P-1`` and each window ``w`` from 0 to ``W-1`` the block
pairs activation window ``w`` of the input buffer with the weights of index
row ``base + p * W + w``, and issues the window to the PE array unless it is
dropped. After the last window of each pass it issues a pass marker, which
is never dropped and takes a credit like a window.

Lane ``i`` of a window is enabled when its activation is not zero and the
magnitude of its weight is at least the threshold. A window in which no lane
is enabled is dropped. So a threshold of 0 gates only zero activations, and
a threshold of 1 also gates zero weights. A weight of -128 has a magnitude
of 128.

Windows and markers leave in order: runs in the order of their packets, and
within a run by pass and then by window.

A run may use only entries that have been written. Passes follow each other
without a gap. A run starts at most 16 core cycles after the previous run's
last marker has been sent, or after its packet takes effect, whichever is
later. In an idle block, a RUN's first window leaves at most 33 core cycles
after its header is taken on the fill port (23 with a pass count of 1),
``pe_wb_ready`` rises at most 9 core cycles after an OPEN_OUTPUT header is
taken, and a READ_STATUS response header is offered at most 12 ``noc_clk``
cycles after its header is taken (11 at 0.750 ns), on both grades with
synchronizers of two or three edges.

With credits returned at once and no window dropped, the operand port sends
one window or marker a cycle for the whole of a run.

Outputs
-------

OPEN_OUTPUT opens a buffer for ``N`` writebacks. Writeback ``k`` (from 0) of
the output becomes window ``k`` of the buffer: its sixteen values are coded
against the buffer's dictionary, its prefix word is written to prefix row
``k / 2``, and its payload is packed at the stream position after window
``k-1``.

A window fits when ``k`` is below 512 and its payload ends at stream
position 8192 or before (the end of line 255). Because ``N`` is at most
512, the prefix table itself never overflows: an OPEN_OUTPUT for 513 is
rejected, and 512 windows fill the table exactly. From the first writeback
that does not fit, that writeback and every later one of the same output
are accepted and dropped, and the overflow flag is set. The windows stored
before it are kept.

After the output closes, the buffer holds for each stored window its prefix
word and its payload. In the last line that holds payload, the nibbles past
the end read as zero; later lines keep their earlier contents. An output
that ends exactly on a line boundary leaves the next line untouched, and an
output whose windows have no payload writes no line. When the
number of stored windows is odd, bits 63:32 of the last prefix row read as
zero.

The output closes once it has accepted ``N`` writebacks and has written
them. It closes six core cycles after the edge that accepts the ``N``-th
writeback. A packet that names its buffer and reaches the head before then
is rejected. ``pe_wb_ready`` falls in the cycle after the ``N``-th is
accepted.

Command rules
-------------

Packets take effect one at a time, in the order they arrive. A packet that
must wait holds every packet behind it.

A run reads, from its packet's acceptance until its last marker has left
the mask stage, these resources: the index halves that its rows lie in
(rows 0 to 511 are half 0, rows 512 to 1023 half 1), all base and delta
tables, the step and threshold, and its input buffer (prefix table, line
store and dictionary). The active and the queued run are both counted. The
open output buffer is the one opened and not yet closed.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - packet
     - waits while
     - rejected when
   * - WRITE_INDEX
     - a run reads a half that the packet writes
     - a range is exceeded
   * - WRITE_BASE, WRITE_DELTA
     - a run is active or queued
     - a range is exceeded
   * - WRITE_LINES, WRITE_PREFIX
     - a run reads the target buffer
     - the target is above 1 or is the open output buffer, or a range is
       exceeded
   * - SET_LAYER
     - a run is active or queued
     - the beat count is not 0
   * - SET_DICT
     - a run reads the target buffer
     - the target is above 1 or is the open output buffer, a kind is out of
       range, or the beat count is not 0
   * - OPEN_OUTPUT
     - a run reads the target buffer, or the other buffer is open
     - the target is above 1 or is the open output buffer, ``N`` is out of
       range, or the beat count is not 0
   * - RUN
     - a run is active and another is queued
     - the target is above 1 or is the open output buffer, ``W``, ``P`` or
       the base is out of range, or the beat count is not 0
   * - READ_LINES, READ_PREFIX
     - a run reads the target buffer
     - the target is above 1 or is the open output buffer, a range is
       exceeded, or the beat count is not 0
   * - READ_STATUS
     - never
     - the beat count is not 0
   * - unknown opcode
     -
     - always

A rejected packet sets the sticky error flag and has no other effect, and
its payload beats are taken and discarded. The check for rejection is made
when the packet reaches the head, before any wait, so a packet that would
both wait and be rejected is rejected at once. Because rejection of a packet
that touches the open output takes effect at once, a packet never waits on
the open output, and the fill port cannot deadlock behind it.

Where requests meet on one resource, the outcome is fixed:

* Fill writes against a run: a write to an index half, table, layer
  register or buffer that an active or queued run reads waits until the run
  is done, so a run always sees the contents from before the write.
* The open output buffer: its writebacks are the only writers. Reads, writes
  and runs that name it are rejected.
* Writeback against drain: drain reads of the other buffer go on alongside
  writebacks; they never name the same buffer.
* Two outputs: OPEN_OUTPUT of the other buffer waits until the open one
  closes.
* Credits against windows: a credit returned in the cycle in which a window
  is sent is counted; neither is lost.

Resets
------

Both resets are asserted asynchronously and released on the clock of their
own domain. The port registers take a reset at the first edge of their own
clock after it is asserted, apart from ``noc_fill_ready`` after a core
reset, which falls at the second ``noc_clk`` edge (below). From then on, and until both sides of the NoC
FIFOs have cleared after either reset, ``noc_fill_ready`` is low, and
``noc_drain_valid`` carries only the end of a cut response (below). While
``core_rst_n`` is held, ``pe_op_valid`` and ``pe_wb_ready`` are low from the
first ``core_clk`` edge. The ports accept again at most 32 cycles of the
slower clock after the reset is released. At power-up both resets are
asserted together for at least four cycles of the slower clock.

No minimum low time applies beyond the reset synchronizers' own pulse
width. A reset reaches both domains through synchronizers that it clears
asynchronously, so even a pulse that ends between two ``noc_clk`` edges
lowers ``noc_fill_ready`` from the second ``noc_clk`` edge after its start
until both FIFOs have cleared. A beat offered after that is taken only once
the block can execute it. The bench uses pulses of 200 to 937 ps and of
one ``core_clk`` cycle.

A core reset must stay released for at least five ``noc_clk`` cycles
(6.25 ns) before it is asserted again. The NoC side sees the release up to
four ``noc_clk`` cycles after it, and only from then on can it tell a
further core reset from the first.

``core_rst_n`` alone:

* All core state returns to its reset value: no run, no open output, the
  step terms disabled, threshold 0, dictionaries at their reset values,
  flags clear, credits at 8.
* Both FIFOs are emptied. Beats waiting in the fill FIFO are lost, and so
  are responses that have not started on the drain port.
* A response that has started on the drain port is completed, so the NoC
  receiver stays in step. A response has started once its header is
  offered. The drain port goes on from the FIFO up to the second
  ``noc_clk`` edge after ``core_rst_n`` is asserted, so at most two beats
  after the reset are real: the one offered when the reset is asserted and
  one loaded at the first edge. A beat offered at the second edge stays
  offered, unchanged, until it is taken. The payload beats that the
  response's header announced and that were not yet offered follow as zero
  beats. Only then does the next response start.
* The memories keep their contents, but nothing in the block refers to
  them, so a host loads tables, buffers and registers again. On the
  1.333 GHz grade from release 4.1, the last prefix row of an output that
  the reset ends after an odd number of stored windows keeps its earlier
  contents, where the 1.2 GHz levels hold the last stored window's word
  with zeros above it (specification, Prefix cut).
* The NoC side was not reset. If a packet was being received, the rest of
  its beats are accepted and discarded, and the next header is taken as a
  packet again.
* Fill beats taken at the first and the second ``noc_clk`` edge after
  ``core_rst_n`` is asserted, where ``noc_fill_ready`` was still high, count
  as taken after the reset. A header taken there starts a packet that is
  executed, with its payload, once the core leaves reset. A payload beat
  of a packet whose header came before the reset is discarded with the rest
  of that packet. A reset that falls within a register's setup time of a
  ``noc_clk`` edge may count the next edge as the first.
* A further core reset treats such beats like any other. Those still
  waiting in the fill FIFO when it falls are lost, and the rest of their
  packet is accepted and discarded.

``noc_rst_n`` alone:

* Both FIFOs are emptied. The command unit drops a packet of which only
  part was received (payload beats already taken stay written) and abandons
  a drain response in progress, whose receiver shares ``noc_rst_n``. A read
  that waits whole at the head is dropped as well, and so is a write whose
  payload is still in the fill FIFO. A SET_LAYER, SET_DICT, OPEN_OUTPUT or
  RUN at the head takes effect.
* The next fill beat is taken as a header.
* Runs, outputs, tables, buffers, flags and registers are kept, and a run in
  progress completes on the operand port.
