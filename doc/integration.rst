Broadcloth-CBUF integration notes
=================================

``cbuf`` reaches the cluster's top as a routed hard block with its timing views
and the memory map. It is one flat level on ASAP7 with 18 SRAM macros. The PE
array connects on the west edge and the NoC on the south edge, and the block
takes two asynchronous clocks, an active-low reset for each and a scan interface
of 16 chains. What the ports carry is given in the interface note, and the
memories in the memory map.

The figures below come from run 06 (commit c3d552a): the sign-off record of that
run, and the flow's final report, DEF and hand-off views of its layout. Each
table names its source. Figures that rest on the kit's typical-only SRAM views
are marked as estimates. Each figure stands once, in a table, where a later run
replaces it.

Release 1.1
-----------

Release 1.1 is commit 7020703: ECO 1 on the routed layout of release 1.0
(run 08), with the configuration ``signoff/cbuf_eco1.toml``, signed off
from a clean checkout with ``--release`` in run 09. It changes for the top:

* Function. A further core reset while the fill FIFO's NoC side still holds
  for an earlier one loses the fill beats kept after the earlier reset, as
  the interface's Resets section states. Release 1.0 could deliver them
  after the second reset. Nothing else at the ports changes.
* Layout. Outline, pins, pin order, keep-out, supply pins, clock tree and
  the place of every cell of release 1.0 are kept (sign-off ``frozen``).
  One register and three gates are added near the south edge of the core
  and eight nets are routed again.
* Scan. The new register sits in chain 1, which has 628 flops in release
  1.1, so ``scan_out[1]`` repeats ``scan_in[1]`` as shifted in, no longer
  inverted. The other chains are as in the scan chain table.
* Timing. Setup and hold at every corner and mode are those of release
  1.0 (run 08 compares them), and the timing tables below stand for both
  releases. The port budgets of the hand-off SDC move by up to 0.1 ps,
  since the NoC clock leaf of the fill FIFO gained a sink.
* Views. ``make eco-backend`` builds the ECO's views under
  ``build/cbuf_eco1/views`` as ``make views`` builds those of release 1.0
  under ``build/cbuf/views`` (views section). The abstract and the six
  Liberty models of each release are committed under ``views/1.0`` and
  ``views/1.1``; the netlist, GDS and SPEF are not committed and are built
  by make.

Outline and pins
----------------

The die is the block's outline. The core sits inside a margin that carries the
M8 and M9 supply ring. Signal pins stand on the west and south edges only.

.. list-table:: Outline (run 06, final DEF and LEF view)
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
     - 52.2% of the core at the floorplan, 57.0% routed (final report)

The signal pins lie on the die edge, at x = 0 on the west and at y = 0 on the
south. Each PE lane ``i``
has its 25 pins together, lane 0 southmost, and runs from south to north through
``pe_op_data[17i]`` to ``pe_op_data[17i+16]`` and then ``pe_wb_data[8i]`` to
``pe_wb_data[8i+7]``. The four handshake pins take a gap between lanes 7 and 8.

.. list-table:: Signal pins (run 06, LEF view), in order along the edge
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
keeps each net's straps at most 25 um apart.

.. list-table:: Supply pins on M9 (run 06, LEF view)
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
the block alone on the workload at TT (0.7 V), fed at all its M9 pin shapes held
ideal at the supply, since the configuration names no other sources. What the
block used leaves the rest of the 2% to the top's grid down to these pins.

.. list-table:: Static drop (run 06, sign-off ir and power)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - VDD
     - VSS
   * - limit, both levels together
     - 2%
     - 2%
   * - block, ideal M9 pins (estimate)
     - 0.82% (5.7 mV)
     - 0.64% (4.5 mV)
   * - left for the top's grid
     - 1.18% (8.3 mV)
     - 1.36% (9.5 mV)
   * - block power on the workload, TT (estimate)
     - 87.8 mW, about 125 mA
     -

The drop and the power are estimates, because the macros' power comes from
their typical-only views and the per-macro figures of the specification.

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
     - 0.937 ns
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
     - 579 ps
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
     - the release reaches the synchronizers within 937 ps

``noc_drain_ready`` is the one input that drives logic before a register. It
enables the drain output register in the same cycle.

