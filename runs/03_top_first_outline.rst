Top in the first outline
========================

The top's own logic synthesized to 22,638 cells with 7,353 registers, against
the plan's 17,000. The largest units are the switching points (1,504 flops,
64 comparators and 32 ramps), the gate schedule prefetch (1,363 flops), the
uplink gate (676) and the feedthrough (480). The partitions stood in as a
floorplan-stage abstract with a hand-written Liberty at the 1.5 ns port
budgets, so the timing below is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS
     - global route
   * - 300 um strip (plan)
     - placement fails: 579,302 um2 of cells for 572,450 um2 of rows (GPL-0301)
     - not run
   * - 420 um strip, 2,612 um wide (7.26 mm2)
     - -1.77 / -71.2 ns
     - overflow 95,269; TopMetal1 89%; 29% of the die over 100%

The worst setup path was reset recovery into the feedthrough registers in the
south margin, whose reset crosses a partition row. The worst hold was at the
SRAM data inputs before any clock tree.

Fix. The new outline (2,940 x 2,360 um) keeps a 420 um strip inside 7 mm2
by making the partitions wider and lower. The AXI port registers stay at the
south end of the strip's centre, since in the south margin their ``clk``-side
paths crossed a partition row and missed by over 4 ns; the AXI pins cross the
south row on TopMetal1 with 7.8 ns for the wire.
