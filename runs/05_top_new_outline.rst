Top in the 2,940 x 2,360 um outline
===================================

The top from synthesis to GDS in the new outline, first on a placeholder
abstract of the 1,440 x 940 um partition and then on the routed partition's
views. Timing is at the slow corner with 5% OCV, 200 ps of setup uncertainty,
scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - run
     - what was seen
     - cause and fix
     - result
   * - first scripts, 420 um strip
     - WNS -1.275 ns, TNS -51.1 ns, reset recovery into the feedthrough
       registers of the south margin; cells moved up to 1,278 um
     - repair built the reset net as a chain of 45 buffers, and global
       placement left 406 cells on the partitions
     -
   * - hand-built reset, scan-enable and test-mode trees
     - WNS -0.874 ns
     - repair re-chained the trees; they are now protected from repair, the
       reset synchronizer is held at the strip's centre and the strip's logic
       is fenced into the strip during placement
     - +0.327 ns
   * - scan chains ordered by region
     - 874 nets crossing the partition rows
     - chains run partition, north margin, strip, south margin, ending beside
       the scan outputs
     - 486 crossings, +0.449 ns
   * - global route with 0.65 and 0.5 adjustments
     - overflow 52,429, WNS -6.3 ns
     - vertical routes over the mid-height SRAMs can only use TopMetal1, so
       logic on either side of an SRAM detoured; the SRAMs moved to the
       strip's ends, Metal2 and Metal3 adjustments to 0.3, feedthrough pins off
       the SRAMs
     - overflow 2
   * - channel use
     - 121 nets in the channel's south row
     - port buffers at the strip's edge above their pins, channel capacity
       reduced for global route, feedthrough stage 2 under its pins
     - 36 nets (south row), 5 (north row)
   * - routed partition views, dense AXI pins
     - overflow 258 at placement, 460 at route; 68 AXI bits in the channel
     - AXI pins on every other free track
     - overflow 50 and 64

Final figures (clock tree, route and ECO on the routed partition's views):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (slow)
     - hold WNS (slow / fast)
     - overflow
     - router DRC
   * - placement
     - 29,711 with repair
     - +0.638 ns
     - not repaired yet
     - 50 (trial route)
     -
   * - clock tree
     -
     - +1.017 ns
     - +0.219 ns (slow)
     -
     -
   * - route
     -
     - +0.338 ns
     - +0.189 ns (slow)
     - 64
     - 0
   * - ECO
     - 30,825 (+1,120 hold buffers), 0.726 mm2 of cells
     - +0.351 ns
     - +0.317 / +0.124 ns
     -
     - 0

The ``clk`` registers' mean arrival is 2.53 ns. ``aclk`` is held back by seven
delay cells to 2.60 ns, matched against the mean of the ``clk`` registers. SRAM
clocks lead by 0.66 to 0.74 ns. The partitions' clock pins are fed 1.46 to
1.50 ns ahead of the mean, which is the partition's own insertion delay. The
channel budget is 142 tracks a partition row, 20 of them planned for clocks,
resets, trunks and scan inputs; 36 nets use the south row. Stage times: place
25 s, clock tree 9 s, route 106 s, ECO 5 s; peak 1.1 GB at 8 threads.

Open. The global route of the route stage keeps 64 tracks of overflow above
the west end of the gate-schedule SRAM, where the feedthrough's stage-2 rows
meet the strip's east-west traffic; detailed routing closes there with no
violation. The feedthrough's 480 registers carry a reset that the function
does not need, and their reset trees were the worst paths before the fix.
``rf_gate[32]`` (an OR of 32 carriers) and the slot count's fan-out to 64
comparators are the worst paths at global route (about -1.3 ns) and close only
through repair on the global routes.
