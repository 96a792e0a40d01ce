Run 19: the compact derivative
==============================

This run adds the level ``cbuf_1200_compact``, the 1.2 GHz block on a die of
at most 25,800 um2, beside release 2.2, which stays the level ``cbuf_1200``.
Both build from the same RTL and stage scripts. The derivative's outline
targets and settings stand in ``levels/cbuf_1200_compact.tcl``, and release
2.2's settings stay in the scripts. The specification's Compact derivative
section derives the outline.

Release 2.2 kept exact
----------------------

After the scripts learnt to read a level's settings, ``cbuf_1200`` rebuilt
release 2.2's placed DEF, final DEF and final netlist byte for byte at 8
threads. Their SHA-256 sums are committed in ``views/2.2/layout.sha256`` with
``scripts/layout_sums.py``. A build whose settings file moved the M9 strap
group at 87.6205 um east by one site (0.054 um) gave the same placed DEF,
since the strap writer snaps straps to the M9 track grid, and the check
rightly passed it. Moved by one track (0.08 um), the placed DEF differs and
the check fails, which CI now shows on every run:

.. code-block:: text

   FAIL placed.def: build/layout_sums_fault/placed.def differs from the release, sum f311906433f3bd18 against 446ef5189ced98df
   layout_sums: FAIL, 1 of the files or settings differ from views/2.2/layout.sha256

Clean checkouts of 530e2d8 (release 2.2) and ef6c318 (release 2.1) fail
``signoff lock`` on the one file that they lack:

.. code-block:: text

   fail files: 1 of 21 locked files are missing or changed: signoff/cbuf_1200_compact.limits.toml
   LOCK FAIL

First outline: release 2.2's width
----------------------------------

At the 43.2 um stack pitch a four-high stack with its end halos fits in 651
rows, so the first outline kept release 2.2's 2,427 sites and every column's
x place: 139.70 x 184.41 um, 25,762 um2, 58.4% at the floorplan. Buffer A's
stack moved to the core's top edge, and buffer B ended 2 um below the
keep-out, at 139.20 um, with 4.5 um of rows under it.

The grid script stopped on the first floorplan:

.. code-block:: text

   pdn: row 87.80 to 98.60 has no strap group inside it

With buffer A at the top edge, the rows between its halo and the keep-out
form a piece of their own, and release 2.2's group at 87.62 um lay 0.18 um
across its west end. The group moved to 89.0 um.

Placement gave +36.4 ps of setup at SS with ideal clocks, the worst family
being release 2.2's, ``noc_drain_ready`` to the drain FIFO's output register
(2 endpoints under 42 ps). Global route used 16.6% of the tracks (14.3% in
release 2.2), the most on M3 (23.4%), and its final report listed no
overflow. The routing usage map showed the demand along the index column's
pin edge and through the 1.2 um gaps between stacked macros, where the
horizontal wires cross the index column and buffer A below M5, and nothing
near a limit. The routed block kept +28.5 ps of setup at SS and +14.4 ps of
hold at FF by the flow, with 2,345 hold buffers. Its whole sign-off passed
every check but ``record`` (no row yet): setup +34.9 ps, hold +14.2 ps,
92.49 mW, drop 0.89% on VDD and 0.70% on VSS.

Of the 246 endpoints under 100 ps at SS, five stood 16.7 to 19.7 um from a
cluster, among them ``u_compress.pack_quad_size[14]`` and
``u_fill_fifo.wr_ready``, endpoints above 120 ps at placement that the tree
cost more than 20 ps. Taking endpoints up to 140 ps at placement gave 55
clusters, the farthest endpoint 9.4 um away, +37.1 ps of setup and 2,373
hold buffers. That layout signed off whole (``SIGNOFF PASS
cbuf_1200_compact``, 29 passed, with the views compared under
``[[rebuilt]]``): setup +45.5 ps, hold +13.9 ps, 92.5 mW, drop 0.92% and
0.70%, wire 348,180 um.

Second outline: the widest die under the cap
--------------------------------------------

The hold buffers, at 2,373 of 2,500, and the drain port family were the
first outline's weak points, and both pointed at the 4.5 um band under
buffer B, where the drain FIFO's output registers have to stand near their
pins. The 43.2 um pitch leaves 8.5 um spare in 682 rows, the height that
release 2.2's slice pitch would need, and 682 rows allow 2,318 sites under the
cap: 133.81 x 192.78 um, 25,796 um2. There every strip and channel is about 8%
narrower, the lane stacks stand 6.6 um above the core's bottom edge, and
buffer B ends 2 um below the keep-out with 13.1 um of rows under it. Its ten
strap groups were placed by release 2.2's rules: one in the middle of each
strip and macro column and three across the activation channel.

.. list-table:: The two outlines, with the spare plan of the first (140 ps, 9 um)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 2,427 sites x 651 rows
     - 2,318 sites x 682 rows
   * - setup at SS, placement (ideal clocks)
     - +37.2 ps
     - +57.6 ps
   * - global route usage, overflow in the final report
     - 16.7%, none
     - 16.7%, none
   * - edges short before global route's last iterations
     - 14
     - 1
   * - setup at SS after the hold ECO (flow)
     - +41.3 ps
     - +54.8 ps
   * - hold at FF after the hold ECO (flow)
     - +14.1 ps
     - +14.3 ps
   * - hold buffers
     - 2,373
     - 2,120
   * - cells
     - 35,545
     - 34,832

The narrower channels took no more routing: the demand moved but its total
and the worst layers stayed. The derivative keeps the second outline.

Spare clusters
--------------

