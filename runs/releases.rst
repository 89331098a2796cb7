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
     - record
   * - 1.0
     - 1ff8a0e
     - 2026-12-24 07:39
     - Record 10, "Release 1.0 run", in commit ac7a842 (2026-12-24 09:08)
   * - 1.1
     - 99a74c3
     - 2026-12-24 19:00
     - Record 12, "Release 1.1 run: sign-off, tape-in package and
       readback", in commit 9722674 (2026-12-24 20:31)
   * - 1.2
     - c0bccf2
     - 2026-12-25 01:30
     - Record 13, "Release 1.2 run"
   * - 1.2.1
     - 4417364
     - 2026-12-25 04:34
     - Record 14, "Release 1.2.1 run"
   * - 1.2.2
     - 180d01c
     - 2026-12-25 14:34
     - Record 16, "Release 1.2.2 run"
   * - 1.3
     - 0fbdcb6
     - 2026-12-25 20:34
     - Record 17, "Release 1.3 run"
   * - 2.0 (175 MHz grade)
     - 352b4ce
     - 2026-12-26 01:13
     - Record 20, "Release 2.0 run"
   * - 2.1 (both grades)
     - a82c1d1
     - 2026-12-26 13:22
     - Record 23, "Release 2.1 run"
   * - 2.2 (both grades)
     - 67df8e1
     - 2026-12-26 18:38
     - Record 25, "Release 2.2 run"
   * - 2.3 (both grades)
     - d033013
     - 2026-12-26 23:09
     - Record 27, "Release 2.3 run"

Release 1.0
-----------

Release 1.0 is the first release. Both levels give SIGNOFF PASS. The top's
clk register leaves are spread wider than the plan's 0.30 ns, which stays
listed in ``signoff/pending``, and the tape-in package is not built on the
final layouts.

Release 1.1
-----------

The top's clk tree is balanced on the routed tree (record 11). Each west pin
band has a stretch of the edge of its own, and the top's hold repair reads a
fast partition view budgeted like the slow one. Both levels also pass with
``--release``, and the tape-in package is built and read back.

Release 1.2
-----------

Closed in this release:

* Spare cells at both levels, for metal-only changes (plan, Spare cells;
  integration notes, Spare cells).
* An antenna diode beside every gate of a net that crosses the partition
  edge, and beside the first gate of every input of the block. Sign-off's
  antenna check reads the partition by its abstract, which carries no
  antenna areas, and so does not see these nets. The stricter antenna run
  on the merged top GDS (``make tapein-antenna``, records 13, 14 and 16)
  stands in for it and is part of ``make tapein``.
* The partition's global route ends within capacity, and a global route
  over its limit stops its stage at both levels.
* The top's pins and strip SRAMs are moved, and its global route ends 6
  tracks over capacity, down from 355.
* Each tape-in GDS holds its design's hierarchy under one top cell.
* Releases are named by their design commit in this list.

The top's global route and the partition's clock spread (0.291 ns against
0.25 ns) stayed open.

Release 1.2.1
-------------

Both levels are laid out again on release 1.2's RTL. Closed in this release:

* The partition's clock leaves spread 0.130 ns (0.291 ns at release 1.2)
  and the top's, partitions included, 0.198 ns (0.301 ns). Each SRAM's
  clock chain now starts with a feed buffer beside its tap, so that its
  long wire holds no register back.
* The clock channel's foot and mouth no longer overflow. The channel's
  region adjustment, which the global route read as full rows there, is
  gone, and the AXI nets keep to Metal5 and TopMetal1.

The top's global route stayed open, 4 tracks over capacity in the strip (6
at the channel before) with its tightest area at 110%. The top's setup slack
is +0.055 ns, on three uplink outputs.

Release 1.2.2
-------------

The top is laid out again on release 1.2.1's RTL and partition. Its edge
margins of 22 um give the strip 386 um, every second via stack between the
top's TopMetal1 straps and the rails in the strip is left out, and the global
route keeps more of Metal3 and Metal5 for detailed routing. The AXI band
leaves a gcell column free in four, the partition interface registers stand
beside their pins, the strip SRAMs sit two rows higher, and placement uses
seed 2. Closed in this release:

* The top's global route ends within its adjusted capacity, with its
  tightest area at 100% (4 tracks over and 110% in release 1.2.1). Its route
  stage stops on any track over or any area above 100% (record 16).
* The uplink outputs meet their budget by +0.598 ns or more (+0.055 ns in
  release 1.2.1).

Nothing is listed in ``signoff/pending``. The top's setup slack is +0.404 ns,
its IR drop 0.43%.

Release 1.3
-----------

