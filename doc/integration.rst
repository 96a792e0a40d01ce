Broadcloth-CBUF integration notes
=================================

``cbuf`` reaches the cluster's top as a routed hard block with its timing views
and the memory map. It is one flat level on ASAP7 with 18 SRAM macros. The PE
array connects on the west edge and the NoC on the south edge, and the block
takes two asynchronous clocks, an active-low reset for each and a scan interface
of 16 chains. What the ports carry is given in the interface note, and the
memories in the memory map.

The figures below are those of release 2.2, the 1.2 GHz speed grade with spare
cells, and come from run 17: the sign-off record of its layout, and the
flow's final report, DEF and hand-off views. Each table names its
source. Figures that rest on the kit's typical-only SRAM views are marked as
estimates. Each figure stands once, in a table, where a later run replaces it.
The notes of releases 1.0, 1.1, 2.0 and 2.1, with their own figures, stand at
their commits (releases section).

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 56

   * - release
     - commit
     - ``core_clk``
     - views
   * - 4.1, 1.333 GHz grade ``cbuf`` within the 1.2 GHz grade's power
     - named in the README
     - 0.750 ns (1.333 GHz)
     - ``views/4.1``: abstract, six timing models, hand-off SDC, netlist and
       GDS; all views under ``build/cbuf_1333/views`` after ``make backend
       LEVEL=cbuf_1333`` on its commit
   * - 4.0, 1.333 GHz grade ``cbuf``, superseded by 4.1
     - named in the README
     - 0.750 ns (1.333 GHz)
     - ``views/4.0``: abstract, six timing models, hand-off SDC, netlist and
       GDS; all views under ``build/cbuf_1333/views`` after ``make backend
       LEVEL=cbuf_1333`` on its commit
   * - 3.0.1, the derivative's hand-off SDC reissued
     - named in the README
     - 0.833 ns (1.2 GHz)
     - ``views/3.0.1``: the hand-off SDC pair; every other view is release
       3.0's
   * - 3.0, compact derivative ``cbuf_compact``
     - named in the README
     - 0.833 ns (1.2 GHz)
     - ``views/3.0``: abstract, six timing models, hand-off SDC, netlist and
       GDS; all views under ``build/cbuf_1200_compact/views`` after ``make
       backend LEVEL=cbuf_1200_compact`` on its commit
   * - 2.2
     - named in the README
     - 0.833 ns (1.2 GHz)
     - ``views/2.2``; all views under ``build/cbuf/views`` after ``make
       backend`` on its commit
   * - 2.1
     - ef6c318
     - 0.833 ns (1.2 GHz)
     - ``views/2.1``; all views under ``build/cbuf/views`` after ``make
       backend`` on its commit
   * - 2.0
     - 01eb15a
     - 0.833 ns (1.2 GHz)
     - ``views/2.0``; all views under ``build/cbuf/views`` after ``make
       backend`` on its commit
   * - 1.1
     - 7020703
     - 0.937 ns (1.067 GHz)
     - ``views/1.1``; all views under ``build/cbuf_eco1/views`` after
       ``make eco-backend`` on its commit
   * - 1.0
     - 5eceb86
     - 0.937 ns (1.067 GHz)
     - ``views/1.0``; all views under ``build/cbuf/views`` after ``make
       backend`` on its commit

Release 2.2 adds spare cells to the 1.2 GHz grade. It changes for the top:

* Pins, outline and latencies. The outline, the signal pins, the keep-out,
  the M9 supply pins and the abstract's obstructions are those of releases
  1.1 to 2.1: ``make views`` found no difference from ``views/1.1/cbuf.lef``,
  and the abstract is release 2.1's but for its first line. The RTL is
  release 2.1's, so every latency and the scan chains' lengths and
  polarities stay.
* Timing views. The block was placed and routed again, so the clock
  insertion and the models' timing changed (clocks and views sections). A
  top must read the release 2.2 models.
* Spare cells. The block carries 51 clusters of spare cells (714 cells,
  90.0 um2): flops, inverters, NAND, NOR, AND, OR, AO22 and XOR gates and
  tie cells, for a later fix in metal alone. Their inputs are tied and their
  outputs open, so they do nothing in operation. They leak 0.86 uW at TT
  and 8.3 uW at SS. The 102 spare flops sit on the block's own clock trees,
  76 on ``core_clk`` and 26 on ``noc_clk``, and their clock pins draw about
  0.1 mW at TT, within the power figures below. They are in no scan chain.
* Drain port. The drain output register is clocked about 15 ps later than
  in a plain tree, which the NoC drain outputs' budget affords; the models
  carry it.

Release 2.1 took power out of the 1.2 GHz grade. It changed for the top:

* Power. The figures of the power table are now taken over the workload's
  sustained run, 287.0 to 412.0 ns, the 150 core cycles in which both PE
  ports run at full rate, and no longer over the whole workload, which is
  mostly table loading and draining. In that window the block draws
  91.55 mW at TT, against 106.0 mW for release 2.0; over the whole workload
  the flow's estimate is 45.1 mW, against 95.0 mW for release 2.0. The
  static drop in the window is 1.07% (power section). All are estimates.
* What the window leaves out. Of the saving, about 6.5 mW comes from the
  two index banks that the window never selects. They are idle only because
  the locked workload loads no indices while it streams. In normal
  operation the next run's indices load into the other half of the index
  buffer during the stream, so those banks are written and the saving is
  smaller by up to that much.
* Gated memory clocks. Each macro is clocked through its own clock gate,
  enabled by its select, so it sees a clock edge only in a cycle in which it
  reads or writes. In ``shift`` every gate is open. The gates sit inside the
  block, under its own clock tree, which clocks the macros within about
  15 ps of the registers' mean as in release 2.0, so nothing changes at the
  clock pins.
