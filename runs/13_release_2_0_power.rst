Run 13: release 2.0's power in the sustained run
================================================

The grade's limits now take power and IR drop over the workload's sustained
run, 287.0 to 412.0 ns, the 150 core cycles in which both PE ports run at
full rate, and set a goal of 95.0 mW there. This run measures release 2.0
against that window. The layout is release 2.0's, rebuilt from d7a53e0 with
``make gds THREADS=8`` (the build of run 12). Sign-off's power check ran
twice on it with ``--only power``: once with the limits of the grade as they
now stand, with the window, and once with the limits file of d7a53e0, which
has none and averages the whole workload. The window's run also ran ``ir``.
Neither run saw the lock check, and neither is a sign-off.

Power at TT
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - whole workload, 905.66 ns
     - sustained run, 287.0 to 412.0 ns
   * - power
     - 94.91 mW
     - 106.03 mW
   * - in the 18 memories
     - 87.33 mW
     - 87.99 mW
   * - sequential, combinational, clock
     - 3.23, 1.94, 2.41 mW
     - 7.37, 7.42, 3.25 mW
   * - leakage
     - 2.42 mW
     - 2.42 mW
   * - static drop, VDD and VSS
     - 0.90% and 0.71% (run 11)
     - 0.91% and 0.71%

The memories' share is the kit model's figure for each instance plus the
specification's per-macro figure, which sign-off adds to every instance
whatever it does: 2.0 mW for each 256x64, 1.2 mW for each 256x32 and 0.5 mW
for each 64x21, 26.8 mW in all. Both rest on views that are typical only,
so every power and drop figure here is an estimate.

Per memory
----------

From ``power/instances.tsv`` of each run, through ``scripts/power_units.py``.
Of each memory's 3.36 to 3.54 mW, 3.23 mW is internal power at the clock
pin, 1.345 pJ on each edge, both edges, at 1.2 GHz, whether the memory is
selected or not. Leakage is 0.129 mW each. Reads and writes add at most
0.17 mW (index bank 0).

.. list-table::
   :header-rows: 1

   * - memory
     - whole workload
     - sustained run
     - selects in the sustained run
   * - ``u_index.g_bank[0]``, ``[1]``
     - 3.393, 3.373 mW
     - 3.539, 3.441 mW
     - 74, 73 of 150
   * - ``u_index.g_bank[2]``, ``[3]``
     - 3.353, 3.353 mW
     - 3.357, 3.357 mW
     - 0, 0
   * - ``g_lane[L].u_base``, each of four
     - 3.357 to 3.358 mW
     - 3.376 to 3.379 mW
     - 147
   * - ``g_lane[L].u_delta``, each of four
     - 3.356 mW
     - 3.371 to 3.373 mW
     - 147
   * - ``g_act[0]``: prefix, line_lo, line_hi (read buffer)
     - 3.362, 3.369, 3.365 mW
     - 3.408, 3.447, 3.426 mW
     - 147, 74, 74
   * - ``g_act[1]``: prefix, line_lo, line_hi (write buffer)
     - 3.373, 3.371, 3.361 mW
     - 3.408, 3.421, 3.385 mW
     - 150, 135, 131
   * - all 18, kit model only
     - 60.53 mW
     - 61.19 mW
     - 2,034 of 2,700 (75.3%)

The selects are the cycles with ``ce`` high whose rising edge lies in the
window. They were counted by the macro clock check
(``tb/cbuf_macro_clock_check.sv``) bound into release 2.0's RTL, checked out
at d7a53e0, on the plain bench with ``+test=workload +period_ns=0.833
+select_from_ns=287.0 +select_to_ns=412.0``. Release 2.0's wrappers gate
nothing, so the check's clock-pulse faults are expected there and only its
select counts were read. The bench's clock runs at 0.834 ns, since its half
period rounds to 417 ps, so the window holds 150 cycles.

Logic by unit
-------------

Cells with a generated name count to the unit of the nearest named cell
that they drive, through hold, port and clock buffers. Nine cells that
drive no unit (0.000 mW) are left unassigned.

.. list-table::
   :header-rows: 1

   * - unit
     - whole workload
     - sustained run
   * - compressor
     - 0.772 mW
     - 4.141 mW
   * - decompressor
     - 0.641 mW
     - 3.793 mW
   * - clock tree
     - 2.374 mW
     - 3.180 mW
   * - issue unit
     - 0.669 mW
     - 1.867 mW
   * - decode lanes
     - 0.405 mW
     - 1.852 mW
   * - skip unit
     - 0.501 mW
     - 1.016 mW
   * - command unit, FIFOs, stream controller
     - 1.584 mW
     - 0.986 mW
   * - hold and port buffers
     - 0.424 mW
     - 0.770 mW
   * - activation and index buffers, top level
     - 0.212 mW
     - 0.435 mW
   * - all logic
     - 7.58 mW
     - 18.04 mW

What it means
-------------

Of the window's 106.0 mW, 58.1 mW is the memories' clock pins, and a
quarter of those edges reach a memory that neither reads nor writes. A
clock that reaches each memory only in its selected cycles would keep
2,034 of the 2,700 edges, about 14.3 mW less, or about 91.7 mW. Two index
banks are idle in the window only because the locked workload loads no
indices while it streams, so their 6.5 mW of that saving is smaller in
operation that loads the next run's indices during the stream. The logic
cannot give the rest: all of it is 18 mW in the window, and the
specification's per-macro figures, 26.8 mW, do not depend on the design.
Release 2.1 gates each memory's clock with its select (run 14).