On the second outline the first spare plan left one near endpoint 11.3 um
from a cluster (``u_fill_fifo.wr_ready``, 133 ps at placement), which later
stages had moved. Planning each endpoint within 8 um instead of 9 um gave 53
clusters, but one compressor endpoint that was not under 140 ps at
placement fell to 84 ps after the tree and the hold repair and ended 16.6 um
away (``u_compress.pack_quad_size[14]``). The taller tree costs the
derivative more than release 2.2: in the kept build the fill FIFO's
``wr_ready`` fell from 130.6 ps at placement to 64.0 ps routed. Taking
endpoints up to 170 ps, within 8 um, gave 56 clusters (784 cells, 98.8 um2)
and left every endpoint under 100 ps within 8.6 um:

.. code-block:: text

   spares: 56 clusters for 9150 registers and 412 endpoints under 170 ps, 11603 sites, the first 3.8 um from the control registers' center
   spare_reach_under_100ps 253 endpoints, farthest 8.6 um at u_drain_fifo.rd_data[106]$_DFF_P_/D

.. image:: images/19_spares.png
   :width: 420
   :alt: final placement of the derivative with its spare clusters framed

Closure
-------

The kept layout needed no fix beyond the flow's own repair and its scripted
hold ECO on the routed block (756 cells), and the routing ECO found no
violation to fix. The hold ECO took hold at FF from +6.7 to +14.3 ps.

The whole sign-off of ``signoff/cbuf_1200_compact.toml`` with ``--record``
on the kept layout ended in ``SIGNOFF PASS cbuf_1200_compact: 29 passed``,
with the hand-off views of ``views/3.0`` compared under ``[[rebuilt]]``.
Lines of its report:

.. code-block:: text

   PASS  slack        45 of 45 items passed
           setup/func/SS 0.055138 ns, noc_drain_ready to u_drain_fifo.rd_data[119]$_DFF_P_/D
           hold/func/FF 0.013932 ns, u_drain_fifo.g_entry[6].word[19]$_DFF_P_/QN to u_drain_fifo.g_entry[6].word[40]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed
           drop/VDD 0.893 % (at most 2), 6.25 mV at g_lane[2].u_lane.u_delta.u_macro (40.501, 119.904)
           drop/VSS 0.69857 % (at most 2), 4.89 mV at g_lane[2].u_lane.u_delta.u_macro (40.501, 119.904)
   PASS  power        4 of 4 items passed
           total 91.93 mW on the run test=workload, mode func, corner TT
   PASS  rebuilt      11 of 11 items passed
   PASS  goals        4 of 4 items passed
           die_area_um2 25796 (at most 25800)
   SIGNOFF PASS cbuf_1200_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Closure, release 2.2 and the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.2 (run 17)
     - derivative (this run)
   * - die, core
     - 139.70 x 205.20 um, 131.06 x 196.56 um
     - 133.81 x 192.78 um, 125.17 x 184.14 um
   * - setup, ``func``, SS / TT / FF (sign-off)
     - +43.5 / +207.6 / +268.4 ps
     - +55.1 / +220.0 / +290.6 ps
   * - hold, ``func``, SS / TT / FF (sign-off)
     - +34.8 / +21.9 / +14.0 ps
     - +35.3 / +20.9 / +13.9 ps
   * - setup, ``shift``, SS / TT / FF (sign-off)
     - +537.4 / +630.3 / +681.5 ps
     - +530.6 / +622.9 / +671.2 ps
   * - hold buffers (scan, functional, port)
     - 2,172 (199, 1,102, 871)
     - 2,179 (182, 1,263, 734)
   * - cells placed and routed, utilization, SLVT share
     - 34,461, 57.8%, 4.7%
     - 34,939, 64.6%, 4.6%
   * - wire length (sign-off)
     - 343,960 um
     - 343,860 um
   * - ``core_clk`` insertion and skew at SS (final report)
     - 203.8 ps, 26.8 ps
     - 213.0 ps, 28.0 ps
   * - ``noc_clk`` insertion and skew at SS (final report)
     - 164.0 ps, 22.8 ps
     - 122.2 ps, 21.5 ps
   * - spare clusters, registers' worst distance, near endpoints' worst
     - 51, 22.0 um, 10.4 um (286 endpoints)
     - 56, 22.1 um, 8.6 um (253 endpoints)
   * - spare leakage at TT and SS, spare flops' clock power
     - 0.86 uW, 8.3 uW, 98 uW
     - 0.94 uW, 9.1 uW, 109 uW
   * - power in the sustained run, TT (goal 95.0 mW)
     - 91.94 mW
     - 91.93 mW
   * - static drop, VDD / VSS
     - 0.91% / 0.70%
     - 0.89% / 0.70%
   * - global route usage, router violations
     - 14.3%, 0
     - 16.6%, 0

Power stays at release 2.2's. The plan expected it to fall a little with
shorter wires, but the wire length is the same within 0.1% (343,860 against
343,960 um). The ``noc_clk`` tree is 42 ps shorter at SS than release 2.2's;
we did not trace why, and its port budgets and crossings pass with it.

Hold buffers moved by up to 250 between builds whose placements differed
only in the spare clusters (2,120 to 2,373), so the 2,500 cap has about 10%
of room.

.. image:: images/19_routed.png
   :width: 300
   :alt: routed layout of the derivative

.. image:: images/19_density.png
   :width: 300
   :alt: placement density of the derivative's final layout

.. image:: images/19_usage.png
   :width: 300
   :alt: routing usage of the derivative's final layout

Unchecked
---------

* The derivative's timing and power rest on the macros' typical-only views,
  as release 2.2's do.
* The two outlines were compared on one build each; the hold buffer count
  varies between builds by more than the difference of the spare plans.
