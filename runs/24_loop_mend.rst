Frame-timing loop mended: workload from both sides, tops laid out anew
======================================================================

Release 2.1's loop summed the records that arrived between two update
points and corrected the slot in progress. At ``LANES`` 4 a slot's records
arrive until about 1,300 cycles into the next slot, so an update held the
end of one slot and the start of the next, and a negative correction larger
than what was left after ``UPDATE_POINT`` only ended the slot. The mended
loop (interface note, Frame-timing loop) takes the previous slot's records
at each update point, subtracts the corrections of that slot and the
current one, and sets the next slot's length. Every slot has an update
point. Only the top changes; the partitions keep release 2.1's layouts.

Workload before and after
-------------------------

The workload run got two options: ``+timer_offset=N`` (cycles from a timer
slot start to the first strobe, negative for a timer behind the bursts) and
``+burst_shift=D`` (training sequences at sample 122 + D, D x 19.2 cycles
after ``BURST_TIME``). The window at word 32 reaches sample 125, so for D of
4 and more the early window moves up to 33 (D = 4) or 35 (D = 8). Both
benches were built as ``make bench-lanes`` builds them, with
``+error_limit=100000`` so that every figure is printed. Before is release
2.1's RTL with the bench's model of the old rule. After is design commit
c1d9549. LOOP_ERROR is the mean error ``m`` of each update.

.. list-table::
   :header-rows: 1

   * - timer, D
     - ``LOOP_GAIN``
     - before, 4 lanes: synced, missed points, LOOP_ERROR of updates 1 to 8
     - after, 4 lanes (9 lanes the same)
   * - ahead 1,000, D = 0
     - 0x0009
     - 32, 0: 1001 778 199 -63 -84 -38 -9 5
     - 24, 0: 1001 1009 1000 446 188 92 31
   * - ahead 1,000, D = 0
     - 0x1010
     - 0, 256: 1001 539 -735 -1037 -1105 -966 -822 -664
     - 32, 0: 1001 1009 1000 -13 -995 19 -19
   * - ahead 1,000, D = 4
     - 0x1010
     - 0, 256: 1078 616 -658 -960 -1346 -1175 -1041 -875
     - 32, 0: 1078 1086 1077 63 -968 -162 -17
   * - ahead 1,000, D = 8
     - 0x0009
     - 0, 0: 1154 897 229 -74 -123 -95 -38 38
     - 8, 0: 1154 1162 1153 513 217 105 37
   * - ahead 1,000, D = 8
     - 0x1010
     - 0, 256: 1154 733 -532 -884 -1715 -1544 -1391 -1220
     - 32, 0: 1154 1162 1153 139 -892 -390 -17
   * - behind 1,000, D = 0
     - 0x1010
     - 0, 448: -999 -991 -858 -709 -552 -395 -248 -1
     - 32, 0: -999 -990 -999 33 956 18 -16
   * - behind 1,000, D = 4 (the default)
     - 0x1010
     - 0, 448: -922 -914 -786 -637 -485 -335 -177 69
     - 32, 0: -922 -913 -922 110 802 18 -16
   * - behind 1,000, D = 8
     - 0x1010
     - 0, 448: -846 -838 -722 -556 -403 -253 -97 141
     - 32, 0: -846 -837 -846 186 650 18 -16

Every cell of timer ahead and behind, D of 0, 2, 4 and 8, at 4 and 9 lanes
gives 32 synced and no missed point after the mend with ``LOOP_GAIN``
0x1010; before it every such cell gave 0. The after runs show seven updates:
the first update point finds no record of the slot before. From behind, the
old loop's error shrank by about 150 cycles a slot, the most that the 200
cycles after ``UPDATE_POINT`` let a negative correction take. The missed
points of the before runs also hold the old model's guess of where an
early-ended slot stops; the LOOP_ERROR series is read from the design.
First order at KP 9/16 now syncs 8 to 28 carriers: each correction reaches
the timer two slots after its bursts, and at that gain eight slots are too
few. The default workload on release 2.1's RTL gives 0 synced and 512
missed points, and its first failing line is ``loop update at cycle 13181
of slot 1 took 28 records, expected 0..0 of slot 0``.

