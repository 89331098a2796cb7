Partition at LANES 8 in the first outline
=========================================

The first full synthesis and trial layout of ``bsync_group`` at ``LANES`` 8, in
the first outline of 1,276 x 1,150 um with the plan's macro stack (rows 1 and 2
of two banks, row 3 with bank 4 and the tap store below it).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis
     - 28,036 cells, 6,842 registers, 0.949 mm2 with SRAMs (0.405 mm2)
   * - floorplan
     - 72.5% utilization against the 62% target
   * - placement with repair
     - 33,660 cells; WNS +0.312 ns, TNS 0 at the slow corner
   * - trial global route
     - 41% of the partition over capacity, worst over the tap store (1,050%);
       WNS -0.422 ns, TNS -2.607 ns from detours
   * - detailed route
     - 151,000 violations after the first pass; stopped

The worst placed paths were SRAM read data to the capture flops (+0.312 to
+0.325 ns). After global route the worst was lane 5 ``operand_energy`` to
``sum_energy`` (-0.422 ns), a detour through the congested band.

Cause. The router counted 3,072 nets crossing the band of bank 4 and the tap
store against about 1,445 tracks. Rows of two 596 um banks in a 1,276 um
partition leave 84 um free, about 350 vertical tracks on Metal2 and Metal4,
while the SRAM nets of the rows above and the logic that the placer spread
into the bands all run south to the lanes. A 1,400 um tall trial at 59%
utilization had 790,000 violations after the first pass, so height alone does
not help: the gaps are the limit.

The placed count was also 25% above the 27,000 of the plan, and a 62% outline
at this size needs 1.53 mm2 a partition, which with the top's own logic
exceeds the 7 mm2 die plan.

Fix. ``LANES`` set to 4 (see the lane trial record) and a new outline of
1,440 x 940 um with the full macro row at the north edge and 247 um of gaps in
rows 2 and 3 (design review rows 22 and 23).
