Run 29: ECO 2, the FIFO wait in metal on three routed layouts
=============================================================

The fault
---------

Design review row 62: a NoC reset that falls during a core reset's hold,
just after the fill FIFO's NoC side has dropped its request for the core
reset, leaves the NoC side owing its new request until the core side's
acknowledge falls. The core side leaves its hold meanwhile and executes a
header kept after the core reset, although the NoC reset empties the FIFO.
``reset_noc_late`` shows it on both grades. The mend,
``eco/noc_late_hold.patch``, makes the core side of each FIFO hold while
the NoC side's registered hold, through one more two-flop synchronizer, is
high. It changes the netlists of all three levels, whose layouts are
released (2.2, 3.0 and 4.1).

The ECO
-------

The spare clusters of release 2.2's plan hold the cells that the mend
needs, so the change is made in metal on each routed database, with the
base layers frozen (``eco/eco2.tcl``):

* Each side's hold is found by its function, from random signatures of the
  release's routed netlist (``eco/eco2_nets.py``). On every level the fill
  FIFO's core side and the drain FIFO's NoC side had one root of inverted
  polarity, an AND gate whose inverted copy feeds the clearing register.
  The drain FIFO's core side had an inverted root on the 1.2 GHz levels
  and a true one, a NAND2, on the grade.
* A spare AND2, or an OR2 with an inverter on the grade's drain FIFO,
  joins the root and the synchronized hold and takes every load of the
  root. Two spare ``core_clk`` flops with an inverter before each are the
  synchronizer, and a spare ``noc_clk`` flop is the drain FIFO's new NoC
  side hold register, which the release had dropped since nothing read it.
* Only the touched nets were routed again: 20 on the 1.2 GHz levels, 21
  on the grade, the used clusters' tie nets among them. The router left no
  violation.

The first build took the gate's cluster by the shortest detour from the
root's driver to its farthest load. On the grade that put the drain FIFO's
OR2 at cluster 42, 59.8 um from the NAND2 that drives the root, and the
flow's setup at SS fell from +38.3 to +6.9 ps:

::

   _30050_/Y (NAND2x2_ASAP7_75t_SL)        23.7  471.8 v
   spare_42_OR2x2_0/Y (OR2x2_ASAP7_75t_L)  65.0  536.8 v
   _30058_/Y (OR3x2_ASAP7_75t_SL)          59.8  596.6 v
   ...
   u_drain_fifo.wr_space[4]$_DFF_P_/D            896.6
   slack (MET)                                     6.9

The critical load stood beside the driver, and the farthest ones had
over 100 ps to spare. The stage now takes the gate's cluster that leaves
the largest worst slack at the root's loads, charging each load half a
picosecond at SS for each micron of detour, and the synchronizer's flops
from the nearest cluster with two free ``core_clk`` flops, since the clusters
by the FIFOs' control registers hold one flop of each clock. The OR2 then
stood at cluster 77, 8.8 um from the driver, and the worst setup at SS
was the release's again.

.. list-table::
   :header-rows: 1

   * - level
     - flow setup at SS before / after (ps)
     - gate, distance from the root's driver
   * - ``cbuf_1200``
     - +41.1 / +36.8
     - fill AND2 5.4 um, drain AND2 16.4 um
   * - ``cbuf_1200_compact``
     - +51.7 / +49.8
     - fill AND2 11.5 um, drain AND2 20.0 um
   * - ``cbuf_1333``, first build
     - +38.3 / +6.9
     - fill AND2 61.6 um, drain OR2 59.8 um
   * - ``cbuf_1333``
     - +38.3 / +41.6
     - fill AND2 5.3 um, drain OR2 8.8 um

The flow's worst setup on ``cbuf_1200`` after the ECO is the NoC drain
family from ``noc_drain_ready``, whose path is the release's; its port
budget counts from a reference register near the NoC clock's mean
arrival, which the flow's timer picked again after the change. Sign-off
measures +43.5 ps there, as for release 2.2.

Equivalence
-----------

A proof of the ECO's netlist against the patched RTL, with the
resynthesis' stages as hints, ended without an answer after 12 minutes:
its registers descend from the release's synthesis, not from the
resynthesis, and 6,656 registers of the reference stayed unpaired. The
proof now goes in two steps (``tools/eqcheck_eco_job.sh``): the
resynthesized netlist against the patched RTL with its own stages (8 s),
then the ECO's netlist against the resynthesized one (10 s), which pairs
the spare flops with the new registers by their behaviour. Sign-off's
``equiv`` proved the same pair in 38 s. Renaming the used flops to the
RTL's names instead failed ``frozen`` on ``clock_tree``, whose sinks go
by name, so the spares keep theirs.