Each changed check of the bench was seen to fail on a planted fault in a
copy of the bench: the error used without the two corrections, an update
taking its own slot's records, no forced point in the timer rebuild or in
the ``UPDATE_SKIPPED`` prediction, a late correction taken as applied at the
slot start, and a correction that never reaches the next slot. The
simulator ran workload, loop and late_fetch on the mended RTL with BENCH
PASS.

Top layout
----------

The mended top synthesized to 22,787 cells and 7,617 registers (release
2.1: 22,431 and 7,513). On placement seed 1 the 150 MHz top's global route
ended 2 tracks over on 2 gcell edges at the estimate store SRAM's inner end
(856, 1,130 um), where the bits of its capture registers turn toward the
strip's centre. The loop's 380 registers had moved over that end (centre
786, 1,248 um; release 2.1: 857, 1,153 um), and the cells within 40 um of
the spot covered 64% of the area against 59%. Runs were judged at global
route, at 8 threads.

.. list-table::
   :header-rows: 1

   * - settings
     - 150 MHz top, tracks over
     - 175 MHz top, tracks over
   * - as release 2.1, seed 1
     - 2 on 2 edges
     -
   * - seeds 2 and 3
     - 27 and 11
     -
   * - one free site beside each loop register, seed 1 (3)
     - 4 on 3 edges
     - 7 on 5 edges
   * - soft blockage 150 um along each strip SRAM, 30 um beyond its inner end and 30 um above it, seed 1 (3)
     - 0, tightest 100%
     - 0, tightest 100%
   * - the same with the loop registers padded
     - 0, 100%
     -
   * - kept: the blockage alone, seeds 1, 2, 3
     - 0, 44, 7
     - 1, 2, 0

Each grade keeps its seed (1 at 150 MHz, 3 at 175 MHz). Both tops routed
with no violation.

The first release run of c1d9549 stopped in the 150 MHz top's floorplan
check: the estimate queue's valid flag of group 3 stands 101.1 um from the
nearest spare group (plan 100 um). The place stage's last spare pass had
measured every register within 99.9 um, and the legalizing that follows it
moved this one. Three changes to that pass were tried on seed 1, each at
placement and global route:

.. list-table::
   :header-rows: 1

   * - last spare pass
     - groups, farthest register
     - global route
   * - as released, reach 100 um
     - 72, 101.1 um
     - 0 tracks over
   * - reach 98 um (as at 175 MHz)
     - 83 (2.03% of the cells, plan at most 2%), 99.1 um
     -
   * - reach 98.5 um
     - 80, 99.1 um
     - 5 over on 5 gcell edges, at the strip's south edge by the channel
   * - repeated until it adds no group
     - 73, 99.9 um
     - 5 over on 5 edges, over the strip SRAMs' inner ends and the strip's north edge
   * - registers held while the new groups are legalized
     - the groups stay on top of registers (DPL-0033)
     -

The second release run of 67df8e1 (record 25) went past that check and
stopped in the flow results: the same last legalizing moves two of the
feedthrough's centre registers, ``centre_q[85]`` and ``centre_q[95]``, 983 um
from the strip's top rows into the north margin (the flow allows 150 um).
In release 2.1 a move of 984 um came in the first legalizing, which the
flow results leave out. Two more changes were tried on seed 1:

.. list-table::
   :header-rows: 1

   * - place stage
     - largest later move, farthest register
     - global route
   * - centre registers locked through the last spare pass
     - 37.4 um, 101.1 um
     - 2 over on 2 edges: by the channel at the strip's south edge, where group 2's eight scan outputs run east to their lockup latches, and at the strip's north edge beside the locked registers
   * - and the lockup latches packed by the scan output pins
     - 826.6 um (a gate schedule register along the strip's first row), 99.9 um
     - within capacity, but the tightest area 111% at the south margin's west end

Every change moves the route or the placement past a limit somewhere else,
so the top keeps the pass as it is, and both the register at 101.1 um
(``floorplan_top``) and the 983 um move (``flow_legalization_move_bsync_top``)
are listed in ``signoff/pending``; the checks still run and print them. At the route stage the worst setup slack was -0.041 ns
(150 MHz) and -0.055 ns (175 MHz), on partition output pins read against
their budgets, as in release 2.1 (-0.051 ns and -0.016 ns there); hold
+0.129 and +0.182 ns. The 175 MHz top's largest legalization move was
138.1 um. The release run is record 25.
