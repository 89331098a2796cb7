Run table
=========

Slack at the slow corner (setup) and the fast corner (hold), with 5% OCV and
200 ps of setup uncertainty, scan flops and clock gates in. Overflow is the
route stage's global route, in tracks over the adjusted capacity, as the
route log's final congestion report gives it. Area is the cell area without SRAMs. Figures
before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
   * - 01
     - partition
     - LANES 8, 1,276 x 1,150 um
     - detailed route, stopped
     - -0.422 (global route)
     - -2.607
     -
     - 41% of the partition over capacity
     - 151,000 (first pass)
     - 33,660 placed
     - 0.544 (synthesis)
   * - 02
     - partition
     - lane trial, synthesis at 4 and 6
     - synthesis
     -
     -
     -
     -
     -
     - 23,473 / 25,651
     - 0.435 / 0.488
   * - 03
     - top
     - 2,612 um wide, 300 and 420 um strips
     - global route
     - -1.77 (placed)
     - -71.2
     - -0.70 (ideal clocks)
     - 95,269
     -
     - 22,638 (synthesis)
     -
   * - 04
     - partition
     - LANES 4, 1,440 x 940 um
     - ECO, views, GDS
     - +0.772
     - 0
     - +0.117
     - 0
     - 0
     - 29,803
     - 0.579
   * - 05
     - top
     - 2,940 x 2,360 um
     - ECO, views, GDS
     - +0.351
     - 0
     - +0.124
     - 64
     - 0
     - 30,825
     - 0.726
   * - 06
     - partition
     - first sign-off run
     - sign-off
     - +0.735
     - 0
     - +0.090
     -
     - drc and lvs pass
     -
     - 0.579
   * - 07
     - both
     - whole sign-off runs, flat timing, scan shift
     - sign-off
     - +0.735 / +0.032 (flat -0.076)
     - 0 / 0
     - +0.090 / +0.098
     -
     - drc and lvs pass at both levels
     - 29,797 / 30,825
     - 0.579 / 0.726
   * - 08
     - both
     - closure: sign-off parasitics, scan latches, budgets, floorplan
     - sign-off
     - +0.642 / +0.094 (flat +0.094)
     - 0 / 0
     - +0.125 / +0.104
     - top 31, as record 08 states it (its report line was not kept)
     - 0 router violations
     - 30,086 / 32,023
     - 0.579 / 0.740
   * - 10
     - both
     - release 1.0 from a clean clone
     - sign-off
     - +0.642 / +0.150
     - 0 / 0
     - +0.125 / +0.097
     - top 316, from the route log's final congestion report (record 12);
       partition not recorded
     - drc and lvs pass at both levels
     - 30,086 / 32,212
     - 0.579 / 0.740
   * - 11
     - top
     - clock tree balanced on the routed tree: attempts 1 to 5 not taken,
       attempt 6 taken
     - electrical and slack (attempt 6)
     - +0.355
     - 0
     - +0.100
     - \-
     - \-
     - \-
     - \-
   * - 12
     - both
     - release 1.1 from a clean clone, tape-in package and readback
     - sign-off, ``--release``
     - +0.642 / +0.375
     - 0 / 0
     - +0.125 / +0.103
     - 1 / 355 (route logs, record 12)
     - drc and lvs pass at both levels
     - 30,086 / 31,627
     - 0.579 / 0.740
   * - 13
     - both
     - release 1.2 from a clean clone: spare cells, edge antenna diodes, new
       top pins and strip SRAMs, tape-in package and readback
     - sign-off, ``--release``
     - +0.585 / +0.552
     - 0 / 0
     - +0.113 / +0.101
     - 0 / 6 (route logs; the top's is open)
     - drc and lvs pass at both levels
     - 30,782 / 32,845
     - 0.592 / 0.749
   * - 14
     - both
     - release 1.2.1 from a clean clone: feed buffers on the partition's SRAM
       clock chains, no region adjustment over the top's clock channel, AXI
       nets on Metal5 and TopMetal1; tape-in package and readback
     - sign-off, ``--release``
     - +0.613 / +0.055
     - 0 / 0
     - +0.129 / +0.111
     - 0 / 4 (route logs; the top's is open)
     - drc and lvs pass at both levels
     - 30,612 / 32,994
     - 0.591 / 0.753
   * - 15
     - top
     - study of the strip's global route on release 1.2.1 (commits 26675c9
       and 47c1dc6), not kept
     - release runs stopped by the spare-cell floorplan check and by
       sign-off's clock slew
     - +0.352 (26675c9, sign-off slack)
     - 0
     - +0.095
     - 0 / 0 (route logs of 26675c9 and 47c1dc6), tightest area 106% and
       104%
     - \-
     - \-
     - \-
   * - 15
     - both
     - release 1.2.1's design files from a clean clone of ff105e8 on a new
       machine, tape-in package and readback
     - sign-off, ``--release``
     - +0.613 / +0.055
     - 0 / 0
     - +0.129 / +0.111
     - 0 / 4 (route logs; the top's is open)
     - drc and lvs pass at both levels
     - 30,612 / 32,994
     - 0.591 / 0.753
   * - 16
     - top
     - study of the top's global route on release 1.2.1's design files:
       edge margins, strap via stacks, adjustments, AXI gaps, packing,
       strip SRAM height; over 12 changes on placement seeds 1 to 3
     - route stage
     - \-
     - \-
     - \-
     - 0 to 553 tracks, tightest area 100 to 112% (record 16's table)
     - \-
     - \-
     - \-
   * - 16
     - both
     - release 1.2.2 from a clean clone of 180d01c: edge margins 22 um and a
       386 um strip, every second strap via stack in the strip left out,
       Metal3 and Metal5 adjustments 0.35 and 0.3, AXI gaps, interface
       registers beside their pins, strip SRAMs two rows higher, seed 2;
       tape-in package and readback
     - sign-off, ``--release``
     - +0.613 / +0.404
     - 0 / 0
     - +0.129 / +0.107
     - 0 / 0 (route logs), tightest area 100% / 100%
     - drc and lvs pass at both levels
     - 30,612 / 32,711
     - 0.591 / 0.749
   * - 17
     - top
     - ECO 1 trials in the working build: whole reroute of the touched
       nets, branches to taps, tap layers, spare allocation (record 17's
       table)
     - ECO stage, sign-off frozen, slack and drc
     - +0.126 to +0.366
     - 0
     - +0.106
     - \-
     - drc passes on the kept and the first trial
     - 32,711
     - 0.749
   * - 17
     - all three
     - release 1.3 from a clean clone of 0fbdcb6: release 1.2.2 built
       again, ECO 1 on its routed top (13 spare cells, Metal2 to Metal4),
       three sign-off runs, own checks on both tops, antenna run and mask
       comparison on the changed top, tape-in package and readback
     - sign-off, ``--release``
     - +0.613 / +0.404 / +0.366
     - 0 / 0 / 0
     - +0.129 / +0.107 / +0.106
     - 0 / 0 (route logs); ECO: 0 router violations on its nets
     - drc and lvs pass at all three levels
     - 30,612 / 32,711 / 32,711
     - 0.591 / 0.749 / 0.749
   * - 18
     - both, 175 MHz
     - path study on release 1.3's floorplan: worst slack by path class
       after placement and after the tree
     - clock tree
     - -0.358 (partition, ideal clock) / -0.865 (top, before repair)
     - \-
     - \-
     - partition 1, top 93
     - \-
     - \-
     - \-
   * - 19
     - both, 175 MHz
     - grade layout: SRAM lead at placement, outline 2,940 x 2,380 um, gain
       select padding, spares at 160 um; three seeds of the top; antenna
       list trial
     - sign-off
     - +0.158 / +0.234
     - 0 / 0
     - +0.130 / +0.099
     - partition 1; top 0 on seeds 1, 2 and 3
     - drc and lvs pass at both levels
     - 31,359 / 33,570
     - 0.597 / 0.762
   * - 20
     - all five
     - release 2.0 from a clean clone of 352b4ce: release 1.3's three levels
       and the grade's two, own checks on both grades' tops, both tape-in
       packages with antenna runs and readbacks
     - sign-off, ``--release``
     - +0.613 / +0.404 / +0.366 / +0.158 / +0.234
     - 0 at every level
     - +0.129 / +0.107 / +0.106 / +0.130 / +0.099
     - 0 / 0 / 1 / 0 (route logs of group, top, group 175, top 175)
     - drc and lvs pass at all five levels
     - 30,612 / 32,711 / 32,711 / 31,359 / 33,570
     - \-
   * - 21
     - top
     - sustained workload with ``LOOP_GAIN`` 0x0009, 0x0109 and 0x0210 at 4
       lanes (Verilator)
     - bench
     -
     -
     -
     -
     -
     -
     - \-
   * - 22
     - all four
     - repairs laid out anew: queue size and registers, read-multiplexer
       padding, SRAM retap, both tops' outlines and seeds
     - global route, detailed route
     - see record
     -
     -
     - 1 / 0 / 0 / 0 (group, top, group 175, top 175)
     - 0 at every level
     -
     - \-
   * - 23
     - all four
     - release 2.1 from a clean clone of a82c1d1: both grades, own checks,
       both tape-in packages with antenna runs and readbacks
     - sign-off, ``--release``
     - +0.460 / +0.459 / +0.166 / +0.197
     - 0 at every level
     - +0.129 / +0.095 / +0.132 / +0.103
     - 1 / 0 / 0 / 0 (route logs of group, top, group 175, top 175)
     - drc and lvs pass at all four levels
     - 31,484 / 35,882 / 31,849 / 34,454
     - \-
   * - 24
     - both tops
     - mended loop: workload from both sides of the bursts before and after;
       top placement trials (soft blockage at the strip SRAMs' inner ends,
       seeds, spare pass)
     - global route, detailed route
     - -0.041 / -0.055 (route stage, budget paths)
     -
     - +0.129 / +0.182
     - 0 / 0 (top, top 175, kept settings)
     - 0 violations
     - \-
     - \-
   * - 25
     - all four
     - release 2.2 from a clean clone of 67df8e1, resumed at df6c41c: both
       grades, own checks, both tape-in packages with antenna runs and
       readbacks
     - sign-off, ``--release``
     - +0.460 / +0.557 / +0.166 / +0.207
     - 0 at every level
     - +0.129 / +0.101 / +0.132 / +0.102
     - 1 / 0 / 0 / 0 (route logs of group, top, group 175, top 175)
     - drc and lvs pass at all four levels
     - 31,484 / 34,722 / 31,849 / 36,162
     - \-
   * - 26
     - both tops
     - loop sums by four slot numbers: loop_early and loop_late before and
       after; top layout trials (one adder or four, seeds, legalizing held
       to 50 um up or down, spare reach)
     - global route, detailed route
     - +0.318 / +0.322 (views of the eco stage)
     -
     - +0.064 / +0.059
     - 0 / 0 (top, top 175, kept settings)
     - 0 violations
     - \-
     - \-
   * - 27
     - all four
     - release 2.3 from a clean clone of d033013: both grades, own checks,
       both tape-in packages with antenna runs and readbacks
     - sign-off, ``--release``
     - +0.460 / +0.327 / +0.166 / +0.318
     - 0 at every level
     - +0.129 / +0.103 / +0.132 / +0.100
     - 1 / 0 / 0 / 0 (route logs of group, top, group 175, top 175)
     - drc and lvs pass at all four levels
     - 31,484 / 34,712 / 31,849 / 34,986
     - \-
