Sign-off of both levels, flat timing and scan shift
===================================================

Whole ``signoff run`` of the partition (with ``--record``, which wrote
``runs/signoff.csv``) and of the top, on the layouts of records 04 and 05 with
the top's setup repair margin, followed by the project's own flat timing and
scan shift simulation on the two final netlists and their extracted
parasitics.

Partition:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 13 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  antenna      1 of 1 items passed, 27 s
   PASS  crossings    2 of 2 items passed, 42 s
   PASS  bench        15 of 15 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  macros       11 of 11 items passed, 71 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  corners      12 of 12 items passed, 74 s
   PASS  electrical   19 of 19 items passed, 74 s
   PASS  slack        42 of 42 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 94 s
   PASS  exceptions   3 of 3 items passed, 130 s
   PASS  clocks       10 of 10 items passed, 130 s
   PASS  constrained  19 of 19 items passed, 133 s
   PASS  sdc          20 of 20 items passed, 133 s
   PASS  routing      6 of 6 items passed, 248 s
   PASS  power        3 of 3 items passed, 252 s
   FAIL  gatesim      14 of 24 items passed, 256 s
   PASS  ir           2 of 2 items passed, 302 s
   PASS  rtl          7 of 7 items passed, 303 s
   FAIL  mutants      1 of 2 items passed, 332 s
   PASS  lvs          11 of 11 items passed, 342 s
   PASS  drc          3 of 3 items passed, 872 s
   N/A   levels       no macro is a hardened block with a gds and no netl
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not co

Top:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  crossings    3 of 3 items passed, 80 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        42 of 42 items passed, 91 s
   PASS  corners      12 of 12 items passed, 92 s
   PASS  macros       11 of 11 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 228 s
   PASS  exceptions   3 of 3 items passed, 228 s
   PASS  constrained  19 of 19 items passed, 228 s
   PASS  sdc          21 of 21 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 234 s
   PASS  power        4 of 4 items passed, 312 s
   PASS  routing      6 of 6 items passed, 358 s
   PASS  ir           2 of 2 items passed, 390 s
   FAIL  equiv        5 of 6 items passed, 393 s
   FAIL  rtl          5 of 6 items passed, 405 s
   PASS  lvs          11 of 11 items passed, 563 s
   FAIL  mutants      1 of 2 items passed, 908 s
   FAIL  drc          3 of 4 items passed, 1865 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, worst mode and corner
     - +0.735 ns
     - +0.032 ns
   * - hold slack
     - +0.090 ns
     - +0.098 ns
   * - clock latency, skew
     - 1.53 ns, 0.19 ns
     - 2.47 ns, 0.36 ns
   * - placed cells, utilization
     - 29,797, 74.0%
     - 30,825 (the top's own), 91.5% with the partitions
   * - power on the workload
     - 35.0 mW
     - 45.9 mW (partitions by their Liberty only)
   * - static IR drop
     - 0.17% (share 2.0%)
     - 0.28% (share 1.0%)
   * - router violations
     - 0
     - 0

The top's first run of this layout read setup at -0.043 ns on
``u_slot_timer.view_last_cycle_q`` to ``u_switch_points.g_carrier[19].open_q``,
against +0.351 ns in the flow. The flow extracts at nominal capacitance and
sign-off's slow corner at 12% more, which matters on the strip's long nets, so
the top's ECO now repairs setup against a 0.45 ns margin (+0.380 ns in the
flow, +0.032 ns at sign-off).

What failed and why:

* Partition ``mutants``: 24 of 30 (25 of 30 in a later run of the same draw
  with the bench's reset start changed), against 26; the survivors are listed
  in signoff/pending.
* Partition ``gatesim``: from one random start (seed 3) the loop status read
  a value that reset had not cleared. The bench held both resets low from
  time 0, so a synchronizer that started low never gave a falling edge, and
  registers behind idle clock gates never saw their asynchronous reset in
  simulation. The bench now starts with both resets released for four
  cycles, and sets its own monitor state again at time 0.
* Top ``mutants``: 22 of 30 against 26.
* Top ``equiv`` and ``rtl``: 24 of 920 macro inputs differ, the scan inputs
  of partitions 1 to 3, which the layout feeds through lockup latches
  between the partitions' clock trees and the top's own segment, while the
  RTL chains the partitions directly.
* Top ``drc``: 520 markers of NW.b1 (PWell under 1.8 um between two
  N-wells of different nets) along the top edge of the gate-schedule SRAM,
  where the cell rows stopped 2 um short of it. The top's macro halo is now
  5 um, as in the partition (which is clean).
* Top ``levels`` and ``record``: the partition had not passed a whole run,
  and the top had no recorded figures yet.

After these fixes (bench reset start, sharper mutant tests, the 5 um row
halo at the top) the partition's whole run gave SIGNOFF PASS with 28 checks,
mutants 26 of 30 and gatesim 24 of 24, and the top's whole run passed drc
(1,997 s), mutants 26 of 30, gatesim, slack (+0.032 ns setup, +0.098 ns hold)
and 26 checks in all, with ``equiv`` and ``rtl`` open for the scan inputs.
Both runs wrote their figures to ``runs/signoff.csv``.

Flat timing (``make flat-timing``, both final netlists with each instance's
SPEF, slow and fast corners, both modes): worst setup -0.076 ns at the slow
corner in ``func`` on the same top path as above, hold met everywhere (+0.311
ns slow, +0.076 ns fast). The script's per-instance budget lines report input
arrivals up to 4.5 ns after the mean clock against the 1.5 ns budget; they
include the reset and test pins, which the budget does not cover, and are not
yet reconciled with the whole-design figures, so the partition constraint set
is not confirmed by this run.

Scan shift (``scripts/scan_shift`` on both final netlists): all 8 chains
shift a 0011 pattern with ``test_mode`` and ``scan_en`` at 1, and no domain is
reset while shifting.