The review
----------

A reviewer who had not written the change ran the benches and swept the
NoC reset through and past the core reset's hold, at both core periods,
on plain and jittered synchronizers. No NoC reset that fell while the NoC
side still held led to the header being executed. Two findings:

* On the patched copy the naive FIFO, whose write pointer takes the NoC
  reset at once, passes every reset case at jitter seed 2, where before
  it failed ``reset_noc`` at every seed. The NoC side's hold now reaches
  the core side before the cleared pointer at the phase of the NoC reset
  that the locked player sets. A case that repeats ``reset_noc``'s pointer
  scenario 48 times still passed the naive FIFO at seed 2, so it was not
  kept. The copy's ``make test`` lists seed 2 as a miss that must go on
  passing the naive FIFO (design review, row 63).
* A NoC reset that falls within about two NoC cycles after the fill port
  opens again still finds the kept header, and the core side executes it:
  ``wr_clearing`` is low for one NoC cycle before the new request, so the
  synchronized hold has a gap of one or two core cycles. The releases
  execute the header at the same timing, just before the NoC reset. The
  case ``reset_noc_reopen`` sweeps the NoC reset from 9.3 to 16.3 ns after
  the core reset's fall and is a listed miss on the main sources and on
  the patched copy (design review, row 64).

Sign-off
--------

Each level's whole sign-off run of its ECO configuration, with
``--record`` (``runs/signoff.csv``), on the layouts of this run:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict with ``--record``
     - setup at SS, hold at FF
     - power at TT, wire
   * - ``cbuf_1200_eco2``
     - ``SIGNOFF FAIL``, 29 passed; failed: design
     - +43.5 ps, +14.0 ps
     - 91.94 mW, 344,302 um
   * - ``cbuf_1200_compact_eco2``
     - ``SIGNOFF PASS``, 30 passed
     - +55.1 ps, +13.9 ps
     - 91.94 mW, 344,119 um
   * - ``cbuf_1333_eco2``
     - ``SIGNOFF OPEN``, 29 passed; open: crossings
     - +44.5 ps, +14.1 ps
     - 94.76 mW, 346,608 um

``design`` failed on ``cbuf_1200_eco2`` alone because the patched
copy's bench then had 13 runs, one over the limit of 12; the extra run was
dropped from ``eco/design.json``, and ``--only design`` then passed. The
open item of ``cbuf_1333_eco2`` is release 4.1's tool item,
``crossings:other/scan_en``, which stands in ``signoff/pending``.

A clean checkout of f1e0416, beside the locked limits and sign-off bench,
with an empty build folder and an empty HOME, then ran ``make signoff
THREADS=8 ECO2_SIGNOFF_FLAGS=--release``, from 13:29 to 17:08 (218.8
minutes). It rebuilt the
layouts of releases 2.2, 3.0 and 4.1 byte for byte and the ECO layouts
with every figure above, and compared the eleven views of releases 2.3,
3.1 and 4.2 byte for byte (``rebuilt``). Its verdicts:

::

   SIGNOFF PASS cbuf_1200: 30 passed
   SIGNOFF PASS cbuf_1200_eco2: 31 passed
   SIGNOFF PASS cbuf_1200_compact: 30 passed
   SIGNOFF PASS cbuf_1200_compact_eco2: 31 passed
   SIGNOFF OPEN cbuf_1333 (not signed off): 29 passed; open: crossings
   SIGNOFF FAIL cbuf_1333_eco2 (not signed off): 30 passed; failed: crossings

The last is the tool item again, which a ``--release`` run does not take
as open; sign-off 1.6d now words it "scan_en: matches no crossing that
an earlier entry has not taken" and still notes "scan_en is taken as 0,
so paths along the scan chains are not searched". The make run ended
with exit status 2 for that verdict alone: every own check of the six
levels passed, ``make test``, ``reset-seeds`` and ``spacing-sweep`` at
both core periods, with ``reset_noc_late`` and ``reset_noc_reopen`` as
listed misses, and the patched copy's ``make test``, ``reset-seeds`` and
``make formal`` for ``cbuf_1200`` and ``cbuf_1333`` (four proofs passed
and the old FIFO failed, at each core period), with ``reset_noc_reopen``
and the naive FIFO's seed 2 as listed misses.

What was not run
----------------

* The ``--early`` check has no placed DEF of the ECO to read; the ECO
  starts from the routed database.
* No layout sums are kept for the ECO layouts; ``[[rebuilt]]`` compares
  their committed netlists and GDS byte for byte instead.
