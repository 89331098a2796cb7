Release 2.0 run
===============

Release 2.0 is made from commit 352b4ce. It adds the 175 MHz speed grade
(``bsync_group_175``, ``bsync_top_175``) beside release 1.3, which the same
tree keeps building and signing off. The run started from a clean clone of
352b4ce with an empty build folder: ``make -j 2 tapein SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record``, then ``signoff run ... --release`` at each of the
five levels, in the same build. ``make tapein`` ended with exit 0 in
126 minutes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsync_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bsync_group_175: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bsync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bsync_top_175: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bsync_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   signoff run signoff/NAME.toml --release
   SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bsync_group_175: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bsync_top_175: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bsync_top_eco1: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``bsync_group``
     - ``bsync_top_eco1``
     - ``bsync_group_175``
     - ``bsync_top_175``
   * - clock
     - 150 MHz
     - 150 MHz
     - 175 MHz
     - 175 MHz
   * - setup slack, slow corner
     - +0.613 ns
     - +0.366 ns
     - +0.158 ns
     - +0.234 ns
   * - hold slack, fast corner
     - +0.129 ns
     - +0.106 ns
     - +0.130 ns
     - +0.099 ns
   * - power, workload
     - 36.03 mW
     - 189.76 mW
     - 40.77 mW
     - 217.52 mW
   * - static IR drop
     - 0.14%
     - 0.43%
     - 0.19%
     - 0.44%
   * - cells synthesized / placed
     - 23,771 / 30,612
     - 21,992 / 32,711
     - 24,169 / 31,359
     - 21,878 / 33,570
   * - mutants caught (control)
     - 93.3% (95.0%)
     - 86.7% (95.0%)
     - 93.3% (95.0%)
     - 86.7% (95.0%)

Release 1.2.2's top ``bsync_top`` gives +0.404 ns and +0.107 ns, as in
record 17. Every figure of the three release 1.3 levels equals record 17's,
and ``make check-release-digests`` found release 1.3's synthesized
netlists, last-stage DEFs and final DEFs and GDS (dates masked) equal to
those of record 17's run, 12 of 12 files.

Own checks of the grade
-----------------------

.. code-block:: text

   PASS  flat timing func slow / fast, shift slow / fast: 0 failed
         inputs +0.811 ns setup, +0.111 ns hold; outputs +0.572 ns, +0.114 ns; inside +0.158 ns, +0.099 ns
   PASS  top   func  slow  clk insertion    min 2.270 mean 2.433 max 2.541 ns, skew 0.271 ns over 28987 registers
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.594 to 0.666 ns ahead of their tree's mean register
   PASS  group func  slow  clk insertion    min 1.551 mean 1.628 max 1.719 ns, skew 0.168 ns over 5423 registers
   PASS  top   func  fast  aclk crossings   aclk mean 0.977 ns, the 87 clk registers it meets 0.931 to 1.046 ns
   PASS  scan_shift: 8 chains, 0011 shifted with test_mode and scan_en at 1
   PASS  xcheck netlist: XCHECK PASS 800 cycles checked, no unknown control output
   PASS  spare_count          75 groups, 525 cells, 1.89% of 27845 placed cells (plan 1% to 2%)
   PASS  spare_reach          farthest of 7446 registers 97.9 um from a group
   PASS  utilization          62.5% (partition)
   OPEN  flow_route_overflow_bsync_group_175 1 tracks over the adjusted capacity after global route (listed in signoff/pending)
   PASS  flow_route_overflow_bsync_top_175  0 tracks over the adjusted capacity after global route
   PASS  flow_route_area_bsync_top_175      tightest area at 100% of what detailed routing can fill (at most 100%)
   PASS  antenna: no marker in 31 categories (stricter deck, grade's merged top GDS)
         worst cumulative metal ratio: 199.7 against 200, u_group1/u_burst_buffer.capture[4][22]

Equivalence of both grade levels with the ECO 1 RTL passed. The grade's
benches (the testbench with ECO 1's patch, unchanged) give 32 synced
carriers, 0 missed switching points, 3,563 search cycles, 3 feedthrough
cycles, 4 uplink cycles and 1 skipped update against the model's 1, at
both levels.

Packages
--------

``build/tapein`` holds release 1.3 (the changed top with release 1.2.2's
partition views) and ``build/tapein-175`` release 2.0. Each was read back:
one top cell in each GDS, the abstract and timing views linked, and the
readback's own timing at every corner.

.. code-block:: text

   PASS  readback build/tapein/gds/bsync_top.gds: 553 cells (552 under bsync_top, 1 top cells), 40 layers, bsync_top from (0.000, 0.000) to (2940.000, 2360.000) um
   PASS  readback build/tapein-175/gds/bsync_top.gds: 559 cells (558 under bsync_top, 1 top cells), 40 layers, bsync_top from (0.000, 0.000) to (2940.000, 2380.000) um
   PASS  readback build/tapein-175/gds/bsync_group.gds: 339 cells (338 under bsync_group, 1 top cells), 34 layers

Release 1.3's package holds 73 files (its antenna run reads 198.9 against
200, and its mask comparison passes, as in record 17), and release 2.0's 72.

Not run or open
---------------

* The partition's global route of the grade ends one track over (record 19),
  listed in ``signoff/pending``.
* The grade's stricter antenna run is not held at 190 (record 19).
* ``make ci`` ran from a clean clone of 352b4ce beside this run (``.ci/run``,
  empty HOME, clean environment) and passed in 1,592 s, longer than alone
  for that reason. On commit 0793495, which adds this record, it passed in
  1,190 s on a quiet machine.
* No test patterns were generated, and no gate-level timing simulation of
  the grade was run beyond sign-off's own ``gatesim``.