.. list-table:: Clock insertion at the registers (run 06 layout, final report, both modes)
   :header-rows: 1
   :widths: 14 10 22 20 20 14

   * - clock
     - corner
     - mean insertion
     - spread, all registers
     - port registers from the mean
     - bound, 5% of the period
   * - ``core_clk``
     - SS
     - 217.2 ps
     - 41.4 ps
     - 14.2 ps
     - 46.9 ps
   * - ``core_clk``
     - TT
     - 165.4 ps
     - 33.6 ps
     - 9.1 ps
     - 46.9 ps
   * - ``core_clk``
     - FF
     - 137.4 ps
     - 30.2 ps
     - 9.7 ps
     - 46.9 ps
   * - ``noc_clk``
     - SS
     - 126.3 ps
     - 12.1 ps
     - 7.4 ps
     - 62.5 ps
   * - ``noc_clk``
     - TT
     - 94.9 ps
     - 10.4 ps
     - 5.6 ps
     - 62.5 ps
   * - ``noc_clk``
     - FF
     - 78.2 ps
     - 10.4 ps
     - 5.4 ps
     - 62.5 ps

A top keeps the budgets only when its own interface registers are clocked at
the block's mean arrival. Its clock tree must therefore reach the block's clock
pin earlier than those registers by the mean insertion. The Liberty views carry
that insertion as clock-tree-path arcs of each clock pin. A difference between
the two arrivals moves the whole budget by the same amount, and on hold it
counts in full.

The flow repairs hold to 12 ps, on global routes and once more on the routed
block, because a block's hold reads worse under a top's clock tree by the
allowance in the hold table. The input ports also lean on the SDC's driving
cell: in the session that writes the FF timing view, whose SDC leaves the
driving cells out, the worst hold is +3.7 ps. The top's timing judges its own
drivers, since the Liberty views hold each input's hold time against its clock
pin.

.. list-table:: Hold (run 06)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS
     - FF
   * - worst hold slack, sign-off
     - +34.1 ps
     - +13.2 ps
   * - left under a top's clock tree, 4 to 6 ps less
     - +28.1 to +30.1 ps
     - +7.2 to +9.2 ps
   * - worst hold slack without driving cells at the inputs, as in the
       timing view session of FF
     - \-
     - +3.7 ps

Slack figures include the macros' paths, timed through their typical view with
a 10% derate at every corner. The worst setup path of run 06 starts at
``noc_drain_ready``, and the worst hold path at FF ends at
``u_compress.writeback[46]`` from ``pe_wb_data[46]``.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop synchronizer in each domain that it reaches, and
``core_rst_n`` reaches the NoC domain as well. The top may therefore release
them at any time relative to either clock. In ``func``, ``test_mode`` must be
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
     - no minimum (below)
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
its reset pin. The benches drive core reset pulses of 200 ps up to one
``core_clk`` cycle and NoC reset pulses of one ``noc_clk`` cycle. The reset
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

.. list-table:: Scan chains (run 06 layout)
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
     - 627
     - inverted
   * - 2
     - ``core_clk``
     - 558
     - as shifted in
   * - 3
     - ``core_clk``
     - 559
     - inverted
   * - 4
     - ``core_clk``
     - 558
     - as shifted in
   * - 5
     - ``core_clk``
     - 559
     - inverted
   * - 6
     - ``core_clk``
     - 558
     - as shifted in
   * - 7
     - ``core_clk``
     - 559
     - inverted
   * - 8
     - ``core_clk``
     - 558
     - as shifted in
   * - 9
     - ``core_clk``
     - 559
     - inverted
   * - 10
     - ``core_clk``
     - 558
     - as shifted in
   * - 11
     - ``core_clk``
     - 559
     - inverted
   * - 12
     - ``core_clk``
     - 558
     - as shifted in
   * - 13
     - ``core_clk``
     - 559
     - inverted
   * - 14
     - ``core_clk``
     - 558
     - as shifted in
   * - 15
     - ``core_clk``
     - 559
     - inverted

In release 1.1 chain 1 has 628 flops and its ``scan_out`` is as shifted in
(Release 1.1 section).

Sign-off timed ``shift`` with +647 ps of setup slack. Its hold figures are
those of the hold table, whose worst path is a scan path.

Views
-----

The views of release 1.0 lie under ``build/cbuf/views``, built by ``make
views`` (part of ``make backend``) from the routed database. Those of release
1.1 lie under ``build/cbuf_eco1/views``, built by ``make eco-backend`` from
the ECO's routed database. Both are built by ``make signoff`` from a clean
checkout. The abstract and the six Liberty models of each release are also
committed, under ``views/1.0`` and ``views/1.1``, and each release's sign-off
configuration compares the committed files with the rebuilt ones
(``rebuilt``). The netlist, GDS and SPEF are not committed.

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
       they source no file. Each port budget is a number in ps against the
       clock port, with the latency of the register nearest the mean clock
       arrival on the routed tree and the tree's common-path credit folded
       in. Every ``-max`` holds at SS, and every ``-min`` at the corner that
       makes hold hardest (FF for inputs, SS for outputs). ``make views``
       compares each port's slack with the block's own SDC. The numbers are
       resolved on the routed tree of the build that writes them; those of
       release 1.1 were resolved in the clean ``make signoff`` of run 09 on
       the ECO's database, and equal those of run 08.