Release 1.3 is release 1.2.2 with the metal-only change ECO 1 on the top's
base layers (plan, Metal change ECO 1; integration notes, Metal change ECO
1). The partitions, release 1.2.2's RTL and its layout scripts are
unchanged, and the changed RTL and testbench stand as patches in ``eco/``.
The changed top ``bsync_top_eco1`` is signed off beside release 1.2.2's top,
and nothing is listed in ``signoff/pending``. Its setup slack is +0.366 ns,
its hold slack +0.106 ns. Closed in this release:

* ``STATUS.UPDATE_SKIPPED`` shows an update point that started no update,
  and ``ID`` reads 0x42530002 (interface note, Skipped updates and
  Revisions). The changed RTL's testbench adds the cases of the change to
  its twelve runs, and its workload counts a real skipped update.
* The change is made on the routed top of release 1.2.2 with 13 spare cells
  of five groups, and no cell is added, removed, moved or resized. Every
  other wire stays as drawn. Nets that lost a pin or are new (25) are routed
  again, and each existing net that only gains pins (11, with 14 pins) keeps
  its wire and gets a branch.
* The route keeps to Metal2 to Metal4, so six masks (Via1, Metal2, Via2,
  Metal3, Via3, Metal4) are new. Metal1, Via4, Metal5, the top metals and
  the base layers are reused.
* The new register joins scan chain 2 (927 top flip-flops) on its own clock
  leaf, and takes its reset from the core tree.

.. figure:: bsync_top_eco1_change.png

   Region of ECO 1 in the strip: the shapes that differ from release 1.2.2
   (blue Metal2, red Metal3, green Metal4) over the old wires, the spare
   groups, and the taken cells in yellow.

The release run started from a clean checkout of 0fbdcb6 with an empty build
folder. ``make tapein`` ran ``make signoff`` on all three levels, the
stricter antenna run and the mask comparison on the changed top, and built
the tape-in package from the changed top and read it back. It ended with
exit 0 in 148 minutes, of which about 50 went to repeating the sign-off runs
in make's second pass, with the same results. ``signoff run ... --release``
then ran at each level. All three levels pass with and without
``--release``. Every own check passes on both tops: flat timing of all four
partition copies in both modes at both corners, the clock checks, scan shift
through all 8 chains, the four-state reset check on RTL and netlists, the
floorplan, scan and spare-cell targets, equivalence of each level's last
netlist and of the changed top with the changed RTL, the flow results, the
stricter antenna run and the mask comparison on the changed top, and its
tape-in package (72 files, one top cell in each GDS) with the readback.
``make ci`` (through ``.ci/run``, with an empty HOME and a clean
environment) passed from a clean clone of 0fbdcb6 in 22 minutes.

``make signoff`` last ran whole on 0fbdcb6, in the release run of record 17.
The later commit 4006420 changes only the make file ``eco/eco1.mk``, so that
``flat-timing-eco1`` no longer depends on ``signoff-eco1`` and the second
pass of make no longer repeats the three sign-off runs. It changes no design
file, layout script or layout. The next whole ``make signoff`` ran on
352b4ce, in the release run of release 2.0 (record 20), and gave release
1.3's figures and files again.

Release 2.0
-----------

Release 2.0 is the 175 MHz speed grade of release 1.3's function: ``clk``
at 175 MHz and ``aclk`` at 87.5 MHz, new base layers, and the levels
``bsync_group_175`` and ``bsync_top_175`` (plan, Speed grade at 175 MHz).
Release 1.3 stays released and is built and signed off from the same tree.
The grade keeps the RTL and the testbench of release 1.3. Its top is 20 um
taller (2,940 x 2,380 um), with the strip at 400 um and the edge margins at
25 um, keeps a free site beside each cell of the uplink gain table's select,
and sets its spare groups 160 um apart. Its partition places with the SRAM
clock lead assumed. The path study is record 18 and the layout trials,
including the three-seed route of the top, record 19.

In the release run (record 20) every level gives SIGNOFF PASS, also with
``--release``: ``bsync_group_175`` (28, 29) and ``bsync_top_175`` (30, 31)
beside release 1.3's three levels. At 175 MHz the partition keeps +0.158 ns
of setup and the top +0.234 ns, hold +0.130 ns and +0.099 ns; flat timing
of the four copies passes in both modes at both corners. The grade's own
tape-in package is built and read back. Open: the partition's global route
ends one track over on one gcell edge (``signoff/pending``), and the
stricter antenna deck's worst ratio is 199.7, not the 190 planned.

Release 2.1
-----------

