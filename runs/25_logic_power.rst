Run 25: the logic's share
=========================

After the prefix cut (run 24) the grade drew 95.081 mW, 0.08 mW over its
goal. This run takes the three ideas of the plan's second lever in turn,
from run 23's per-unit table, and judges each before it enters the
flow: registers that load in few cycles of a stream but take every edge,
hold buffers on paths that toggle in ``func``, and sizing recovery after the
tree.

Registers that take every edge
------------------------------

Run 23 lists 507 flops with an enable mux in the netlist. Those of the
command unit load once a packet (dictionaries, step terms, threshold, run
range and product, run and output fields, beat addresses) and drew
0.49 mW in ``u_cmd``'s registers, almost all of it at their clock pins. The
stream controller's queued and active run fields load once a run and drew
about 0.085 mW. On the grade, ``BANK_GATES`` puts the command unit's
registers behind six clock gates (commit 06bc48c) and the run fields behind
one (commit ecbb5d4). Each register keeps its enable, so the logic is the
same with the gate open, and the gate also opens for the synchronous reset
where the register has one. On the 1.2 GHz levels the clocks stay the core
clock, and ``cbuf_1200``'s synthesized netlist is unchanged byte for byte
after each commit.

Commit 06bc48c, the cut and the command unit's gates, went through the
whole flow and sign-off's power check like run 24:

.. list-table::
   :header-rows: 1

   * - figure
     - prefix cut (run 24, 32dc3d9)
     - with the command unit's gates (06bc48c)
   * - power in the window at TT
     - 95.081 mW
     - 94.789 mW
   * - ``u_cmd``, sequential and clock gates
     - 0.489 and 0.002 mW
     - 0.087 and 0.005 mW
   * - ``u_cmd`` in all
     - 0.509 mW
     - 0.107 mW
   * - the logic
     - 20.347 mW
     - 20.085 mW
   * - clock tree
     - 3.473 mW, 576 buffers
     - 3.554 mW, 638 buffers
   * - hold buffers
     - 2,324, 0.517 mW
     - 2,186, 0.510 mW
   * - spare clusters; their cells' power
     - 87; 0.268 mW
     - 97; 0.296 mW
   * - setup at SS in ``func`` after the hold ECO
     - +21.0 ps
     - +38.6 ps

The gates give 0.40 mW in ``u_cmd``. The whole logic fell by 0.26 mW,
because the new placement moved the rest: the tree grew by 62 buffers,
partly for the six new gated branches, and the spare cover grew to 97
clusters, since more endpoints fell under 170 ps at placement. The stream
controller's gate came in with the closure run (run 26), which gives the
grade's final figures.

Hold buffers on toggling paths
------------------------------

Run 23 traced each chain of hold buffers to the pin where it ends. The 216
buffers on scan paths draw 0.014 mW in ``func``, since a scan input
toggles only as often as the flop before it, and the 956 on data paths
draw 0.252 mW. A buffer on a data path holds a real hold margin between
the skewed clocks of its two flops, so removing it needs a smaller skew,
not a cheaper buffer. None was removed.

Sizing recovery after the tree
------------------------------

The power recovery of the router's repair was tried on release 4.0's
database after the tree (``tree_repair.odb``), with sign-off's activity of
the window set on every pin and the power read at SS before and after.
It was given all spare slack, without the spare reach rule:

.. code-block:: text

   before: worst slack max 28.39    Total 6.92e-02 W
   Resized 1403 instances: 253 up, 0 up match, 1150 down, 0 VT
   Rebuilt 168 cones of logic
   after:  worst slack max 14.26    Total 6.91e-02 W
   endpoints (func, SS) under 25 ps: 0 before, 52 after; under 50 ps: 70 before, 301 after
   endpoints (func, SS) under 100 ps: 563 before, 610 after

It saved about 0.14 mW at SS, less at TT, while taking the worst endpoint
from +28.4 to +14.3 ps and 231 more endpoints under 50 ps. The rule
of the design review (row 50) keeps every endpoint at +100 ps or more unless
a spare cluster stands within about 10 um, and at +25 ps or more inside
that cover. Under that rule the recovery could only touch paths with more
than 100 ps, which hold well under the 0.14 mW, so it was not put into the
flow. With the same options and a setup margin of 100 ps, the repair took
every endpoint under 100 ps for a violation, tried to mend them and gave
up, changing nothing.

Result
------

The register gates are the second lever. The sizing recovery and the hold
buffers are recorded as judged and left out. Neither saving depends on the
bench's data: a packet register loads once a packet, and a run field once a
run, whatever the data.
