First sign-off of the partition
===============================

The first whole ``signoff run`` of ``bsync_group`` on the routed partition of
record 04 (layout unchanged since), with the testbench as it stood: ten of
its twelve runs passed, and two scan-output checks and RTL assertions were
still in it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   FAIL  design       13 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  grid         7 of 7 items passed, 19 s
   PASS  antenna      1 of 1 items passed, 28 s
   PASS  crossings    2 of 2 items passed, 38 s
   FAIL  bench        8 of 11 items passed, 38 s
   ERROR coverage     1 of 2 items passed, 38 s
   ERROR mutants      0 of 1 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 47 s
   PASS  macros       11 of 11 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 58 s
   PASS  corners      12 of 12 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  slack        42 of 42 items passed, 66 s
   PASS  exceptions   3 of 3 items passed, 98 s
   PASS  constrained  19 of 19 items passed, 98 s
   PASS  clocks       10 of 10 items passed, 98 s
   PASS  sdc          20 of 20 items passed, 99 s
   FAIL  gatesim      0 of 16 items passed, 121 s
   ERROR power        0 of 1 items passed, 177 s
   ERROR ir           0 of 1 items passed, 177 s
   PASS  rtl          7 of 7 items passed, 208 s
   PASS  routing      6 of 6 items passed, 212 s
   PASS  lvs          11 of 11 items passed, 270 s
   PASS  drc          3 of 3 items passed, 789 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bsync_group (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record; not applicable: frozen, rebuilt, levels, goals, faults

Every layout, timing and deck check passed: slack (setup +0.735 ns, hold
+0.090 ns over every mode and corner), clocks, electrical, sdc, constrained,
exceptions, routing, antenna, grid, placement, drc (800 s) and lvs (272 s).
The equivalence and RTL checks passed; 45 of 17,661 compare points of the
peak picker's carry-save rows rest on 20,000 random cycles.

What failed and why:

* ``design``: the top's 256x64 SRAM, which the bench around the partition
  instantiates, was missing from the partition's macro list. Fixed in the
  design file and configuration.
* ``bench``: three runs failed. ``bridge`` and ``schedule`` asked to read back
  records that a later search of the same carrier and slot number had
  overwritten; the bench now requires only the newest. ``overrun`` and the
  rest of ``schedule`` are open in signoff/pending.
* ``coverage``, ``mutants``: not run, because a bench run failed.
* ``gatesim``: on the synthesized netlist an estimate-queue assertion in the
  top's RTL fired on the random start state before reset had acted, and on
  the final netlist the bench judged ``scan_out``, which the stitched chains
  drive. The overwrite check moved from RTL assertions into the bench, and
  the bench no longer judges ``scan_out`` in functional mode.
* ``power``, ``ir``: not run, because the workload failed on the final
  netlist for the ``scan_out`` reason above.
* ``record``: ``runs/signoff.csv`` has no row yet.
