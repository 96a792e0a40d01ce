Broadcloth-CBUF memory map
==========================

Each cluster's ``cbuf`` holds 18 single-port SRAM macros of the ASAP7
memory release. The 256x128 macro of earlier releases is not used. A host
reaches every memory through packets on the NoC fill port (opcodes below),
and reads the activation buffers back on the drain port. Packet fields are
given in ``doc/interface.rst``.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 16 17 9 30 28

   * - memory
     - macro
     - count
     - address
     - word
   * - index banks 0 to 3
     - fakeram_256x64
     - 4
     - row ``r`` (0 to 1023) in bank ``2 (r / 512) + (r mod 2)`` at
       ``(r mod 512) / 2``
     - four 16-bit index words, lane ``L`` in bits ``16L+15:16L``
   * - base table, lanes 0 to 3
     - fakeram7_256x32
     - 4
     - entry 0 to 255
     - four INT8 base values, value ``k`` in bits ``8k+7:8k``
   * - delta table, lanes 0 to 3
     - fakeram7_64x21
     - 4
     - entry 0 to 63
     - four 4-bit delta codes in bits 15:0, bits 20:16 zero
   * - prefix table, buffers A and B
     - fakeram_256x64
     - 2
     - row 0 to 255, windows ``2r`` and ``2r+1``
     - two 32-bit prefix words, window ``2r`` in bits 31:0
   * - line store low half, buffers A and B
     - fakeram_256x64
     - 2
     - line 0 to 255
     - line bits 63:0
   * - line store high half, buffers A and B
     - fakeram_256x64
     - 2
     - line 0 to 255
     - line bits 127:64

A buffer holds 512 windows and 256 lines of 128 bits, which is 512 windows
at an average payload of 64 bits.

Packets
-------

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 30 28

   * - opcode
     - name
     - target
     - address and count
     - memory
   * - 0x1
     - WRITE_INDEX
     -
     - window pair 0 to 511, one pair a beat
     - index banks, even and odd in one beat
   * - 0x2
     - WRITE_BASE
     -
     - entry 0 to 255, one entry of all lanes a beat
     - base tables
   * - 0x3
     - WRITE_DELTA
     -
     - entry 0 to 63, one entry of all lanes a beat
     - delta tables
   * - 0x4
     - WRITE_LINES
     - buffer
     - line 0 to 255, one line a beat
     - line store
   * - 0x5
     - WRITE_PREFIX
     - buffer
     - row 0 to 255, one row a beat
     - prefix table
   * - 0x6
     - SET_LAYER
     -
     -
     - step terms and threshold
   * - 0x7
     - SET_DICT
     - buffer
     -
     - the buffer's dictionary
   * - 0x8
     - OPEN_OUTPUT
     - buffer
     - writeback count 1 to 512
     - prefix table and line store, by writeback
   * - 0x9
     - RUN
     - buffer
     - windows, passes, index base
     - reads all of the above
   * - 0xA
     - READ_LINES
     - buffer
     - line 0 to 255, count 1 to 256
     - line store
   * - 0xB
     - READ_PREFIX
     - buffer
     - row 0 to 255, count 1 to 256
     - prefix table
   * - 0xC
     - READ_STATUS
     - clear option
     -
     - status word

Integration notes
-----------------

* Load the tables of the next layer while the current run streams: index
  rows go to the half that no active or queued run reads, and a write to a
  table in use waits until the run is done rather than failing.
* Open the output buffer before the run whose results it takes, and do not
  name it in any packet until it closes; such a packet is rejected.
* After a core reset the memories keep their contents, but the
  dictionaries, layer registers and run state are reset, so load them again.
* Read the status word to find where a stored output ends (line and nibble)
  and whether it overflowed.
