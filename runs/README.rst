Runs
====

One row for each run of the flow that decided something. Slack is at the
SS corner in ``func`` with 5% OCV (10% on the macros) and the SDC's
uncertainty, with ideal clocks until the clock tree is built. Area is the
placed standard-cell and macro area. A dash means that the run did not
reach the stage that gives the figure.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 9 9 8 9 8 21

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 01
     - c9fde64
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 25,116 cells, 4,138.5 um2
   * - 02
     - 829718f
     - placement
     - 0 (worst +68.5)
     - 0
     - \-
     - \-
     - \-
     - 26,912 cells, 13,681 um2, 55.1%
   * - 03
     - 79793a3
     - routed, whole sign-off
     - 0 (worst +68.5)
     - 0
     - +4.5 (FF)
     - 0
     - 1,341 (grid)
     - 34,150 cells, 57.8%
   * - 04
     - cd1b9fd
     - routed, SIGNOFF PASS
     - 0 (worst +76.8)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 33,508 cells, 57.5%
   * - 05
     - ce923ce
     - routed, SIGNOFF PASS
     - 0 (worst +52.0)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 39,354 cells, 58.9%
   * - 06
     - c3d552a
     - routed, SIGNOFF PASS
     - 0 (worst +50.9)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 33,329 cells, 57.0%
   * - 07
     - 5eceb86
     - release 1.0, clean ``make signoff`` and ``--release``
     - 0 (worst +50.9)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 33,329 cells, 57.0%
   * - 08
     - 323e669
     - ECO 1 on the routed layout of 1.0, SIGNOFF PASS
     - 0 (worst +50.9)
     - 0
     - +13.2 (FF)
     - \-
     - 0
     - 33,333 cells, 57.0%
   * - 09
     - 7020703
     - release 1.1, clean ``make signoff`` and ``--release``
     - 0 (worst +50.9)
     - 0
     - +13.2 (FF)
     - \-
     - 0
     - 33,333 cells, 57.0%
   * - 10
     - 9965736
     - 0.833 ns: placement and clock tree
     - 0 (worst +48.3; +41.1 with the tree)
     - 0
     - +12.2 (tree)
     - \-
     - \-
     - 30,807 cells, 56.0%
   * - 11
     - 439d4db
     - 0.833 ns: routed, SIGNOFF PASS
     - 0 (worst +55.7)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 33,924 cells, 57.5%
   * - 12
     - 01eb15a
     - release 2.0, clean ``make signoff`` and ``--release``
     - 0 (worst +55.7)
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 33,924 cells, 57.5%
   * - 13
     - d7a53e0
     - release 2.0's power in the sustained run (sign-off power and ir)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 33,924 cells, 57.5%; 106.03 mW
   * - 14
     - 16ad02d
     - gated memory clocks: routed, SIGNOFF PASS
     - 0 (worst +25.7)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 34,230 cells, 57.6%; 91.55 mW
   * - 15
     - ef6c318
     - release 2.1, clean ``make signoff`` and ``--release``
     - 0 (worst +25.7)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 34,230 cells, 57.6%; 91.55 mW
   * - 16
     - 3ee45ee and the hooks
     - router commands in hooks; routed, layout of release 2.1
     - 0 (worst +25.7)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 34,230 cells, 57.6%; final DEF, netlist and abstract equal to 2.1's
   * - 17
     - 99ad45a
     - spare cells; routed, whole sign-off and ``--record``
     - 0 (worst +43.5)
     - 0
     - +14.0 (FF)
     - 5 edges at the last global route
     - 0
     - 34,461 cells (714 spares), 57.8%; 91.94 mW
   * - 18
     - 530e2d8
     - release 2.2, clean ``make signoff`` and ``--release``; release 2.1
       rebuilt beside the lock
     - 0 (worst +43.5)
     - 0
     - +14.0 (FF)
     - 5 edges at the last global route
     - 0
     - 34,461 cells (714 spares), 57.8%; 91.94 mW
   * - 19
     - 2d463a1
     - compact derivative; two outlines routed, whole sign-off and
       ``--record``
     - 0 (worst +55.1)
     - 0
     - +13.9 (FF)
     - 1 edge at the last global route
     - 0
     - 34,939 cells (784 spares), 64.6%; 91.93 mW; die 25,796 um2
   * - 20
     - 8d2f5f3
     - release 3.0, clean ``make signoff`` of both levels and ``--release``
       of both
     - 0 (worst +55.1; +43.5 for ``cbuf_1200``)
     - 0
     - +13.9 (FF)
     - 1 edge at the last global route
     - 0
     - as runs 19 and 17, rebuilt byte for byte
   * - 21
     - 9ce15bb
     - 1.333 GHz grade at 0.750 ns; families, three builds for the spare
       cover, whole sign-off and ``--record``
     - 0 (worst +29.7)
     - 0
     - +14.1 (FF)
     - 3 edges in the last pass of the last global route
     - 0
     - 34,866 cells (1,162 spares), 57.9%; 98.82 mW; die 28,666 um2
   * - 22
     - 1a6ffae
     - release 4.0 (and 3.0.1), clean ``make signoff`` of the three levels
       and ``--release`` of each
     - 0 (worst +29.7; +43.5 and +55.1 for the 1.2 GHz levels)
     - 0
     - +13.9 (FF; +14.1 for ``cbuf_1333``)
     - as runs 21, 19 and 17
     - 0
     - as runs 21, 19 and 17, rebuilt byte for byte
   * - 23
     - f34cd38
     - release 4.0's layout rebuilt, sign-off's power and drop alone
     - as run 21
     - 0
     - as run 21
     - 0
     - \-
     - as run 21; 98.82 mW in the window
   * - 24
     - 32dc3d9
     - the prefix cut, routed, sign-off's power and drop alone
     - 0 (+21.0 after the hold ECO)
     - 0
     - +14.3 (FF)
     - 0
     - \-
     - 27,952 synthesized cells; 95.08 mW
   * - 25
     - 06bc48c
     - the command unit's register gates, routed, sign-off's power and drop
       alone
     - 0 (+38.6 after the hold ECO)
     - 0
     - +14.0 (FF)
     - 0
     - \-
     - 94.79 mW
   * - 26
     - 4c0cbc0
     - release 4.1, whole sign-off with ``--record``
     - 0 (worst +44.5)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 35,492 cells, 58.3%; 94.76 mW
   * - 27
     - ec5eab2
     - release 4.1, clean ``make signoff`` of the three levels
     - 0 (worst +44.5)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - run 26's layout, byte for byte
   * - 28
     - 94bdca0
     - release 4.1.1, clean ``make signoff`` of the three levels
     - 0 (worst +43.5, +55.1, +44.5)
     - 0
     - +14.0, +13.9, +14.1 (FF)
     - 0
     - 0
     - the layouts of runs 17, 19 and 26, byte for byte
   * - 29
     - eabf275, f1e0416
     - ECO 2 in metal on the three routed layouts, whole sign-off of each
       ECO configuration with ``--record`` (eabf275), and a clean ``make
       signoff`` of the six levels (f1e0416)
     - 0 (worst +43.5, +55.1, +44.5)
     - 0
     - +14.0, +13.9, +14.1 (FF)
     - 0
     - 0
     - the cells and places of runs 17, 19 and 26; 11, 11 and 12 spares in
       use, 20, 20 and 21 nets routed again

