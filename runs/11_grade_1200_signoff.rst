Run 11: the layout of release 2.0 and its whole sign-off at 0.833 ns
=====================================================================

Run 11 took the placement of run 10 on through the clock tree, global and
detailed routing, the scripted hold ECO on the routed block, the GDS and the
hand-off views, then ran the whole sign-off of ``signoff/cbuf_1200.toml``
with ``--record``. The build was made from commit 439d4db with an empty
build folder, ``make backend THREADS=8`` (under 4 minutes from synthesis to the views), then
``signoff run signoff/cbuf_1200.toml -j 8 --record`` (9.5 minutes) and
the own checks (``make ci THREADS=4``, ``make checks-final
scan-shift-final THREADS=4`` and ``make -j5 formal``).

No RTL change, no new stage and no floorplan change was made (run 10). The
macros stand where they stood in release 1.1, and the M9 straps at their
fixed places. The abstract, the six timing models and the hand-off SDC files
were written from this layout, and ``views/2.0`` holds the abstract and the
models.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup, ``func`` SS
     - hold, worst of SS and FF
     - note
   * - placement, ideal clocks
     - +48.3 ps
     - \-
     - 30,807 cells, 56.0%
   * - clock tree and its repair
     - +41.1 ps
     - +12.2 ps
     - propagated clocks
   * - global route, hold repaired to 12 ps
     - +42.5 ps
     - +9.3 ps
     - 0 overflow; tightest gcell 116% over 0.2% of the die
   * - routed, before the hold ECO
     - +49.2 ps
     - +5.9 ps
     - 0 router violations
   * - hold ECO on the routed block
     - +49.2 ps
     - +14.4 ps
     - 552 cells added, 1,080 nets routed again, 0 violations after
   * - final report, extracted
     - +48.5 ps
     - +14.4 ps
     - 33,924 cells, 57.5%, 4.4% SLVT

Global route ended without overflow after three extra iterations. The
congestion map (``images/11_congestion.png``, ``make final-maps``) shows two
vertical bands of higher use; the tightest gcell, at (45.6, 106.0) um, asks
116% of what detailed routing can fill, and 0.2% of the die lies above 100%.
Detailed routing therefore started with timing met and no overflow, and
ended with no violation.

Sign-off
--------

``signoff run signoff/cbuf_1200.toml -j 8 --record`` on this build:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=1073 bench_op_per_kcycle=1000 bench_wb_per_kcycle=1000
     bench_drain_burst=514 synth_cells=27559 die_area_um2=28666 core_area_um2=25761
     cell_area_um2=5991.5 wire_length_um=3.4711e+05 power_mw=94.91 period_ns=0.833
     setup_slack_ns=0.055661 hold_slack_ns=0.014157 timed_endpoints=39274
     exceptions=14 excepted_endpoints=1150 max_delays_ns=0.833
   SIGNOFF PASS cbuf_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check had nothing to compare, since ``signoff.csv`` held no
``cbuf_1200`` rows before this run. It now holds them, beside those of
release 1.0 (``cbuf``) and 1.1 (``cbuf_eco1``), which stay as the records
of those releases.

Timing, sign-off slack on extracted parasitics (worst path of each):

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 40

   * - check
     - SS
     - TT
     - FF
     - worst path at SS
   * - setup, ``func``
     - +55.7 ps
     - +201.6 ps
     - +276.3 ps
     - ``noc_drain_ready`` to ``u_drain_fifo.rd_data[33]``
   * - hold, ``func``
     - +34.2 ps
     - +21.7 ps
     - +14.2 ps
     - a scan link in ``u_cmd``; at FF a scan link in ``u_issue``
   * - setup, ``shift``
     - +523.1 ps
     - +621.3 ps
     - +673.6 ps
     - ``u_fill_fifo`` entry to ``rd_data[79]``
   * - hold, ``shift``
     - +34.2 ps
     - +21.7 ps
     - +14.2 ps
     - as in ``func``
   * - recovery, ``func``
     - +154.6 ps
     - +239.7 ps
     - +287.0 ps
     - ``core_rst_n`` to the core reset synchronizer

At TT and FF the worst setup path is the delta table read through the
requantize-and-add into a lane's weight register, the family that run 10
found closest after placement.

Closure targets of the grade:

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - target
     - limit
     - run 11
   * - setup at SS, 0.833 ns, locked uncertainties
     - 0 ps or more
     - +55.7 ps
   * - hold at SS and FF
     - +8 ps or more at FF
     - +34.2 ps at SS, +14.2 ps at FF
   * - hold buffers
     - 2,500 at most
     - 2,394 (196 scan, 1,526 functional, 672 port)
   * - static drop, each rail
     - 2%
     - 0.90% VDD, 0.71% VSS, at ``g_lane[0]``'s delta table (estimate)
   * - routing, DRC, LVS
     - clean
     - 0 router violations; sign-off drc, lvs and routing pass
   * - SLVT share
     - 32% at most
     - 4.4%
   * - cells
     - 41,250 at most (1.5 times 27,500)
     - 27,541 synthesized (buffers and ties aside); 33,924 routed
   * - pins and outline against release 1.1
     - equal
     - ``make views``: pin compatibility PASS, 704 pins and 769 shapes