* Footprint, pins and latencies. The outline, the signal pins, the keep-out
  and the M9 supply pins are those of releases 1.1 and 2.0: ``make views``
  found no difference from ``views/1.1/cbuf.lef``, and the abstract is
  release 2.0's but for its first line. Index read to operand stays at 5
  cycles and writeback to line store at 5. The decompressor has one more
  stage, which the stream controller hides by launching it a cycle
  earlier, so no port sees it: a run's first window still leaves within
  16 core cycles.
* Scan. The added stage and one more stage of the stream controller's tags
  bring 70 flops into the core chains, now 563 and 564 flops long (558 and
  559 in release 2.0), so the polarity of each core
  chain's ``scan_out`` changes (scan section). The NoC chains keep 627 and
  628.
* Timing. The layout was built again, so the insertion at the clock pins
  and the views' timing changed (clocks section). A top must read the
  release 2.1 models.

Release 2.0 is the 1.2 GHz speed grade. The 1.067 GHz grade stays release 1.1.
Release 2.0 changed for the top, against release 1.1:

* Clock. ``core_clk`` runs at 0.833 ns in ``func``. ``noc_clk`` stays at
  1.25 ns, and both clocks stay at 10 ns in ``shift``. The PE port budgets
  keep 330 ps outside and 28 ps of uncertainty, which leaves 475 ps inside
  the block, and the reset release and the crossings are bounded to the new
  core period (clocks section).
* Function and latency. The RTL is that of release 1.1: ECO 1's fix is part
  of the sources, so a further core reset while the fill FIFO's NoC side
  still holds for an earlier one loses the fill beats kept after the earlier
  reset, as the interface's Resets section states, provided that it comes
  at the spacing that the section sets. No stage was added. Index read to operand stays at 5
  cycles and writeback to line store at 5, in ``core_clk`` cycles, which are
  shorter now. The credit loop and the issue depth are unchanged, so the PE
  array's credit return keeps full rate up to the same number of cycles.
* Footprint and pins. The outline, the signal pins, the keep-out and the M9
  supply pins are those of release 1.1: ``make views`` compares the abstract
  with ``views/1.1/cbuf.lef`` shape by shape, supply pins included, and found
  no difference. A top's floorplan and supply grid built for release 1.1
  take release 2.0 unchanged.
* Layout inside. The block was placed and routed again at the new clock, so
  cells, the clock tree and its insertion changed (clock insertion table).
  The top's clock tree must reach the block's clock pins earlier by the new
  insertion. The scan chains keep their lengths and polarities (scan
  section), though the flops in each chain differ.
* Views. The abstract is the same file as that of release 1.1 but for a
  first comment line that names the release (run 11 compared them). The six Liberty models and the hand-off SDC carry the new
  timing: a top that reads release 1.1's models at 1.2 GHz times the block
  wrongly.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is a second product for a cluster with less room, the cell
``cbuf_compact``. It is the 1.2 GHz block of release 2.2 on a die of
25,796 um2 instead of 28,666 um2, from the same RTL, under the same limits
and power goal. Its views carry the cell name ``cbuf_compact``, so that one
engine can hold release 2.2 (``cbuf``) in some clusters and the derivative
in another; the hand-off step renames the cell, and the RTL module inside
both is ``cbuf``. The rest of these notes gives release 2.2's figures; this
section gives the derivative's where they differ, from run 19.

What stays:

* The pin order and edges: the same 704 pins, PE pins on the west in lane
  order with lane 0 southmost and the handshake pins between lanes 7 and 8,
  every other pin on the south, each on release 2.2's layer. ``make views``
  compares the derivative's abstract with ``views/2.2/cbuf.lef`` for this.
* The latencies (index read to operand 5 cycles, writeback to line store
  5), the credit loop, the reset rules and the scan chains' lengths and
  polarities (627 and 628 flops on ``noc_clk``, 563 and 564 on
  ``core_clk``).
* The limits of the 1.2 GHz grade, the port budgets of the SDC and the
  95.0 mW power goal in the sustained run.
* The keep-out's size and blockages: a 41.04 um square at the die's
  northeast corner, open to the top below M5.

What changes:

.. list-table:: Derivative against release 2.2 (run 19, final DEF and hand-off views)
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 2.2
     - release 3.0
   * - cell name
     - ``cbuf``
     - ``cbuf_compact``
   * - die
     - 139.70 x 205.20 um, 28,666 um2
     - 133.81 x 192.78 um, 25,796 um2
   * - core
     - 131.06 x 196.56 um
     - 125.17 x 184.14 um
   * - keep-out
     - (98.66, 164.16) to (139.70, 205.20) um, a fifth of the height
     - (92.77, 151.74) to (133.81, 192.78) um, 21.3% of the height
   * - west pins: lanes 0 to 7, handshake, lanes 8 to 15
     - y = 4.81 to 101.15, 101.87 to 103.36, 104.08 to 200.41 um
     - y = 4.76 to 94.96, 95.63 to 97.16, 97.84 to 188.03 um
   * - south pins: scan, control and core clock, NoC fill, NoC drain
     - x = 7.50 to 43.50, 44.65 to 48.16, 69.32 to 101.96, 102.49 to
       135.13 um
     - x = 7.40 to 40.86, 41.96 to 45.18, 66.06 to 97.40, 97.88 to
       129.23 um
   * - M9 supply pins (west edge of each group of four straps)
     - x = 7.58, 19.27, 30.99, 41.34, 55.47, 75.24, 87.62, 100.01,
       112.41, 124.81 um
     - x = 7.07, 18.19, 28.96, 38.32, 52.45, 72.00, 85.00, 95.60,
       106.20, 118.92 um
   * - utilization routed
     - 57.8%
     - 64.6%
   * - spare clusters
     - 51 (714 cells, 102 flops)
     - 56 (784 cells, 87 flops on ``core_clk`` and 25 on ``noc_clk``)
   * - ``core_clk`` insertion and skew at SS (final report)
     - 203.8 ps, 26.8 ps
     - 213.0 ps, 28.0 ps
   * - ``noc_clk`` insertion and skew at SS (final report)
     - 164.0 ps, 22.8 ps
     - 122.2 ps, 21.5 ps
   * - timing models and hand-off SDC
     - ``views/2.2`` (SDC under ``build/cbuf/views``)
     - ``views/3.0``, with the derivative's own arcs and port budgets