Scan shift is timed at the top from Liberty. Each corner has a shift-mode model,
written in the same session and from the same SPEF as the functional model,
from the shift SDC (10 ns clocks, ``scan_en`` and ``test_mode`` at 1) without
its driving cells. The top loads it in its shift mode in place of the
functional model. It then sees the setup and hold of ``scan_in`` and the
clock-to-output of ``scan_out`` against the block's own clock tree, while the
shift paths inside the block stay signed off in the block.

The model check's worst difference, the model's figure less the flat one,
over both modes and every check of each port group (run 06 layout, ``make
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
     - +0.34
     - +0.30
     - +0.20
   * - ``noc_drain_ready``
     - 0.00
     - 0.00
     - 0.00
   * - ``noc_drain_valid``
     - +0.16
     - +0.17
     - +0.19
   * - ``noc_fill_data``
     - +0.01
     - +0.01
     - -0.01
   * - ``noc_fill_ready``
     - +0.33
     - +0.20
     - +0.18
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
     - +0.30
     - +0.32
     - +0.37
   * - ``pe_op_valid``
     - -0.10
     - +0.14
     - +0.22
   * - ``pe_wb_data``
     - +0.01
     - -0.01
     - +0.01
   * - ``pe_wb_ready``
     - +0.12
     - +0.22
     - +0.29
   * - ``pe_wb_valid``
     - 0.00
     - 0.00
     - 0.00
   * - ``scan_in``
     - -0.01
     - 0.00
     - -0.01
   * - ``scan_out``
     - +0.43
     - +0.45
     - +0.35

Two properties of the models matter at the top:

* The clock-to-output arcs are written without derates, while setup and hold
  already include them. The top must derate the instance by 5% on cell delays,
  as any cell, and must not add a check derate.
* The arcs of ``core_rst_n`` and ``noc_rst_n`` count the clock latency of the
  reset synchronizers (190 ps for ``core_rst_n`` at SS), although the SDC
  bounds the release with that latency ignored. A top that applies a
  latency-free bound through the model is optimistic by that much.

What sign-off covered
---------------------

The whole sign-off run with ``--record`` on commit c3d552a ended in
``SIGNOFF PASS cbuf: 28 passed`` and gave the figures of run 06. The
project's checks of the final layout passed on the same layout.

.. list-table:: Covered (run 06)
   :header-rows: 1
   :widths: 34 66

   * - area
     - result
   * - setup, ``func`` at SS
     - +50.9 ps worst slack on extracted parasitics (estimate on macro paths)
   * - hold at SS and FF, ``shift`` setup
     - in the hold table and the scan section
   * - NoC clock and crossings
     - met, every crossing bounded to one core period
   * - static drop and power
     - in the drop table
   * - DRC, LVS, routing
     - clean, 0 router violations
   * - function
     - the sign-off bench passes all twelve runs on the RTL, the synthesized
       and the final netlist
   * - coverage and mutants
     - 100% of lines and 99.75% of branches, 29 of 30 mutants and 20 of 20
       control mutants caught
   * - own checks on the final layout
     - scan shift through all 16 chains, four-state simulation with no
       control output unknown after reset, the latency bench, SLVT share
       2.8%, floorplan, layers, keep-out and pin sides, no 256x128 macro
   * - views
     - the abstract's keep-out square and pin edges, and every timing model
       against the routed netlist with its SPEF (``make views``)

Not covered:

* Sign-off found nothing to judge in frozen, antenna (the kit has no antenna
  rules), rebuilt, levels and faults.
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
* Hold at FF is +13.2 ps on the block alone, and less again at inputs driven
  faster than by the SDC's driving cell (hold table).
* Flat timing across a hierarchy does not apply, since the block is one flat
  level.
* The OVERLAP shapes of the abstract reach a top's placer only through a
  technology LEF that defines the OVERLAP layer (keep-out section).
* The arcs of ``core_rst_n`` and ``noc_rst_n`` count the clock latency of the
  reset synchronizers (views section).
* The model check compares each table at one point only, with an ideal input
  slew, a 4 fF load and an ideal clock at the port.
* ``scan_en`` and ``test_mode`` are held by case analysis in both modes, so no
  model has an arc for them and the switch between shift and capture is not
  timed.
