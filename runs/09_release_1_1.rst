Run 09: release 1.1
===================

Release 1.1 is commit 7020703: the RTL, constraints and flow of release 1.0,
ECO 1 as patches and a scripted stage under ``eco/``, its sign-off
configuration ``signoff/cbuf_eco1.toml``, the committed abstracts under
``views/``, and the records of run 08. A clean clone of that commit, beside
the locked limits, with an empty build folder and an empty HOME, ran
``make signoff THREADS=8``. It rebuilt the layout of release 1.0 from the
committed files, ran its whole sign-off and its own checks, then applied
ECO 1 to that routed database, ran the ECO's whole sign-off and its own
checks: 67.5 minutes in all, with exit status 0. The sign-off command was
then run with ``--release`` on the ECO's configuration on the same build.

Both rebuilt layouts are those of run 08: the final DEF of release 1.0 and
the final DEF, netlist and hand-off SDC files of the ECO came out equal,
byte for byte, to those built at 323e669, and every figure that the record
check compares came out equal to ``signoff.csv`` in both configurations.

Sign-off
--------

``make signoff`` on 7020703, release 1.0's configuration:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=27398 ... wire_length_um=3.3898e+05 power_mw=87.756
     setup_slack_ns=0.050863 hold_slack_ns=0.013174
   SIGNOFF PASS cbuf: 30 passed; not applicable: frozen, antenna, levels, faults

and ECO 1's configuration:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=27460 ... wire_length_um=3.3898e+05 power_mw=87.757
     setup_slack_ns=0.050863 hold_slack_ns=0.013174
   SIGNOFF PASS cbuf_eco1: 31 passed; not applicable: antenna, levels, faults

``signoff run signoff/cbuf_eco1.toml --release -j 8`` on the same build,
19.8 minutes:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cbuf_eco1: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``release: true``), with
verdict PASS and no check left out. ``signoff/pending`` is empty.

The project's own checks, run by ``make signoff`` after each sign-off run,
all passed. On release 1.0:

.. code-block:: text

   16 of 16 chains pass after 1382 cycles at 10.0 ns
   the reset cases fail on the naive FIFO with every seed
   the reset handshake check fails on the broken FIFO: 109 early hold ends
   reset_drain fails with the drain room one entry over and one under
   check_floorplan: PASS on build/cbuf/final.def
   check_abstract: PASS on build/cbuf/views/cbuf.lef
   timing_model: PASS, 186 group checks within the tolerance and 30 untimed on both sides
   view_sdc: PASS func and shift, 18 port groups, 698 ports timed

On ECO 1:

.. code-block:: text

   release 1.0 fails reset_twice with seeds 1 to 40 and plain, and the extended reset_core
   reset_twice: 41 of 41 runs pass   (and 41 of 41 for each of the five other reset cases)
   the reset handshake check fails on the broken FIFO: 239 early hold ends
   16 of 16 chains pass after 1384 cycles at 10.0 ns
   check_floorplan: PASS on build/cbuf_eco1/final.def
   check_abstract: PASS on build/cbuf_eco1/views/cbuf.lef
   timing_model: PASS, 186 group checks within the tolerance and 30 untimed on both sides
   view_sdc: PASS func and shift, 18 port groups, 698 ports timed

The hand-off SDC files of release 1.1 (``build/cbuf_eco1/views``) were
resolved on the ECO's routed clock tree by this run, and equal those of
run 08.

What the release does not cover
--------------------------------

* ``make formal`` is not part of ``make signoff``. Its proofs passed on the
  patched copy built at 323e669, whose RTL and patches are those of this
  commit (run 08).
* The points of the design review left open in the README stay open: the
  six-edge wait has no edge to spare, and a four-state power-up at its
  minimum length can leave a core side unknown.
* Timing and power figures that touch the macros rest on their
  typical-only views and are estimates.