Slack of runs 03 to 09, 11 and 12 is the sign-off command's, on extracted
parasitics; that of run 10 is the placer's and the tree repair's. Runs 01
to 09 are at 0.937 ns, runs 10 to 20 at 0.833 ns (the 1.2 GHz grade), and
run 21 at 0.750 ns (the 1.333 GHz grade) with releases 2.2 and 3.0 rebuilt
at 0.833 ns. ``signoff.csv`` holds the main figures of run 06 under
``cbuf``, those of run 08 under ``cbuf_eco1``, those of run 17 under
``cbuf_1200``, those of run 19 under ``cbuf_1200_compact`` and those of run
21 under ``cbuf_1333``, those of run 29 under ``cbuf_1200_eco2``,
``cbuf_1200_compact_eco2`` and ``cbuf_1333_eco2``, written
by the sign-off command's ``--record`` option, for its record check. Run 08 routed eight nets again
by an incremental global route, which printed no overflow figure, and a
detailed route with 0 violations.

Records:

* ``01_first_synthesis.rst``: cell count and the issue-buffer depth.
* ``02_first_placement.rst``: the first placement at the real clock.
* ``03_first_full_pass.rst``: clock tree, routing and the first whole sign-off.
* ``04_grid_drc.rst``: the power via stacks narrowed to clear DRC.
* ``05_second_review.rst``: the second review's cases, four RTL fixes and
  the rebuilt block.
