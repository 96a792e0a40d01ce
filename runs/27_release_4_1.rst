Run 27: release 4.1 from a clean checkout
=========================================

A clean clone of ec5eab2, beside the locked limits and sign-off bench, with
an empty build folder and an empty HOME, ran ``make signoff THREADS=8``: it
built the three levels one after another, each with its whole sign-off and
its own checks. It ended with exit status 0 after 4,638 s (77.3 minutes).

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 8 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 8 s
   OPEN  crossings    9 of 10 items passed
         fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN cbuf_1333 (not signed off): 29 passed; open: crossings; not applicable: frozen, antenna, levels, faults

The record checks compared every figure with ``runs/signoff.csv``: run 17's
for ``cbuf_1200``, run 19's for ``cbuf_1200_compact`` and run 26's for
``cbuf_1333``. The ``rebuilt`` checks compared release 2.2's abstract and
models, release 3.0's abstract, models, netlist and GDS with release
3.0.1's SDC pair, and release 4.1's eleven views, byte for byte. The one
open item of the grade is the tool item of ``signoff/pending`` (run 26).

The own checks of each level passed on its final layout:

.. code-block:: text

   layout_sums: PASS, final layout equal to views/2.2/layout.sha256 byte for byte
   layout_sums: PASS, final layout equal to views/3.0/layout.sha256 byte for byte
   layout_sums: PASS, final layout equal to views/4.1/layout.sha256 byte for byte
   check_floorplan: PASS on build/cbuf/final.def
   check_floorplan: PASS on build/cbuf_1200_compact/final.def
   check_floorplan: PASS on build/cbuf_1333/final.def
   scan_en_arcs: PASS, setup and hold of scan_en against core_clk and noc_clk in 3 models
   16 of 16 chains pass after 1384 cycles at 10.0 ns       (each level)

The benches ran for each grade at its period, each with the 246 reset
runs, and the prefix cases failed every fault copy of their grade:

.. code-block:: text

   reset_both to reset_drain: 41 of 41 runs pass each        (0.833 ns and 0.750 ns)
   the prefix cases fail on every copy of the 1333 grade's prefix path: noflush stale dropped lone half restart
   the prefix close check fails the late flush: 13 writes after a close; the port checks end in BENCH PASS
   shared edges: 250 of 917 launches on an edge of the receiving clock, 0 faults    (0.750 ns)
   shared edges: 3 of 875 launches on an edge of the receiving clock, 0 faults      (0.833 ns)

The drop maps of the 1.2 GHz levels
-----------------------------------

Run 23 named the worst point of the grade's drop map. Those of the two
1.2 GHz levels come from this run's ``ir`` checks:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
   * - ``cbuf_1200`` (release 2.2)
     - 0.91%, at (66.6, 103.4) um, the same row end as the grade's
     - 0.70%, at a supply pin of ``g_lane[2].u_lane.u_delta`` (43.5,
       126.4) um
   * - ``cbuf_1200_compact`` (release 3.0)
     - 0.89%, at a supply pin of ``g_lane[2].u_lane.u_delta`` (40.5,
       119.9) um
     - 0.70%, at the same pin
   * - ``cbuf_1333`` (release 4.1, run 26)
     - 1.09%, at (65.2, 102.3) um
     - 0.95%, at (66.4, 102.6) um

Release 2.2 and the grade share the outline and the straps, and their VDD
worst points lie at the same place: the east end of the rows that stop at
the halo of buffer A's ``line_lo`` column, in the widest gap of the M9
grid. The drop there was 0.91% in release 2.2, 1.49% in release 4.0 and
1.09% in release 4.1. On the compact die, whose straps stand elsewhere, the worst point
of both rails is a supply pin of lane 2's delta table.

The ``--release`` runs
----------------------

The sign-off command's ``--release`` runs on the same build:

.. code-block:: text

   signoff run signoff/cbuf_1200.toml --release           718 s, exit 0
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/cbuf_1200_compact.toml --release   739 s, exit 0
   SIGNOFF PASS cbuf_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/cbuf_1333.toml --release           734 s, exit 1
   FAIL  crossings    9 of 10 items passed
         fail other/scan_en: scan_en: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL cbuf_1333 (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, levels, faults

The 1.2 GHz levels pass their release bars with nothing open. The grade's
``--release`` run fails on the one tool item alone, since a release run
takes no pending row: every other check of the grade passed, with the
record comparing all 19 figures. Release 4.1 is therefore not signed off
by the release bar while that item stands; the README says so.

CI
--

A clean clone of 3f53b14 with an empty HOME ran ``.ci/run`` alone in
1,251.7 s (20.9 minutes), exit 0, over the 20 minutes that CI must keep.
The grade's mutants and coverage had added about two minutes to the
sign-off part, which ran its runs one after another. Commit 6b9789e runs
the three parts of ``make signoff-ci`` side by side, each sign-off run into
its own folder, and a clean clone of it passed ``.ci/run`` alone in
988.9 s (16.5 minutes), exit 0:

.. code-block:: text

   cbuf_1200: 85 bench runs end in BENCH PASS
   cbuf_1333: 85 bench runs end in BENCH PASS
   reset_both to reset_drain: 41 of 41 runs pass each (both grades)

An earlier clean CI run of 4c0cbc0 failed ``prefix_reset_1333`` on the
jittered bench: the grade's sub-make of ``make ci`` had kept the parent
run's RTL list, with the 1.2 GHz grade file, because ``RTL_FILES`` was set
with ``?=``. Commit ec5eab2 sets it outright and takes the shift SDC from
the level in the same way; the layouts were not affected, since run 26's
layout was built level by level.
