Run 08: ECO 1, two core resets in one hold of the fill FIFO
===========================================================

The review of the reset handshake after release 1.0 left one point that is
a defect against the interface: the fill FIFO's count of words kept after a
core reset was set only at the first edge of its NoC side's hold, so a
second core reset inside the same hold could still deliver, after the
second reset, the words kept after the first. The interface says that fill
beats waiting at a core reset are lost. Run 08 shows the defect at the
ports of release 1.0, fixes it by a functional ECO on the routed layout of
release 1.0, and signs the result off with its own configuration,
``signoff/cbuf_eco1.toml``.

Every figure below comes from commit 323e669, on a build folder that was
empty before ``make eco-picture eco-case THREADS=8`` rebuilt release 1.0 and
the ECO, unless another run is named. The sign-off figures are those of
``signoff run signoff/cbuf_eco1.toml -j 8 --record`` on that build, which
wrote the ``cbuf_eco1`` rows of ``signoff.csv``. The figures of release 1.0
on the same build come from its record in ``signoff.csv`` and from a run of
``signoff/cbuf.toml`` with ``--only slack,power`` on the rebuilt 1.0 layout.

The failing run
---------------

``reset_twice`` is a bench case of 212 pairs of core resets whose second
reset falls 2 to 15 ns after the first, in steps of 250 ps, while a header
is being taken at the fill port. The sign-off bench's ``reset_core``
gains every third of those gaps at its end. ``make eco-case`` applies the
case alone to a copy of release 1.0 and runs ``reset_twice`` with jitter
seeds 1 to 40 and on plain synchronizers, and ``reset_core`` on plain
synchronizers. Every one of the 42 runs ends in ``BENCH FAIL``. The first
fault of each is the same beat at the drain port (the full list is
``build/cbuf_eco1/reports/case_on_1_0.txt``):

.. code-block:: text

   reset_core_plain    BENCH FAIL  5821.905 ns: drain beat (record 2174) at noc cycle 4658
                                   expected ...0010000c  received ...001f000c
   reset_twice_plain   BENCH FAIL  98.155 ns: drain beat (record 26) at noc cycle 79
                                   expected ...0010000c  received ...001f000c
   reset_twice_seed1   BENCH FAIL  104.405 ns: drain beat (record 26) at noc cycle 84
                                   expected ...0010000c  received ...001f000c
   release 1.0 fails reset_twice with seeds 1 to 40 and plain, and the extended reset_core

The port answers with the response header of the case's lone
``READ_STATUS`` (tag 0xF00 and up), whose header was taken at one of the
first reset's first two NoC edges and kept. The second reset should have
lost it, so the reference model expects the response to the status read
that the host sends after the second reset. The plain run of
``reset_twice``, failing at 98.155 ns, is the run that calls for the ECO.

The fix
-------

``eco/fill_restart.patch`` changes the fill FIFO's write-side framing
(``g_framing`` in ``cbuf_async_fifo.sv``) by two lines. A register
``peer_running`` keeps the level of the core reset as the NoC side saw it
at the last edge, and a core reset seen while the NoC side holds starts the
framing hold again:

.. code-block:: text

   hold_start = wr_hold && (!wr_clearing || (peer_running && !wr_peer_rst_n))

The port is closed during the hold, so the new start keeps no word, and the
words kept after the earlier reset are lost with the rest of the FIFO. The
specification's "Resets" section and the reference model state the rule
since this change. Resynthesis of the patched RTL gives 27,460 cells and
9,080 registers, against 27,398 and 9,079 for release 1.0. The mapping
differs throughout the block, so the resynthesized netlist is not laid out:
it serves the sign-off's ``equiv`` and ``rtl`` checks, which prove the
ECO's netlist against the patched RTL, and it shows the one register that
the change needs.

The netlist change
------------------

``eco/eco1.tcl`` is a scripted stage on the routed database of release 1.0.
It adds four cells and changes two pins:

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - cell
     - type
     - connection
   * - ``u_fill_fifo.g_framing.peer_running$_DFF_P_``
     - SDFHx1
     - D from ``eco1_inv_reset_level``, clock on the NoC clock leaf of the
       hold register ``u_fill_fifo.wr_clearing``, QN drives
       ``eco1_peer_running_n``
   * - ``eco1_inv_reset_level``
     - INVx1
     - the core reset as the NoC side sees it, at the level of
       ``wr_peer_rst_n``
   * - ``eco1_nor_reset_again``
     - NOR2x1
     - high when the register saw the reset released and the reset is now
       seen
   * - ``eco1_or_hold_restart``
     - OR2x2
     - the hold register's QN or the new reset, to pin A of the gate that
       starts the hold, which the hold register's QN drove before

The new register takes the hold register's place as its scan successor:
its SI takes the hold register's QN, and the flop that followed takes the
new register's QN. Chain 1 grows from 627 to 628 flops in the ECO's chain
table.

The stage removes the 91 fill cells beside the hold register, places the
four cells on the freed sites with every other cell locked, routes the
eight nets that gained or lost a pin again (their wires removed inside an
incremental global route, then a detailed route), fills the
row again and writes the database, DEF, netlist and GDS. The router ended
with 0 violations, and the stage's DRC found none. No repair ran: the
stage measures every path through the new cells and the moved scan link,
and would stop if one were under 0 ps of setup or 12 ps of hold, the margin
that the block kept before the change.