A top that places the derivative needs its own abstract and models: the
pins, straps and keep-out stand elsewhere, and the clock insertion and arcs
differ. Power and drop are in the README's release 3.0 section.

Release 3.0.1 reissues the derivative's hand-off SDC pair
(``views/3.0.1/cbuf_compact_func.sdc`` and ``_shift.sdc``). Release 3.0's pair
opened ``design.json`` to read the clock periods, so a top's timer that
read it alone stopped on its first command. The reissued pair carries the
periods as numbers (833 and 1250 ps in ``func``, 10,000 ps in ``shift``) and
opens no file; every other line, and every other view of release 3.0, is
unchanged. A top that read release 3.0's SDC in the project's own folder
got the same constraints.

Power recovery of the 1333 grade (release 4.1)
----------------------------------------------

Release 4.1 is the 1.333 GHz block within the 1.2 GHz grade's power budget,
for an SoC that moves to the 10667 channel and keeps the cluster power plan
that it had for the 9600 channel. It supersedes release 4.0 in all four
clusters, as release 2.1 superseded 2.0: a top that took release 4.0 takes
release 4.1's views instead. Its figures below come from run 26.

What stays:

* Everything that release 4.0 holds for a top: the outline, every pin's
  edge, order, layer and position, the M9 supply pins, the keep-out and the
  18 memories (``make views`` finds the abstract equal to
  ``views/2.2/cbuf.lef`` in size, pins and shapes).
* ``core_clk`` at 0.750 ns, the NoC clock at 1.25 ns, scan shift at 10 ns,
  the uncertainties and the outside port budgets.
* The latencies (index read to operand 5 cycles, writeback to line store
  5), the credit loop, the throughput, the command and reset rules and the
  memory map. The prefix rows hold the same words, and a row is never
  visible while its write is held (specification, Prefix cut).
* The scan chains' number, clocks and order rules.

What changes:

.. list-table:: Release 4.1 against release 4.0 (run 26; release 4.0: runs 21 and 23)
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 4.0
     - release 4.1
   * - power in the sustained run at TT, 288.0 to 396.0 ns (estimate)
     - 98.82 mW
     - 94.76 mW
   * - the memories' part of it
     - 78.26 mW
     - 74.71 mW
   * - static drop, VDD and VSS (estimate)
     - 1.49%, 0.94%
     - 1.09%, 0.95%
   * - ``scan_en`` in ``shift``
     - held at 1 by case analysis, no arc in any model
     - timed against ``core_clk`` and ``noc_clk``; the shift models carry
       its setup and hold against each clock
   * - shift hand-off SDC
     - ``scan_en`` held at 1
     - ``scan_en`` with the shift budget on both clocks
   * - ``core_clk`` insertion and skew at SS (final report)
     - 204.1 ps, 24.6 ps
     - 210.0 ps, 27.1 ps
   * - ``noc_clk`` insertion and skew at SS (final report)
     - 131.8 ps, 22.2 ps
     - 173.3 ps, 21.0 ps
   * - timing models, hand-off SDC, netlist, GDS
     - ``views/4.0``
     - ``views/4.1``

A top that times the switch between shift and capture now sees the
``scan_en`` arcs of the shift models against both clocks; with release 4.0
it could not. The supply grid that served release 4.0 serves release 4.1
with room to spare, since the block draws about 4% less in the sustained
run. The ``noc_clk`` insertion at SS is about 42 ps longer than release
4.0's; the hand-off SDC and timing models carry the new figures, so a top
that reads them needs no other change.

Speed grade 1333 (release 4.0)
------------------------------

Release 4.0 is the block at 1.333 GHz, for an SoC whose channel runs at
LPDDR5X-10667. It carries the cell name ``cbuf`` and replaces release 2.2
in all four clusters: the outline, pins and straps are release 2.2's, so it
drops into release 2.2's place and power connection. Its figures below come
from run 21 (sign-off, final report and hand-off views).

What stays:

* The outline (139.70 x 205.20 um), every pin's edge, order, layer and
  position, the M9 supply pins and the keep-out: ``make views`` finds the
  abstract equal to ``views/2.2/cbuf.lef`` in size, 704 pins and 769 shapes.
* The latencies in cycles (index read to operand 5, writeback to line store
  5), the credit loop, the reset rules, the RTL and the scan chains' lengths
  and polarities (627 and 628 flops on ``noc_clk``, 563 and 564 on
  ``core_clk``).
* The NoC clock at 1.25 ns, scan shift at 10 ns, the uncertainties and the
  outside port budgets (330 ps on the PE ports, 600 ps on the NoC ports).

What changes:

.. list-table:: Release 4.0 against release 2.2 (run 21; release 2.2: run 17)
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 2.2
     - release 4.0
   * - ``core_clk`` period; crossing and reset bounds
     - 0.833 ns
     - 0.750 ns
   * - PE ports: the block's share of the cycle
     - 475 ps
     - 392 ps
   * - hand-off SDC, PE inputs and outputs against the clock port, ``-max``
     - 551.6 ps; 133.7 ps (122.7 ps for ``pe_wb_ready``)
     - 551.2 ps; 133.3 ps
   * - hand-off SDC, NoC inputs and outputs against the clock port, ``-max``
     - 778.3 ps; 439.3 ps
     - 744.1 ps; 471.9 ps
   * - ``core_clk`` insertion and skew at SS (final report)
     - 203.8 ps, 26.8 ps
     - 204.1 ps, 24.6 ps
   * - ``noc_clk`` insertion and skew at SS (final report)
     - 164.0 ps, 22.8 ps
     - 131.8 ps, 22.2 ps
   * - timing models
     - ``views/2.2``
     - ``views/4.0``, with the grade's arcs at 0.750 ns
   * - power in the sustained run at TT (estimate)
     - 91.94 mW, 287.0 to 412.0 ns
     - 98.82 mW, 288.0 to 396.0 ns
   * - static drop, VDD and VSS (estimate)
     - 0.91%, 0.70%
     - 1.49%, 0.94%
   * - spare clusters
     - 51 (714 cells)
     - 83 (1,162 cells, 134 flops on ``core_clk`` and 32 on ``noc_clk``)

