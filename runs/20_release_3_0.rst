Run 20: release 3.0 from a clean checkout
=========================================

Release 3.0 is commit 8d2f5f3. A clean clone of it beside the locked limits
and sign-off bench, with an empty build folder and an empty HOME, ran ``make
signoff THREADS=8``, which builds and signs off both levels one after the
other. It ended with exit status 0 after 44.1 minutes.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS final.def: build/cbuf/final.def equals the release, sum 59d993c14f0cbe5b
   PASS final.v: build/cbuf/final.v equals the release, sum 0cdb230d2766efc3
   layout_sums: PASS, final layout equal to views/2.2/layout.sha256 byte for byte
   PASS  rebuilt      11 of 11 items passed, 7 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cbuf_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults

* ``cbuf_1200`` rebuilt release 2.2's final DEF and final netlist byte for
  byte, so the routed database from which a metal-only fix of release 2.2
  starts comes out of main unchanged. Its abstract and timing models equal
  ``views/2.2`` and its abstract still matches ``views/1.1`` in every pin and
  strap (``pin_compat: PASS, 704 pins, 769 shapes``).
* ``cbuf_1200_compact`` rebuilt run 19's final DEF byte for byte, and its
  eleven hand-off files equal ``views/3.0`` under ``[[rebuilt]]``.
* The record check compared all 19 figures of each level with
  ``runs/signoff.csv``.

The own checks passed on both final layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ``cbuf_1200``
     - ``cbuf_1200_compact``
   * - benches of the RTL, reset cases at 40 seeds
     - pass (run with this level)
     - shared
   * - floorplan, layers and keep-out on the final DEF
     - PASS
     - PASS
   * - floorplan check on the three bad spare copies
     - 3 of 3 fail
     - 3 of 3 fail
   * - macros, SLVT share
     - PASS, PASS
     - PASS, PASS
   * - scan shift of the final netlist
     - 16 of 16 chains
     - 16 of 16 chains
   * - release 2.2's layout sums
     - PASS
     - \-
   * - pin compatibility with release 1.1, bad copies
     - PASS, 3 of 3 fail
     - \-
   * - cell name, bad copies
     - \-
     - PASS, 4 of 4 fail
   * - pin order against release 2.2, bad copies
     - \-
     - PASS, 3 of 3 fail

The sign-off command's ``--release`` run on the same build then passed for
both levels, with the release bars set and nothing open
(``signoff/pending`` does not exist):

.. code-block:: text

   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS cbuf_1200_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives ``"release": true`` and no check left unrun. The runs took
14.9 and 12.0 minutes on 8 threads.

Commits after 8d2f5f3 add this record, the runs table's row and the README's
naming of the release commit; none changes RTL, constraints, flow, sign-off
configuration or views.

CI, ``.ci/run`` on a clean clone of 9e36712 with an empty HOME, passed in
12.8 minutes: the RTL and bench checks once, then each level's flow to
placement, own checks with their bad inputs, release 2.2's placed layout
sums with the moved-strap build failing them, the scan shift, and each
level's lock and early sign-off runs.