.. image:: images/08_eco1_cells.png
   :width: 320
   :alt: the four cells of ECO 1 on M1 to M4

The picture (``make eco-picture``) frames the four new cells on M1 to M4 of
the ECO's GDS, near the south edge of the core: the register and two gates
in the row of the hold register and the inverter one row above.

Frozen layout and goals
-----------------------

The goals were set from the size of the change before the run: four cells
(one register and three gates), no cell moved, and eight nets routed again
(the four new nets, the core reset as the NoC side sees it, the hold
register's QN, the scan enable and the NoC clock leaf). The ``[frozen]``
table starts from the DEF of release 1.0 and keeps ports, pins, pin order,
outline, clock tree and placement. The new register is a new sink of the
NoC clock tree and is listed under ``except`` with that reason.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
         listed: 0 frozen.except names that match no change
         cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=8
   PASS  goals        6 of 6 items passed
         cells_added 4 (at most 4), cells_moved 0 (at most 0), nets_rerouted 8 (at most 8)

Timing before and after
-----------------------

The sign-off command's slack, on extracted parasitics, with 5% OCV (10% on
the macros), in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - mode and corner
     - setup, 1.0
     - setup, ECO 1
     - hold, 1.0
     - hold, ECO 1
   * - ``func`` SS
     - +50.86
     - +50.86
     - +34.08
     - +34.08
   * - ``func`` TT
     - +217.27
     - +217.26
     - +21.43
     - +21.43
   * - ``func`` FF
     - +303.99
     - +303.99
     - +13.17
     - +13.17
   * - ``shift`` SS
     - +647.17
     - +647.17
     - +34.08
     - +34.08
   * - ``shift`` TT
     - +735.64
     - +735.64
     - +21.43
     - +21.43
   * - ``shift`` FF
     - +781.16
     - +781.16
     - +13.17
     - +13.17

The worst paths are the same before and after, and none passes through the
change. The stage's own timing of the paths through the change, on the
parasitics it extracted after routing (ps):

.. code-block:: text

   func_ss  setup 379.12  hold 40.66      shift_ss  setup 9129.12  hold 40.66
   func_ff  setup 751.01  hold 15.35      shift_ff  setup 9501.01  hold 15.35

Hold through the change at FF, +15.35 ps, is above the +8 ps that closure
asks for and above the stage's 12 ps margin. The change thus landed on no
path with little slack, and the stage repaired nothing.

Cells, wire and power
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - ECO 1
   * - cells, synthesized
     - 27,398
     - 27,460 (resynthesis, not laid out)
   * - cells, placed and routed (final report)
     - 33,329
     - 33,333
   * - cell area (sign-off)
     - 5,867.08 um2
     - 5,867.66 um2
   * - utilization, routed
     - 57.0%
     - 57.0%
   * - timed endpoints
     - 39,269
     - 39,273
   * - wire length (sign-off)
     - 338,976 um
     - 338,983 um
   * - power on the workload, TT
     - 87.756 mW
     - 87.757 mW

Sign-off
--------

``signoff run signoff/cbuf_eco1.toml -j 8 --record``, 19.6 minutes:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cbuf_eco1: 30 passed; not applicable: antenna, levels, faults, record

The bench, coverage and mutant checks ran on the patched copy under
``build/cbuf_eco1/src``, with its case folder. The mutant check leaves the
survivor of release 1.0 (mutant 8, the NoC side's core reset released one
cycle sooner).

The project's own checks of the ECO, run on the same build:

.. code-block:: text

   make eco-test    reset_twice: 41 of 41 runs pass, and each of the five other reset
                    cases 41 of 41; the own benches pass
   make eco-checks  16 of 16 chains pass after 1384 cycles at 10.0 ns; BENCH PASS;
                    the wide-memory, SLVT share (2.8%) and floorplan checks pass
   make eco-backend check_abstract: PASS; timing_model: PASS, 186 group checks within
                    the tolerance; view_sdc: PASS func and shift, 698 ports timed;
                    the ECO's final netlist is equivalent to the resynthesized netlist
                    of the patched RTL

``make formal`` is not part of ``make signoff``. Run on the patched copy
(in ``build/cbuf_eco1/src``, five proofs side by side on one thread each),
it proved the reset handshake rule and the recovery within 32 NoC cycles
on the patched fill FIFO and on the drain FIFO, and the FIFO before eca8337
failed the rule as before:

.. code-block:: text

   fill            PASS       510.44 s
   drain           PASS       345.56 s
   fill_recovery   PASS       712.71 s
   drain_recovery  PASS       704.43 s
   fill_old        FAIL       108.32 s

Weaknesses
----------

* Of the 212 pairs of ``reset_twice``, 135 put the second reset inside the
  first one's hold on plain synchronizers and 159 to 173 on the jittered
  bench. The rest fall after the hold ends. Gaps below about 4 ns cannot
  be driven, since the bench starts a second reset no sooner than 4.05 ns
  after the first.
* The stage has no repair step of its own: a change whose paths fell below
  its margin would stop it, and a repair of those paths would have to be
  written then.
* The goals are the size of the change, with no margin: another netlist
  change of the same fix would need new goals.