The outside budgets are absolute, so the port delays against the clock port
barely move: what changes is the period they stand against, which leaves
the top 83 ps less on each PE path to and from the block. A top that times
release 4.0 needs its models and hand-off SDC, not release 2.2's, and a
supply grid sized for its current: the block draws about 7% more in the
sustained run.

Outline and pins
----------------

The die is the block's outline. The core sits inside a margin that carries the
M8 and M9 supply ring. Signal pins stand on the west and south edges only.

.. list-table:: Outline (run 14, final DEF and LEF view)
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - die
     - 139.70 x 205.20 um, 28,666 um2
   * - core
     - 131.06 x 196.56 um
   * - core margin
     - 4.32 um on each side
   * - pin shapes
     - 0.084 x 0.024 um on M4 (west), 0.024 x 0.084 um on M5 (south)
   * - keep-out
     - (98.66, 164.16) to (139.70, 205.20) um, a 41.04 um square at the
       die's corner
   * - utilization
     - 52.2% of the core at the floorplan, 57.8% routed (run 17, final report)

The signal pins lie on the die edge, at x = 0 on the west and at y = 0 on the
south. Each PE lane ``i``
has its 25 pins together, lane 0 southmost, and runs from south to north through
``pe_op_data[17i]`` to ``pe_op_data[17i+16]`` and then ``pe_wb_data[8i]`` to
``pe_wb_data[8i+7]``. The four handshake pins take a gap between lanes 7 and 8.

.. list-table:: Signal pins (run 14, LEF view, unchanged since run 06), in order along the edge
   :header-rows: 1
   :widths: 10 8 54 28

   * - edge
     - layer
     - pins, south to north or west to east
     - span (um)
   * - west
     - M4
     - PE lanes 0 to 7
     - y = 4.81 to 101.15
   * - west
     - M4
     - ``pe_op_valid``, ``pe_op_credit``, ``pe_wb_valid``, ``pe_wb_ready``
     - y = 101.87 to 103.36
   * - west
     - M4
     - PE lanes 8 to 15
     - y = 104.08 to 200.41
   * - south
     - M5
     - ``scan_in[0]``, ``scan_out[0]``, and so on to ``scan_in[15]``,
       ``scan_out[15]``
     - x = 7.50 to 43.50
   * - south
     - M5
     - ``scan_en``, ``test_mode``, ``core_rst_n``, ``core_clk``
     - x = 44.65 to 48.16
   * - south
     - M5
     - ``noc_clk``, ``noc_rst_n``, ``noc_fill_valid``, ``noc_fill_ready``,
       ``noc_fill_data[0]`` to ``noc_fill_data[127]``
     - x = 69.32 to 101.96
   * - south
     - M5
     - ``noc_drain_valid``, ``noc_drain_ready``, ``noc_drain_data[0]`` to
       ``noc_drain_data[127]``
     - x = 102.49 to 135.13
   * - north, east
     -
     - none
     -

.. list-table:: Layers inside the outline
   :header-rows: 1
   :widths: 18 82

   * - layer
     - use
   * - M1, M2
     - cell pins, and supply rails under every row
   * - M2 to M7
     - signal routing
   * - M4
     - west pins, and the macros' signal and supply pins
   * - M5
     - south pins, and supply straps over the macros
   * - M8
     - supply ring in the core margin, and a supply mesh over the macros
   * - M9
     - supply straps and ring sides, which are the supply pins
   * - V9, Pad
     - not used

Keep-out
--------

The keep-out is a square at the die's northeast corner whose side is a fifth
of the die height (41.04 um), the core margin included. The floorplan draws it
as a placement blockage and routing blockages on M1 to M4 out to the die's
edge, and the rows stop one site short of it. The floorplan check finds no
cell and no wire or via below M5 in it.

The top may place its process and thermal monitor in the square, with its rows,
taps and wiring on M1 to M4. Its signals and supply reach it on M1 to M4 across
the die's north or east edge, because M5 and above belong to the block there.
Some of the block's M5 to M7 signal wires and its M8 and M9 supply shapes cross
the square.

The abstract leaves the square open. Its obstructions on M1 to M4 and on the
cell layers below cover the outline less the square, and it carries OVERLAP
shapes of that notched outline, which tell a top's placer where the block's
cells end. The kit's technology LEF does not define the OVERLAP layer, so a top
that reads only the kit's LEF drops those shapes and keeps the whole outline
blocked for placement. Such a top must define the layer in its own technology
LEF (``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP``) before it reads the
abstract.

Power
-----

The block's supply pins are its M9 straps and the M9 sides of its ring, all
running north to south. Groups of four straps (VDD, VSS, VDD, VSS) stand over
the macro columns and the strips and channels between them, and the power grid
keeps each net's straps at most 25 um apart. Since release 2.0 the groups stand
at fixed places, those of release 1.1, and the grid script stops if the
macros move so that a row or a macro column is no longer fed.

.. list-table:: Supply pins on M9 (run 17, LEF view, unchanged since run 06)
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - shapes
     - 22 for VDD and 22 for VSS
   * - strap groups
     - 10, whose west edges lie at x = 7.20, 18.88, 30.64, 40.96, 55.12,
       74.88, 87.28, 99.68, 112.08 and 124.48 um
   * - straps in a group
     - 0.72 um wide at a 1.28 um pitch, VDD first, y = 1.62 to 203.58 um
   * - distance between neighbouring groups
     - 10.32 to 19.76 um
   * - ring sides, 0.60 um wide
     - VSS at x = 1.62 and 137.48 um (y = 1.62 to 203.58), VDD at x = 2.72
       and 136.38 um (y = 2.72 to 202.48)

