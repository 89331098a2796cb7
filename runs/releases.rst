Releases
========

A release of mainz-bsync is built from one design commit, in a clean clone
with an empty build folder, and its record follows in a later commit with the
figures of that run. The repository holds no tags, so we name each release by
its design commit. Dates are those of the commits, in UTC.

.. list-table::
   :header-rows: 1

   * - release
     - design commit
     - date
     - what changed
     - record
   * - 1.0
     - 1ff8a0e
     - 2026-12-24 07:39
     - First release. Both levels give SIGNOFF PASS. The top's clk register
       leaves are spread wider than the plan's 0.30 ns, which stays listed in
       ``signoff/pending``, and the tape-in package is not built on the final
       layouts.
     - Record 10, "Release 1.0 run", in commit ac7a842 (2026-12-24 09:08)
   * - 1.1
     - 99a74c3
     - 2026-12-24 19:00
     - The top's clk tree is balanced on the routed tree (record 11). Each
       west pin band has a stretch of the edge of its own, and the top's hold
       repair reads a fast partition view budgeted like the slow one. Both
       levels also pass with ``--release``, and the tape-in package is built
       and read back.
     - Record 12, "Release 1.1 run: sign-off, tape-in package and
       readback", in commit 9722674 (2026-12-24 20:31)
   * - 1.2
     - c0bccf2
     - 2026-12-25 01:30
     - Spare cells at both levels, antenna diodes on every gate of a net that
       crosses the partition edge, the stricter antenna run on the merged top
       GDS in ``make tapein``, tape-in GDS files with one top cell each, and
       the top's pins and strip SRAMs moved so that its global route ends 6
       tracks over capacity, down from 355, while the partition ends within
       it. Open: the top's global route and the partition's clock spread
       (0.291 ns against 0.25 ns).
     - Record 13, "Release 1.2 run"
   * - 1.2.1
     - 4417364
     - 2026-12-25 04:34
     - Both levels laid out again on release 1.2's RTL. The partition's SRAM
       clock chains start with a feed buffer beside their tap, and its clock
       leaves spread 0.130 ns (0.291 ns before); the top routes its clock
       channel without a region adjustment and keeps the AXI nets to Metal5
       and TopMetal1, so its global route ends 4 tracks over capacity in the
       strip (6 at the channel before). Open: the top's global route (4
       tracks, tightest area 110%). The top's setup slack is +0.055 ns, on
       three uplink outputs.
     - Record 14, "Release 1.2.1 run"
   * - 1.2.2
     - 180d01c
     - 2026-12-25 14:34
     - The top laid out again on release 1.2.1's RTL and partition: edge
       margins of 22 um give the strip 386 um, every second via stack
       between the top's TopMetal1 straps and the rails in the strip is left
       out, the global route keeps more of Metal3 and Metal5 for detailed
       routing, the AXI band leaves a gcell column free in four, the
       partition interface registers stand beside their pins, the strip
       SRAMs two rows higher, placement seed 2. The top's global route ends
       within its adjusted capacity with its tightest area at 100%, and the
       route stage stops otherwise; nothing is open. The top's setup slack
       is +0.404 ns, its IR drop 0.43%.
     - Record 16, "Release 1.2.2 run"
   * - 1.3
     - 0fbdcb6
     - 2026-12-25 20:34
     - Metal-only change ECO 1 on release 1.2.2's base layers:
       ``STATUS.UPDATE_SKIPPED`` and ``ID`` 0x42530002 on 13 of the top's
       spare cells, routed on Metal2 to Metal4 with every other wire kept;
       six masks new (Via1 to Metal4). The changed top ``bsync_top_eco1``
       is signed off beside release 1.2.2's top; nothing is open. Its setup
       slack is +0.366 ns, its hold slack +0.106 ns. ``make signoff`` last
       ran whole on 0fbdcb6, in the release run of record 17. The later
       commit 4006420 changes the make file ``eco/eco1.mk`` only:
       ``flat-timing-eco1`` no longer depends on ``signoff-eco1``, so the
       second pass of make no longer repeats the three sign-off runs. No
       whole ``make signoff`` has run on it yet.
     - Record 17, "Release 1.3 run"