Utilization, wire length and power:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run 08)
     - release 2.0 (run 11)
   * - cells, routed
     - 33,333
     - 33,924
   * - utilization, routed
     - 57.0%
     - 57.5%
   * - cell area (sign-off)
     - 5,867.1 um2
     - 5,991.5 um2
   * - wire length (sign-off)
     - 338,976 um
     - 347,112 um
   * - power on the workload, TT (estimate)
     - 87.8 mW
     - 94.9 mW
   * - of it in the macros
     - \-
     - 87.3 mW
   * - static drop, VDD and VSS (estimate)
     - 0.82% and 0.64%
     - 0.90% and 0.71%

Power grew by 8.2%, less than the clock's 12.5%, since the workload's
energy is mostly the macros' reads and writes, which the sign-off bench
makes in a fixed number of cycles. The drop grew with it.

Clock insertion and skew
------------------------

The mean insertion at the registers, each taken midway between its early
and late arrival, and the spread over all registers, from the flow's final
report on extracted wires, for release 1.1 (run 08, whose
tree is that of release 1.0) and release 2.0. Sign-off's ``clocks`` check
reads 200.7 ps for the core clock's mean arrival at SS and 162.6 ps for the
NoC clock's, with a port skew of 13.7 ps against its bound of 41.65 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - clock
     - corner
     - insertion, 1.1
     - insertion, 2.0
     - skew, 1.1
     - skew, 2.0
   * - ``core_clk``
     - SS
     - 217.2 ps
     - 198.4 ps
     - 41.4 ps
     - 33.7 ps
   * - ``core_clk``
     - TT
     - 165.4 ps
     - 154.3 ps
     - 33.6 ps
     - 25.6 ps
   * - ``core_clk``
     - FF
     - 137.4 ps
     - 130.9 ps
     - 30.2 ps
     - 21.7 ps
   * - ``noc_clk``
     - SS
     - 126.3 ps
     - 161.8 ps
     - 12.1 ps
     - 9.0 ps
   * - ``noc_clk``
     - TT
     - 94.9 ps
     - 124.9 ps
     - 10.4 ps
     - 7.6 ps
   * - ``noc_clk``
     - FF
     - 78.2 ps
     - 105.1 ps
     - 10.4 ps
     - 7.2 ps

The SDC's 5% derate applies to the tree on both ends of a path, late on
one and early on the other, so a tree shorter by 18.8 ps at SS gives back
up to 1.9 ps of setup and hold on paths whose ends share none of that
part. The NoC clock's tree
is longer by 35.5 ps at SS; its paths have 1.25 ns and keep their margin.
The flow changed nothing in the tree's settings for this grade, so these
differences come from building the tree again on the new placement.

Own checks
----------

All passed on this build:

.. code-block:: text

   make ci THREADS=4
     reset_twice: 41 of 41 runs pass  (and 41 of 41 for each of the five other reset cases)
     FIGURE index_to_operand_cycles 5
     FIGURE writeback_to_line_cycles 5
     operand port short of full rate as expected: 931 windows per 1000 cycles   (depth 5)
     the reset cases fail on the naive FIFO with every seed
     the reset handshake check fails on the broken FIFO: 223 early hold ends
     check_faults: 4 of 4 cases failed as expected   (memory map)
     16 of 16 chains pass after 1384 cycles at 10.0 ns   (placed netlist; 15 of 16 on the cut chain)
   make checks-final scan-shift-final THREADS=4
     16 of 16 chains pass after 1384 cycles at 10.0 ns   (final netlist)
   make -j5 formal
     fill            PASS       183.07 s
     drain           PASS       228.92 s
     fill_recovery   PASS       196.11 s
     drain_recovery  PASS       426.87 s
     fill_old        FAIL        37.93 s   (the FIFO before eca8337 must fail)

``make views`` compared each timing model with the routed netlist and its
SPEF within 0.44 ps at every port group, both modes and all three corners,
and the abstract with ``views/1.1/cbuf.lef``: the two files differ only in
the abstract's first comment line. In the FF timing-view session, whose SDC
leaves the driving cells out, the worst hold is +13.4 ps (+3.7 ps in
release 1.0).

The scan chains keep the lengths of release 1.1 (627 and 628 on the NoC
clock, 558 and 559 alternately on the core clock), with other flops in
them.

What this run does not cover
----------------------------

* It is not the release run: release 2.0 is signed off from a clean
  checkout with ``make signoff`` and ``--release`` in run 12.
* Timing and power figures that touch the macros rest on their
  typical-only views and are estimates.
* The mutant check leaves survivor 8, as in releases 1.0 and 1.1 (README).
