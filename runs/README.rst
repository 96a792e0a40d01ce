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

Slack of runs 03 to 09 is the sign-off command's, on extracted parasitics.
``signoff.csv`` holds the main figures of run 06 under ``cbuf`` and those
of run 08 under ``cbuf_eco1``, written by the sign-off command's
``--record`` option, for its record check. Run 08 routed eight nets again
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
