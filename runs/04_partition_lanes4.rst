Partition at LANES 4 in the 1,440 x 940 um outline
==================================================

The first complete layout of ``bsync_group``, from synthesis to GDS, in the
new outline (full macro row at the north edge, 247 um of gaps in rows 2 and
3). Each line below is one run that changed the flow.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS
     - trial global route WNS
     - overflow
     - nets crossing row 3
   * - nothing blocked
     - +0.32 ns
     - -0.12 ns
     - 42,257 tracks, 27% of the partition over 100%
     - 2,356
   * - partial blockages (30%) over bands and gaps
     - +0.08 ns
     - -0.33 ns
     - 9,152
     - 1,113
   * - soft blockages, SRAM registers placed in their bands
     - +0.59 ns
     - +0.47 ns
     - 2,346
     - 883
   * - scan chains ordered row by row
     - +0.54 ns
     - +0.59 ns
     - 0
     - 405

Cause and fix. With nothing blocked the placer filled the bands and gaps with
lanes and picker logic, and the worst overflow (1,144%) stood at the pin edge
of bank 1. Partial blockages pushed the capture flops and 678 tie cells below
row 3. Soft blockages with the 474 SRAM registers placed by hand in their
bands cut the crossing nets to 883, and half of those were scan hops, because
the chains were ordered by x alone and zig-zagged over the whole height.
Ordering the chains row by row took the overflow to zero.

Later runs fixed three more things. Setup repair after the tree moved 48
capture flops about 200 um from bank 3, which put 65.7 fF on its read data pin
against a 64 fF limit, so the SRAM registers now stay fixed in every stage.
The route stage's own global route was 8 tracks over at the middle gap, and a
Metal3 adjustment of 0.2 (from 0.3) cleared it. The SRAM clock leads came out
at 0.44 to 0.81 ns, so each SRAM's clock buffer is tapped from its measured
delay, and the ECO checks the leads again on extracted wires (final 0.60 to
0.70 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS (slow)
     - hold WNS (slow / fast)
     - overflow
     - router DRC
   * - synthesis
     - 23,449 (5,405 flops)
     -
     - +0.007 ns (estimate)
     -
     -
     -
   * - placement
     - 27,627 with 6 SRAMs
     - 72%
     - +0.595 ns
     - not repaired yet
     - 0
     -
   * - clock tree
     - +1,132 tree buffers, skew 132 ps
     -
     - +0.722 ns
     - +0.178 / +0.100 ns
     -
     -
   * - route
     -
     -
     - +0.775 ns
     - +0.132 / +0.047 ns
     - 0
     - 0
   * - ECO
     - 29,803 (+875 hold buffers)
     - 74%
     - +0.772 ns
     - +0.296 / +0.117 ns
     - 0
     - 0

The worst placed paths were bank 0 read data to its capture flops (+0.595 to
+0.598 ns) with ideal clocks. Scan gives 8 segments of 675 and 676 flops with
no lockup latch, since the partition has one clock root, and 57 clock gates.
The flow from floorplan to views takes about 45 s on 8 threads, and no stage
used more than 0.6 GB.

Sign-off of this layout (``signoff run`` on the partition with every check but
the function group, power and ir) passed size, equiv, crossings, placement,
macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions, and failed structure on 18 unread
inputs (``cfg_wdata[31:15]`` and the reserved ``smp_data[31]``), which the
configuration now lists with their reason. drc took 800 s and lvs 272 s.

Open. Bands 1 and 2 and the pocket under the tap store are nearly empty
(about 0.18 mm2) while the logic region runs near 80%; that is the price of
the crossing budget. The 0.1 ns hold margin costs 875 buffers, mostly on input
pins (minimum input delay 0) and SRAM inputs.
