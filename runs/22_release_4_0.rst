Run 22: release 4.0 from a clean checkout
=========================================

A clean clone of 1a6ffae, beside the locked limits and sign-off bench, with
an empty build folder and an empty HOME, ran ``make signoff THREADS=8``: it
built the three levels one after another, each with its whole sign-off and
its own checks. It ended with exit status 0 after 4,583 s (76.4 minutes),
against 44.1 minutes for two levels in run 20.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 8 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 8 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1333: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check compared every figure with ``runs/signoff.csv``: run 17's
for ``cbuf_1200``, run 19's for ``cbuf_1200_compact`` and run 21's for
``cbuf_1333``. The ``rebuilt`` checks compared release 2.2's abstract and
six models, release 3.0's abstract, models, netlist and GDS with release
3.0.1's SDC pair, and release 4.0's eleven views byte for byte. The grade's
final DEF and netlist equal run 21's byte for byte.

The own checks of each level passed on its final layout:

.. code-block:: text

   layout_sums: PASS, final layout equal to views/2.2/layout.sha256 byte for byte
   layout_sums: PASS, final layout equal to views/3.0/layout.sha256 byte for byte
   check_floorplan: PASS on build/cbuf/final.def
   check_floorplan: PASS on build/cbuf_1200_compact/final.def
   check_floorplan: PASS on build/cbuf_1333/final.def
   handoff_sdc: PASS, 2 hand-off SDC files read alone with the abstract and timing models

The hand-off SDC check passed for each level and failed on release 3.0's
SDC as released; the scan shift passed through all 16 chains of each final
netlist. The benches ran at both periods, ``cbuf_1200``'s at 0.833 ns and
``cbuf_1333``'s at 0.750 ns, each with the 246 reset runs:

.. code-block:: text

   build/bench/0.833/test/reset_seeds.txt: reset_both to reset_drain, 41 of 41 runs pass each
   build/bench/0.750/test/reset_seeds.txt: reset_both to reset_drain, 41 of 41 runs pass each
   shared edges: 250 of 917 launches on an edge of the receiving clock, 0 faults    (0.750 ns)
   the shared-edge bench fails the late synchronizer on 250 shared edges            (0.750 ns)
   shared edges: 3 of 875 launches on an edge of the receiving clock, 0 faults      (0.833 ns)
   the shared-edge bench fails the late synchronizer on 3 shared edges              (0.833 ns)

The sign-off command's ``--release`` runs on the same build:

.. code-block:: text

   signoff run signoff/cbuf_1200.toml --release           648 s, exit 0
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/cbuf_1200_compact.toml --release   444 s, exit 0
   SIGNOFF PASS cbuf_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff run signoff/cbuf_1333.toml --release           442 s, exit 0
   SIGNOFF PASS cbuf_1333: 30 passed; not applicable: frozen, antenna, levels, faults

Each ``report.json`` gives the verdict ``PASS``, ``release`` true and no check
left out, so nothing is open for any of the three levels. Release 4.0 is
1a6ffae, which is also release 3.0.1.

After the release, ``views/4.0/layout.sha256`` holds the SHA-256 sums of the
grade's placed DEF, final DEF and final netlist at 8 threads, written by
``scripts/layout_sums.py`` from a build equal to this one, so that CI checks
the grade's placed DEF and ``make signoff`` its final files, as for releases
2.2 and 3.0.