The top's grid must join all shapes of both nets, since the block's drop below
assumes all of them at the supply. M9 is the highest layer that the block uses,
and the kit's only layer above it is Pad (horizontal, through V9). A top grid
therefore lands on the pins from above, with Pad straps that drop V9 cuts onto
each pin of their net where they cross it. An M9 wire in line with a pin does
not reach it in the abstract, because the pins end short of the north
and south edges under the LEF's M9 obstruction.

The specification's 2% limit on static drop holds from the top's supply to the
cells inside the block, and the drops of the two levels add. Sign-off measured
the block alone over the workload's sustained run at TT (0.7 V), fed at all its
M9 pin shapes held ideal at the supply, since the configuration names no other
sources. What the
block used leaves the rest of the 2% to the top's grid down to these pins.

.. list-table:: Static drop and power (run 17, sign-off ir and power, and the flow's power report)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - VDD
     - VSS
   * - limit, both levels together
     - 2%
     - 2%
   * - block, ideal M9 pins, sustained run (estimate)
     - 0.91% (6.4 mV)
     - 0.70% (4.9 mV)
   * - left for the top's grid
     - 1.09% (7.6 mV)
     - 1.30% (9.1 mV)
   * - block power in the sustained run, TT (estimate)
     - 91.94 mW, about 131 mA; 91.55 mW in release 2.1, 106.0 mW in
       release 2.0
     -
   * - block power over the whole workload, TT (the flow's estimate)
     - 45.5 mW; 45.1 mW in release 2.1, 95.0 mW in release 2.0 (94.9 mW
       by sign-off)
     -

The drop and the power are estimates, because the macros' power comes from
their typical-only views and the per-macro figures of the specification,
2.0 mW for each 256x64, 1.2 mW for each 256x32 and 0.5 mW for each 64x21,
which sign-off adds to every macro whatever it does. The flow's estimate
reads the activity of a simulation of the whole workload on the final
netlist; it counts the macros at their Liberty power, and the figures above
add the specification's 26.8 mW to it. On release 2.0 the same steps gave
95.0 mW against sign-off's 94.9 mW.

Clocks and port timing
----------------------

The SDC creates each clock on the block's port of that name, and the block
neither divides nor forwards a clock. The top drives ``core_clk`` from the clock
of the PE array and ``noc_clk`` from that of the NoC. The two clocks are
asynchronous, and only the fill and drain FIFOs cross between them.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 14 12 38

   * - clock
     - shared with
     - ``func``
     - ``shift``
     - domain inside the block
   * - ``core_clk``
     - the PE array
     - 0.833 ns
     - 10 ns
     - core, PE ports, scan chains 2 to 15
   * - ``noc_clk``
     - the NoC
     - 1.25 ns
     - 10 ns
     - NoC sides of the FIFOs, NoC ports, scan chains 0 and 1

A port budget counts from the mean clock arrival at the block's registers of
its clock, not from the clock pin. The registers on port paths lie within the
bound of that mean in the insertion table. The SDC drives the inputs with
``BUFx2_ASAP7_75t_L`` and loads the outputs with 4 fF. In ``shift`` all ports
have 3.0 ns outside, from zero.

.. list-table:: Port budgets in ``func`` (the specification's)
   :header-rows: 1
   :widths: 36 12 14 16 22

   * - ports
     - clock
     - outside
     - uncertainty
     - inside
   * - ``pe_op_credit``, ``pe_wb_valid``, ``pe_wb_data`` in, ``pe_op_valid``,
       ``pe_op_data``, ``pe_wb_ready`` out
     - ``core_clk``
     - 0 to 330 ps
     - 28 ps
     - 475 ps
   * - ``noc_fill_valid``, ``noc_fill_data``, ``noc_drain_ready`` in,
       ``noc_fill_ready``, ``noc_drain_valid``, ``noc_drain_data`` out
     - ``noc_clk``
     - 0 to 600 ps
     - 38 ps
     - 612 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` of chains
       2 to 15
     - ``core_clk``
     - 0 to 330 ps
     - 28 ps
     -
   * - ``scan_in`` and ``scan_out`` of chains 0 and 1
     - ``noc_clk``
     - 0 to 330 ps
     - 38 ps
     -
   * - ``core_rst_n``, ``noc_rst_n``
     - own domain
     - 0 to 330 ps
     - 28 ps, 38 ps
     - the release reaches the synchronizers within 833 ps

Four inputs drive logic before a register (interface, Ports):
``noc_drain_ready``, ``pe_wb_valid``, ``noc_fill_valid`` and bits 31:20 of
``noc_fill_data``. ``noc_drain_ready`` enables the drain output register in
the same cycle.

.. list-table:: Clock insertion at the registers (run 17 layout, final report, both modes)
   :header-rows: 1
   :widths: 13 9 18 18 18 12 12

   * - clock
     - corner
     - mean insertion
     - spread, all registers
     - port registers from the mean
     - bound, 5% of the period
     - mean insertion, release 2.1
   * - ``core_clk``
     - SS
     - 203.8 ps
     - 26.8 ps
     - 12.9 ps
     - 41.7 ps
     - 218.4 ps
   * - ``core_clk``
     - TT
     - 157.7 ps
     - 22.7 ps
     - 8.8 ps
     - 41.7 ps
     - 166.9 ps
   * - ``core_clk``
     - FF
     - 133.2 ps
     - 22.4 ps
     - 6.3 ps
     - 41.7 ps
     - 139.0 ps
   * - ``noc_clk``
     - SS
     - 164.0 ps
     - 22.8 ps
     - 16.0 ps
     - 62.5 ps
     - 158.3 ps
   * - ``noc_clk``
     - TT
     - 126.6 ps
     - 18.0 ps
     - 12.0 ps
     - 62.5 ps
     - 122.1 ps
   * - ``noc_clk``
     - FF
     - 106.6 ps
     - 15.2 ps
     - 9.6 ps
     - 62.5 ps
     - 102.6 ps

The mean insertion is taken midway between each register's early and late
arrival. The SDC's 5% derates apply to the tree as to any cell, late on one end of a
path and early on the other, and the common-path credit gives back only the
part of the tree that both ends share. At SS the core clock reaches its
registers 14.6 ps sooner than in release 2.1, and the NoC clock 5.7 ps later,
since the tree was built again on the new placement, with the spare flops
among its sinks and the memories' clock gates as its leaves (run 17). The
NoC clock's spread includes the drain output register, which a buffer after
its clock gate clocks about 15 ps after the others' mean on purpose; over
the other registers the spread is 16.8 ps in late arrivals at SS.

A top keeps the budgets only when its own interface registers are clocked at
the block's mean arrival. Its clock tree must therefore reach the block's clock
pin earlier than those registers by the mean insertion. The Liberty views carry
that insertion as clock-tree-path arcs of each clock pin. A difference between
the two arrivals moves the whole budget by the same amount, and on hold it
counts in full.

The flow repairs hold to 12 ps, on global routes and once more on the routed
block, because a block's hold reads worse under a top's clock tree by the
allowance in the hold table. The input ports lean little on the SDC's driving
cell: in the session that writes the FF timing view, whose SDC leaves the
driving cells out, the worst hold is +12.5 ps, against +14.0 ps with them
(+5.6 ps against +14.1 ps in release 2.1). The top's timing judges its own
drivers, since the Liberty views hold each input's hold time against its clock
pin.

.. list-table:: Hold (run 17)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - worst hold slack, sign-off
     - +34.8 ps
     - +14.0 ps
   * - left under a top's clock tree, 4 to 6 ps less
     - +28.8 to +30.8 ps
     - +8.0 to +10.0 ps
   * - worst hold slack without driving cells at the inputs, as in the
       timing view sessions
     - +20.4 ps
     - +12.5 ps

Slack figures include the macros' paths, timed through their typical view with
a 10% derate at every corner. The worst setup path of run 17 at SS starts at
``noc_drain_ready``, +43.5 ps, and the worst hold path at FF is a scan link
inside the decompressor, +14.0 ps.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in each domain that it reaches, and
``core_rst_n`` reaches the NoC domain as well. The top may therefore release
them at any time relative to either clock, and asserts a core reset again
only at the spacing in the table. In ``func``, ``test_mode`` must be
0. With ``test_mode`` at 1 the synchronizers are bypassed and a tester drives
the resets directly.

.. list-table:: Resets, as the ports see them
   :header-rows: 1
   :widths: 14 44 12 30

   * - reset
     - a reset of this alone
     - low time
     - first access after release
   * - ``core_rst_n``
     - Returns all core state to reset: no run, no open output, step terms
       off, threshold 0, dictionaries at reset, flags clear, credits at 8.
       Empties both NoC FIFOs. Fill beats still waiting are lost, and so are
       responses not yet started. A drain response already started is
       completed, its missing payload beats sent as zero beats.
       ``pe_op_valid`` and ``pe_wb_ready`` are low from the first
       ``core_clk`` edge, and ``noc_fill_ready`` from the second ``noc_clk``
       edge. The memories keep their contents.
     - no minimum (below). Asserted again at least five ``noc_clk``
       cycles (6.25 ns) after its release.
     - Fill beats taken at the first two ``noc_clk`` edges after assertion
       count as after the reset. After release, ``noc_fill_ready`` rises
       within 32 ``noc_clk`` cycles. The host loads the dictionaries, layer
       registers, tables and buffers again before a RUN. The PE array is
       reset by the same pin.
   * - ``noc_rst_n``
     - Empties both NoC FIFOs, drops a packet only partly received (payload
       already taken stays written) and abandons a drain response in
       progress. Runs, outputs, tables, buffers, flags and registers are kept,
       and a run in progress completes on the operand port.
     - no minimum (below)
     - The next fill beat is taken as a header, once ``noc_fill_ready``
       rises, within 32 ``noc_clk`` cycles of release.
   * - both, at power-up
     - Both are asserted together.
     - four ``noc_clk`` cycles at least
     - As after ``core_rst_n``. A memory must be written before a run
       reads it.

A four-state simulation of the top should hold both resets for 8 NoC
cycles at power-up, as the block's own four-state bench does. At the
minimum of 4, a late NoC clock phase can leave a core side's handshake
registers unknown in such a simulation (design review, reset handshake
after eca8337). Silicon starts from definite values and recovers.

The interface sets no minimum low time beyond the pulse width of the
synchronizer flops. No timing check covers that width, because the kit's
Liberty gives the flop (``DFFASRHQNx1_ASAP7_75t_L``) no pulse-width limit on
its reset pin. The benches drive core reset pulses of 200 to 937 ps (the
cases' own lengths) and of one ``core_clk`` cycle, and NoC reset pulses of
one ``noc_clk`` cycle. The reset
handshake between the two sides of each FIFO is internal. At the ports it shows
only as ``noc_fill_ready`` held low, and ``noc_drain_valid`` carrying only the
end of a cut response, until both FIFOs have cleared.

Scan
----

Every flop is a scan flop except the six of the reset synchronizers. The 16
chains each stay within one clock domain and follow the clock tree, the flops
of one leaf net together, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The test program needs only the lengths and polarities below. The memories have no test port,
and memory test is outside this block.

In ``shift``, ``scan_en`` and ``test_mode`` are 1, both resets are held high
and both clocks run at 10 ns (100 MHz). ``scan_en`` has a buffer tree. The
ASAP7 scan flop has only its inverted output, so ``scan_out[i]`` repeats
``scan_in[i]`` after exactly the chain's length in cycles, inverted when that
length is odd. In ``func`` both ``scan_en`` and ``test_mode`` must be 0.

On the 1.333 GHz grade from release 4.1, ``scan_en`` is timed in ``shift``
instead of being held at 1. Its shift SDC gives it the shift port budget
against ``core_clk`` and ``noc_clk`` alike, since it reaches the scan flops
and clock gates of both, and the grade's shift models carry setup and hold
arcs of ``scan_en`` against each clock. A top can therefore time the switch
between shift and capture at the block's pin. Releases 2.2 and 3.0 hold
``scan_en`` by case analysis in both modes, and ``test_mode`` stays held in
every release.

.. list-table:: Scan chains (run 17 layout, as in run 14)
   :header-rows: 1
   :widths: 20 30 25 25

   * - chain
     - clock
     - flops
     - ``scan_out``
   * - 0
     - ``noc_clk``
     - 627
     - inverted
   * - 1
     - ``noc_clk``
     - 628
     - as shifted in
   * - 2
     - ``core_clk``
     - 563
     - inverted
   * - 3
     - ``core_clk``
     - 564
     - as shifted in
   * - 4
     - ``core_clk``
     - 563
     - inverted
   * - 5
     - ``core_clk``
     - 564
     - as shifted in
   * - 6
     - ``core_clk``
     - 563
     - inverted
   * - 7
     - ``core_clk``
     - 564
     - as shifted in
   * - 8
     - ``core_clk``
     - 563
     - inverted
   * - 9
     - ``core_clk``
     - 564
     - as shifted in
   * - 10
     - ``core_clk``
     - 563
     - inverted
   * - 11
     - ``core_clk``
     - 564
     - as shifted in
   * - 12
     - ``core_clk``
     - 563
     - inverted
   * - 13
     - ``core_clk``
     - 564
     - as shifted in
   * - 14
     - ``core_clk``
     - 563
     - inverted
   * - 15
     - ``core_clk``
     - 564
     - as shifted in

In release 1.0 chain 1 had 627 flops and its ``scan_out`` was inverted; ECO 1
added a register to it. Release 2.0 kept the lengths of release 1.1, with
other flops in each chain. In release 2.1 the core chains are five flops
longer each, so the polarity of each core chain's ``scan_out`` is the
opposite of release 2.0's. Release 2.2 keeps release 2.1's lengths. Its
102 spare flops are in no chain, so a top's test program sees none of them.

Sign-off timed ``shift`` with +537 ps of setup slack at SS. Its hold figures are
those of the hold table, whose worst path is a scan path.

Views
-----

The views of release 2.2 lie under ``build/cbuf/views``, built by ``make
views`` (part of ``make backend`` and ``make signoff``) from the routed
database. The abstract and the six Liberty models are also committed, under
``views/2.2``, and the sign-off configuration ``signoff/cbuf_1200.toml``
compares the committed files with the rebuilt ones (``rebuilt``). Each
committed file starts with a comment that names its release and the script
that wrote it. The netlist, GDS and SPEF are not committed. The views of
releases 1.0, 1.1, 2.0 and 2.1 are committed under ``views/1.0``,
``views/1.1``, ``views/2.0`` and ``views/2.1``, and are rebuilt from their
commits (releases section).

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 26 14 44

   * - view
     - file
     - made by
     - content
   * - GDS
     - ``cbuf.gds``
     - ``gds``, ``views``
     - The routed block, merged with the cells' layout. The macros' cells are
       empty, since the kit has no layout for them.
   * - LEF
     - ``cbuf.lef``
     - ``views``
     - Outline, signal and supply pins, obstructions of the outline on every
       layer that the block uses, with the keep-out square left open below
       M5, and OVERLAP shapes of the notched outline. ``make views`` checks
       the square and the pin edges.
   * - Liberty, ``func``
     - ``cbuf_func_SS.lib``, ``cbuf_func_TT.lib``, ``cbuf_func_FF.lib``
     - ``views``
     - Timing models, one corner a session, from the SDC without its driving
       cells, with each corner's nominal conditions. ``make views`` compares
       each with the routed netlist and its SPEF. The minimum periods pass
       through the macros and are estimates.
   * - Liberty, ``shift``
     - ``cbuf_shift_SS.lib``, ``cbuf_shift_TT.lib``, ``cbuf_shift_FF.lib``
     - ``views``
     - The same for scan shift (below).
   * - netlist
     - ``cbuf.v``
     - ``route``, ``views``
     - The final flat netlist with the scan chains stitched.
   * - SPEF, SS, TT and FF
     - ``cbuf_SS.spef``, ``cbuf_TT.spef``, ``cbuf_FF.spef``
     - ``views``
     - Parasitics of all nets. The kit has one set of RC rules, so the three
       differ only in rounding.
   * - SDC, ``func`` and ``shift``
     - ``cbuf_func.sdc``, ``cbuf_shift.sdc``
     - ``views``
     - The block's constraints in plain SDC, which a top's timer reads alone:
       they open and source no file, and carry the periods as numbers (since
       releases 3.0.1 and 4.0; ``make views`` reads each one alone with the
       abstract and timing models). Each port budget is a number in ps against the
       clock port, with the latency of the register nearest the mean clock
       arrival on the routed tree and the tree's common-path credit folded
       in. Every ``-max`` holds at SS, and every ``-min`` at the corner that
       makes hold hardest (FF for inputs, SS for outputs). ``make views``
       compares each port's slack with the block's own SDC. The numbers are
       resolved on the routed tree of the build that writes them.

Scan shift is timed at the top from Liberty. Each corner has a shift-mode model,
written in the same session and from the same SPEF as the functional model,
from the shift SDC (10 ns clocks, ``scan_en`` and ``test_mode`` at 1) without
its driving cells. The top loads it in its shift mode in place of the
functional model. It then sees the setup and hold of ``scan_in`` and the
clock-to-output of ``scan_out`` against the block's own clock tree, while the
shift paths inside the block stay signed off in the block.
On the 1.333 GHz grade from release 4.1 the top also sees the setup and hold
of ``scan_en`` against both clocks, and the model check compares them
against each clock as well as at the worst of the two.

The model check's worst difference, the model's figure less the flat one,
over both modes and every check of each port group (run 17 layout, ``make
views``). The tolerance is 2 ps or 2% of the figure, whichever is larger.
``scan_en`` and ``test_mode`` are untimed on both sides.

.. list-table:: Timing models against the routed netlist (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - port group
     - SS
     - TT
     - FF
   * - ``core_rst_n``
     - 0.00
     - 0.00
     - 0.00
   * - ``noc_drain_data``
     - +0.25
     - +0.27
     - +0.26
   * - ``noc_drain_ready``
     - 0.00
     - 0.00
     - 0.00
   * - ``noc_drain_valid``
     - +0.13
     - +0.20
     - +0.14
   * - ``noc_fill_data``
     - -0.01
     - -0.01
     - -0.01
   * - ``noc_fill_ready``
     - +0.09
     - +0.21
     - +0.08
   * - ``noc_fill_valid``
     - 0.00
     - 0.00
     - 0.00
   * - ``noc_rst_n``
     - 0.00
     - 0.00
     - 0.00
   * - ``pe_op_credit``
     - 0.00
     - 0.00
     - 0.00
   * - ``pe_op_data``
     - +0.25
     - +0.39
     - +0.38
   * - ``pe_op_valid``
     - -0.15
     - +0.31
     - +0.16
   * - ``pe_wb_data``
     - +0.01
     - +0.01
     - -0.01
   * - ``pe_wb_ready``
     - +0.11
     - +0.29
     - +0.36
   * - ``pe_wb_valid``
     - 0.00
     - 0.00
     - 0.00
   * - ``scan_in``
     - 0.00
     - 0.00
     - 0.00
   * - ``scan_out``
     - +0.43
     - +0.38
     - +0.37

Two properties of the models matter at the top:

* The clock-to-output arcs are written without derates, while setup and hold
  already include them. The top must derate the instance by 5% on cell delays,
  as any cell, and must not add a check derate.
* The arcs of ``core_rst_n`` and ``noc_rst_n`` count the clock latency of the
  reset synchronizers (202 ps for ``core_rst_n`` at SS, midway between its
  early and late arrival), although the SDC bounds the release with that
  latency ignored. A top that applies a latency-free bound through the model
  is optimistic by that much.

What sign-off covered
---------------------

The whole sign-off run of ``signoff/cbuf_1200.toml`` with ``--record`` on
the layout of run 17 ended in ``SIGNOFF PASS cbuf_1200`` and gave the
figures of run 17, with the power goal of the sustained run met. The
project's checks of the final layout passed on the same layout.

.. list-table:: Covered (run 17)
   :header-rows: 1
   :widths: 34 66

   * - area
     - result
   * - setup, ``func`` at SS, 0.833 ns
     - +43.5 ps worst slack on extracted parasitics (estimate on macro paths)
   * - hold at SS and FF, ``shift`` setup
     - in the hold table and the scan section
   * - NoC clock and crossings
     - met, every crossing bounded to one core period (0.833 ns)
   * - static drop and power
     - in the drop table; power in the sustained run 91.94 mW against the
       goal of 95.0 mW
   * - DRC, LVS, routing
     - clean, 0 router violations
   * - function
     - the sign-off bench passes all twelve runs on the RTL, the synthesized
       and the final netlist; every own bench of the RTL checks that each
       macro's clock pulses exactly in its selected cycles
   * - coverage and mutants
     - 100% of lines and 99.76% of branches, 29 of 30 mutants and 20 of 20
       control mutants caught
   * - own checks on the final layout
     - scan shift through all 16 chains, four-state simulation with no
       control output unknown after reset, the latency bench, SLVT share
       4.7%, floorplan, layers, keep-out and pin sides, no 256x128 macro,
       and the spare clusters' contents, places, coverage, ties, open
       outputs and flop clocks
   * - views
     - the abstract's keep-out square and pin edges, its pins, supply pins
       and keep-out against release 1.1's abstract, and every timing model
       against the routed netlist with its SPEF (``make views``)

Not covered:

* Sign-off found nothing to judge in frozen, antenna (the kit has no antenna
  rules), levels and faults.
* Sign-off measures power and drop over the sustained run only. The whole
  workload's figure is the flow's estimate.
* Timing covers ``func`` and ``shift`` only. No mode times scan capture.
* Sign-off does not compare the Liberty views with the layout. The
  project's own check does, at one point of each table (``make views``).
* The macros have typical-only views and no layout. Their timing and power
  are estimates, and DRC and LVS do not see inside them.
* Current density and dynamic drop are not judged.
* The jittered synchronizer model is a bench model of two or three edges a
  change, not a silicon measurement. The credit grid runs outside CI.

Known weaknesses
----------------

* The sign-off mutant check leaves one survivor. Mutant 8 releases the core
  reset on the NoC side one cycle sooner, which only moves the recovery cycle
  that the interface leaves open.
* The FIFO reset handshake waits six NoC edges after a reset of both domains.
  That wait rests on the core clock rising at least once in every NoC cycle,
  which holds in both modes of this block.
* Hold at FF is +14.0 ps on the block alone, and +12.5 ps with inputs
  driven faster than by the SDC's driving cell (hold table), up from
  +5.6 ps in release 2.1.
* The spares cover what the open weaknesses foresee, one small fix a
  cluster. A fix that needs more cells than a cluster near its registers
  holds, or a cell type it lacks (a clock gate above all), needs the base
  layers again. No metal-only fix has been made with them yet.
* The power saving of the two idle index banks (about 6.5 mW) holds only
  while no indices load during a stream (releases section).
* Flat timing across a hierarchy does not apply, since the block is one flat
  level.
* The OVERLAP shapes of the abstract reach a top's placer only through a
  technology LEF that defines the OVERLAP layer (keep-out section).
* The arcs of ``core_rst_n`` and ``noc_rst_n`` count the clock latency of the
  reset synchronizers (views section).
* The model check compares each table at one point only, with an ideal input
  slew, a 4 fF load and an ideal clock at the port.
* In releases 2.2 and 3.0, ``scan_en`` and ``test_mode`` are held by case
  analysis in both modes, so no model has an arc for them and the switch
  between shift and capture is not timed. The 1.333 GHz grade times
  ``scan_en`` in ``shift`` from release 4.1 (scan section).
