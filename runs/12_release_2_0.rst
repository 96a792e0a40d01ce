Run 12: release 2.0
===================

Release 2.0 is commit 01eb15a: the RTL with ECO 1 folded in, the
constraints and flow at 0.833 ns from the design file, the fixed M9 straps,
the pin check against release 1.1, the sign-off configuration
``signoff/cbuf_1200.toml``, the committed abstract and models under
``views/2.0``, and the records of runs 10 and 11. A clean clone of that
commit, beside the locked limits and sign-off bench, with an empty build
folder and an empty HOME, ran ``make signoff THREADS=8``: it rebuilt the
layout from the committed files, ran the whole sign-off and the own checks
on the final layout, in 18.5 minutes, with exit status 0. The sign-off
command was then run with ``--release`` on the same build.

The rebuilt layout is that of run 11: the synthesized netlist, the final
DEF and netlist, the abstract, the hand-off SDC files, the final report,
the hold buffer count and the scan chain list came out equal, byte for
byte, to those of run 11's build at 439d4db, and the GDS equal but for the
dates that each structure carries. Every figure that the record check
compares came out equal to ``signoff.csv``.

An earlier clean clone of the same commit, made outside the project's
parent folder, had no lock beside it: its sign-off run reported the lock
check as not applicable, since it found no lock folder, and passed the
rest. That run does not count as the release; the clone beside the lock
does.

Sign-off
--------

``make signoff THREADS=8`` on 01eb15a:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/cbuf_1200.toml --release -j 7`` on the same build,
11.8 minutes (beside a CI run on other cores):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       19 of 19 items passed
   figures: bench_cycles=1073 bench_op_per_kcycle=1000 bench_wb_per_kcycle=1000
     bench_drain_burst=514 synth_cells=27559 die_area_um2=28666 core_area_um2=25761
     cell_area_um2=5991.5 wire_length_um=3.4711e+05 power_mw=94.91 period_ns=0.833
     setup_slack_ns=0.055661 hold_slack_ns=0.014157 timed_endpoints=39274
     exceptions=14 excepted_endpoints=1150 max_delays_ns=0.833
   SIGNOFF PASS cbuf_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run (``release: true``), with
verdict PASS and no check left out. ``signoff/pending`` does not exist.

The project's own checks, run by ``make signoff`` after the sign-off run,
all passed:

.. code-block:: text

   build/cbuf/reports/test/latency.log:FIGURE index_to_operand_cycles 5
   build/cbuf/reports/test/latency.log:FIGURE writeback_to_line_cycles 5
   build/cbuf/reports/test/depth6_workload.log:FIGURE op_per_kcycle 1000
   build/cbuf/reports/test/depth5_workload.log:operand port short of full rate as expected: 931 windows per 1000 cycles
   build/cbuf/reports/test/plain/reset_twice.log:BENCH PASS
   the reset cases fail on the naive FIFO with every seed
   the reset handshake check fails on the broken FIFO: 223 early hold ends
   reset_drain fails with the drain room one entry over and one under
   reset_both: 41 of 41 runs pass
   reset_pairs: 41 of 41 runs pass
   reset_twice: 41 of 41 runs pass
   reset_core: 41 of 41 runs pass
   reset_noc: 41 of 41 runs pass
   reset_drain: 41 of 41 runs pass
   check_floorplan: PASS on build/cbuf/final.def
   build/cbuf/reports/test/scan_shift_final.log:16 of 16 chains pass after 1384 cycles at 10.0 ns

Every run of the sign-off cases on the jittered bench (seeds 1 to 3) and on
plain synchronizers printed ``BENCH PASS``.

The views' checks ran inside ``make backend`` on the same build:

.. code-block:: text

   view_sdc: PASS func, 18 port groups, 698 ports timed: setup at SS within 0.5 ps, hold at SS and FF no better and within the latency difference
   view_sdc: PASS shift, 18 port groups, 698 ports timed: setup at SS within 0.5 ps, hold at SS and FF no better and within the latency difference
   view_sdc: the check failed on the functional view with the -max of pe_wb_data[5] 20 ps later
   pin_compat: PASS, 704 pins, 769 shapes equal to views/1.1/cbuf.lef
   check_faults: 3 of 3 cases failed as expected
   check_abstract: PASS on build/cbuf/views/cbuf.lef
   timing_model: PASS, 186 group checks within the tolerance and 30 untimed on both sides
   timing_model: the check failed on the model with the edited arcs of pe_op_data[100] and pe_wb_data[5]

Figures
-------

The figures of release 2.0 are those of run 11 (``11_grade_1200_signoff.rst``):
timing in both modes at SS, TT and FF, hold buffers, cells, utilization,
wire length, clock insertion and skew before and after, power at TT beside
release 1.1's, and the drop. The path families at 0.833 ns are in run 10;
no RTL change was made, so there is no list after a change.

Releases 1.0 and 1.1 against the current lock
---------------------------------------------

After the release run, clean checkouts of 5eceb86 (release 1.0) and
7020703 (release 1.1), each beside the current lock with an empty build
folder and an empty HOME, ran ``make signoff THREADS=8``: 19.2 and 37.0
minutes, each ending with exit status 2. In every configuration the lock
check was the only check that failed, and the record check compared all
19 figures with that commit's ``signoff.csv``:

.. code-block:: text

   5eceb86:
   FAIL  lock         2 of 3 items passed
           fail files: 4 of 20 locked files are missing or changed: signoff/cbuf_1200.limits.toml,
           tb/cbuf_tb_player.sv, tests/cases/reset_core.hex, tests/cases/reset_twice.hex
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL cbuf (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

   7020703:
   FAIL  lock         2 of 3 items passed
           fail files: 4 of 20 locked files are missing or changed: signoff/cbuf_1200.limits.toml,
           tb/cbuf_tb_player.sv, tests/cases/reset_core.hex, tests/cases/reset_twice.hex
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL cbuf (not signed off): 29 passed; failed: lock; not applicable: frozen, antenna, levels, faults
   FAIL  lock         1 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL cbuf_eco1 (not signed off): 30 passed; failed: lock; not applicable: antenna, levels, faults

The own checks that each ``make signoff`` ran after its sign-off passed:
scan shift through 16 chains (1382 cycles on release 1.0's layout, 1384 on
ECO 1's), the floorplan check, the abstract and timing model checks, the
naive and broken FIFO copies failing, and at 7020703 ``reset_twice`` failing
on release 1.0 and all six reset cases passing 41 of 41 runs on the ECO.

What the release does not cover
-------------------------------

* ``make formal`` is not part of ``make signoff``. Its proofs passed on the
  sources of 439d4db (run 11), whose RTL and formal files are those of this
  commit.
* The points of the design review left open in the README stay open: the
  six-edge wait has no edge to spare, and a four-state power-up at its
  minimum length can leave a core side unknown.
* Timing and power figures that touch the macros rest on their
  typical-only views and are estimates.