* ``06_hold_and_handshake.rst``: scan chains along the clock tree, the hold
  ECO, the reset handshake's wait after a start, and the frozen outline.
* ``07_release_1_0.rst``: release 1.0 from a clean checkout.
* ``08_eco1.rst``: the case of two core resets in one hold of the fill FIFO
  failing on release 1.0, and ECO 1, which fixes it on the routed layout
  of release 1.0.
* ``09_release_1_1.rst``: release 1.1 from a clean checkout, with both
  configurations.
* ``10_grade_1200_placement.rst``: release 1.1's RTL placed at 0.833 ns,
  the path families closest to failing, and the M9 straps fixed at their
  places in release 1.1.
* ``11_grade_1200_signoff.rst``: the layout of release 2.0 through routing
  and the whole sign-off at 0.833 ns, with clock insertion before and after
  and power beside release 1.1's.
* ``12_release_2_0.rst``: release 2.0 from a clean checkout.
* ``13_release_2_0_power.rst``: release 2.0's power over the sustained run
  and the whole workload, per memory and per unit, with each memory's
  selects.
* ``14_gated_memory_clocks.rst``: each memory's clock gated by its select,
  the decompressor's line read stage, four ways of clocking the gates, and
  the whole sign-off with power before and after.
* ``15_release_2_1.rst``: release 2.1 from a clean checkout.
* ``16_portable_flow.rst``: the router's own commands moved into hooks, and
  the layout of release 2.1 rebuilt byte for byte.
* ``17_spare_cells.rst``: 51 spare clusters placed by a cover of the
  registers and near endpoints, the spare flops on their clock trees, and the
  NoC drain family recovered at the drain output register's clock.
* ``18_release_2_2.rst``: release 2.2 from a clean checkout, and release 2.1
  rebuilt beside the current lock.
* ``19_compact_derivative.rst``: the level ``cbuf_1200_compact``, release 2.2
  kept byte for byte, two outlines under the 25,800 um2 cap placed, routed
  and compared, the spare plan of the derivative and its closure.
* ``20_release_3_0.rst``: release 3.0 from a clean checkout, both levels
  signed off, release 2.2's layout rebuilt byte for byte.
* ``21_grade_1333.rst``: the level ``cbuf_1333`` and each level's design
  file, release 2.2's RTL at 0.750 ns with its path families against the
  plan's forecast, the grade's spare cover from its own timing after the
  tree, its closure and views, and releases 2.2 and 3.0 rebuilt from main.
* ``22_release_4_0.rst``: release 4.0 from a clean checkout, the three
  levels signed off, releases 2.2 and 3.0 and the grade rebuilt byte for
  byte.
* ``23_power_breakdown.rst``: release 4.0's power in the window by memory
  and unit, the plan's breakdown checked, and the worst point of the drop
  map.
* ``24_prefix_cut.rst``: the prefix cut alone, before and after.
* ``25_logic_power.rst``: register gates, hold buffers on toggling paths
  and sizing recovery after the tree, each judged, with before and after.
* ``26_closure_4_1.rst``: release 4.1's closure in both modes, power by
  unit, drop and its worst point, spare coverage, and the ``scan_en``
  crossing item.
* ``27_release_4_1.rst``: release 4.1 from a clean checkout, the drop maps
  of the 1.2 GHz levels, and CI's time.
* ``28_core_reset_spacing.rst``: two core resets taken for one, the
  interface's core reset spacing and its sweeps, the port latency bounds,
  the review with its open fault and a mend tried on a copy, and release
  4.1.1 from a clean checkout.
* ``29_eco2.rst``: ECO 2, the mend of the NoC reset in a core reset's hold
  made with spare cells on the three routed layouts, the choice of the
  gate's cluster by slack, the equivalence in two steps, the review of the
  mend, and releases 2.3, 3.1 and 4.2.
