Run 15: release 2.1
===================

Release 2.1 is commit ef6c318: the gated memory clocks and the
decompressor's line read stage in ``rtl/``, the gate placement and leaf
gates of the clock tree in ``flow/``, the bench check of the memory clocks
and the case ``prefix_last``, the flow's power estimate, the views under
``views/2.1`` that ``signoff/cbuf_1200.toml`` compares, and the records of
runs 13 and 14. A clean clone of that commit, beside the locked limits and
sign-off bench, with an empty build folder and an empty HOME, ran ``make
signoff THREADS=8``: it rebuilt the layout from the committed files, ran
the whole sign-off and the own checks on the final layout, in 25.9
minutes, with exit status 0. The sign-off command was then run with
``--release`` on the same build, in 14.6 minutes.

The rebuilt layout is that of run 14: the synthesized netlist, the final
DEF and netlist, the abstract, the functional SS model, the final report,
the hold buffer count, the scan chain list and the flow's power report came
out equal, byte for byte, to those of run 14's build. Every figure that the
record check compares came out equal to ``signoff.csv``.

Sign-off
--------

``make signoff THREADS=8`` on ef6c318:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/cbuf_1200.toml --release -j 8`` on the same build:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives ``release: true`` and nothing left out. The own checks
that ``make signoff`` ran after the sign-off all passed: the benches of
``make test``, with the macro clock check clean on all 18 memories in every
run of the RTL, the gate and prefix copies failing as they must, and
``prefix_last`` passing plain and with jittered synchronizers; the six
reset cases with seeds 1 to 40 and plain synchronizers, 246 runs; the
floorplan, 256x128 and SLVT checks of the final layout; and the scan shift
through all 16 chains of the final netlist.

CI
--

``.ci/run`` on a clean clone of 23bcbe7, the commit that records this run,
with an empty HOME, passed in 9.2 minutes: the own benches with the reset
seeds, the flow through placement, equivalence of the placed netlist, the
own checks and their bad inputs, the scan shift, and the sign-off command's
lock, design, bench, mutant and coverage checks and its early checks on the
placed DEF.

Release 2.0
-----------

A clean checkout of 01eb15a beside the current lock fails the lock check
on one file, ``signoff/cbuf_1200.limits.toml``, whose window and goal are
new (``signoff lock``: ``1 of 20 locked files are missing or changed``).
Its sign-off bench is the current one. A clean clone of 01eb15a beside
the lock, with an empty build folder and an empty HOME, ran ``make signoff
THREADS=8`` in 24.5 minutes. It rebuilt release 2.0's final DEF byte for
byte and ended in ``SIGNOFF FAIL cbuf_1200 (not signed off): 29 passed;
failed: lock``, the record check comparing all 19 figures of its own
``signoff.csv``, and every own check passed; ``make signoff`` then exits
with status 2, as it does for releases 1.0 and 1.1 (run 12).