Release 2.1 builds both grades from one design commit and one RTL, with
ECO 1's flag folded into ``rtl/`` and three repairs: a disabled schedule
word fires no point, every completed window is searched in completion order
(a queue of 14 entries), and a slot keeps a carrier closed until its
late-fetched word arrives. Each grade is laid out anew (record 22). The
150 MHz top keeps release 1.3's outline, and both tops keep one free site
beside the gain table's select gates; each top is placed on the seed of
three whose route ends within capacity. ``ID`` stays 0x42530002. ECO 1's
scripts no longer build; releases 1.3 and 2.0 build only from their own
commits.

In the release run (record 23) every level gives SIGNOFF PASS, also with
``--release``: ``bsync_group`` (28, 29), ``bsync_top`` (30, 31),
``bsync_group_175`` (28, 29) and ``bsync_top_175`` (30, 31). Setup keeps
+0.460 / +0.459 ns at 150 MHz and +0.166 / +0.197 ns at 175 MHz (partition
/ top), hold +0.129 / +0.095 and +0.132 / +0.103 ns; flat timing of the
four copies passes in both modes at both corners at each grade. Both
packages are built and read back. Open, and listed in ``signoff/pending``:
at 150 MHz the partition's bank 4 SRAM clock lead on the sign-off
extraction (0.016 ns) and the top's leaf spread (0.314 ns), at 175 MHz
the tap store's lead (0.494 ns), the 150 MHz partition's one track over,
and the 175 MHz top's one legalization move of 192.4 um. The loop's
second order in the workload and the search time per burst stay misses
(record 21).

Release 2.2
-----------

Release 2.2 mends the frame-timing loop: each update takes the previous
slot's records, less the corrections of that slot and the current one, and
sets the next slot's length, and every slot has an update point. ``ID``
reads 0x42530003. The partitions are release 2.1's, built again from the
same inputs; both tops are laid out anew on the same floorplans, with a
soft blockage over each strip SRAM's inner end, on the seeds of release 2.1
(record 24). The workload synchronizes 32 carriers with ``LOOP_GAIN``
0x1010 from a timer 1,000 cycles behind or ahead of the bursts.

In the release run (record 25) every level gives SIGNOFF PASS, also with
``--release``: ``bsync_group`` (28, 29), ``bsync_top`` (30, 31),
``bsync_group_175`` (28, 29) and ``bsync_top_175`` (30, 31). Setup
keeps +0.460 / +0.557 ns at 150 MHz and +0.166 / +0.207 ns at 175 MHz
(partition / top), hold +0.129 / +0.101 and +0.132 / +0.102 ns; flat timing
of the four copies passes in both modes at both corners at each grade.
Both packages are built and read back. Open, and listed in
``signoff/pending``: the partitions' SRAM clock leads on the sign-off
extraction (bank 4 at 150 MHz, 0.016 ns; the tap store at 175 MHz, 0.494
ns), the 175 MHz top's leaf spread (0.326 ns), the 150 MHz partition's one
track over, and at the 150 MHz top one register 101.1 um from a spare
group and a legalization move of 983 um. The search time per burst stays a
miss (record 21).

Release 2.3
-----------

Release 2.3 keeps the loop's error sums for four slot numbers and sums only
three open ones, the last update point's and the two after it, so each
update point takes every record of the slot before that reached the loop
before it, and no other. ``ID`` reads 0x42530004. The runs ``loop_early``
and ``loop_late`` fail on release 2.2's RTL and pass here at 4, 8 and 9
lanes. The partitions are release 2.1's, built again from the same inputs;
both tops are laid out anew, with the place stage's legalizing held to 50
um up or down, on seed 2 at 150 MHz and seed 1 at 175 MHz (record 26).

In the release run (record 27) every level gives SIGNOFF PASS, also with
``--release``: ``bsync_group`` (28, 29), ``bsync_top`` (30, 31),
``bsync_group_175`` (28, 29) and ``bsync_top_175`` (30, 31). Setup is
+0.460 / +0.327 ns at 150 MHz and +0.166 / +0.318 ns at 175 MHz
(partition / top), hold +0.129 / +0.103 and +0.132 / +0.100 ns; flat timing
of the four copies passes in both modes at both corners at each grade.
Both packages are built and read back. Open, and listed in
``signoff/pending``: the partitions' SRAM clock leads on the sign-off
extraction (bank 4 at 150 MHz, 0.016 ns; the tap store at 175 MHz, 0.494
ns), the 150 MHz top's leaf spread (0.314 ns), the 150 MHz partition's one
track over, and at the 150 MHz top one register 100.3 um from a spare
group. The search time per burst stays a miss (record 21).
