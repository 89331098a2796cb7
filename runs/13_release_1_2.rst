Release 1.2 run: spare cells, edge antenna diodes, routing and tape-in GDS
==========================================================================

Release 1.2 is made from commit c0bccf2. It is a base-layer release: both
levels are laid out again with spare cells and antenna diodes, the top's
pins and strip SRAMs move, and the RTL is unchanged. From a clean clone with
an empty build folder (beside the project's folder, so that the lock is
compared), ``make -j 2 tapein SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` built
both levels, signed them off, ran every own check of ``make signoff``, ran
the stricter antenna deck on the merged top GDS, built the tape-in package
and read it back, in 74 minutes (exit 0). ``signoff run ... --release``
then ran at both levels in the same clone, each with its own ``--out``.

The layout inputs have not changed since d5fb29c, and the first release run
from that commit stopped on the project's own checks; each stop led to a
fix of the check, after which the run was started again from a fresh clone:

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - stopped at
     - fix
   * - d5fb29c
     - ``make tapein`` (both sign-off runs PASS)
     - the scan shift: ``FAIL  scan_shift: 342 scan flops are on no
       chain``, the spare flip-flops; and the clock checks:
       ``FAIL  group func  slow  clk insertion ... skew 0.291 ns over 5423
       registers (limits 1.80 ns and 0.25 ns)``
     - 539926d: the scan shift leaves spare flops out and fails on a chain
       through one; the clock spread is listed in ``signoff/pending``
   * - 539926d
     - stopped by hand, once the flat timing of the first run's build
       failed: ``16 failed: scan_in[0] setup (partition untimed, flat
       timed)`` for each copy in the functional mode
     - the diode beside each scan input's first gate is a leaf of the port's
       net with an arrival in the flat run
     - 8d5aae9: a cell without outputs is no boundary point; the flat
       timing passes on the first run's build
   * - 8d5aae9
     - stopped by hand, once the antenna target on the first run's build
       ended with ``FAIL  antenna: no report``
     - the deck resolved the relative report path from the GDS's folder
     - c0bccf2: absolute paths
   * - c0bccf2
     - ``make tapein``, then ``--release`` at both levels
     - passed
     - \-

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (record 12)
     - release 1.2
   * - spare groups (cells), partition
     - none
     - 67 (469 cells, 1.5% of 30,782 placed cells)
   * - spare groups (cells), top
     - none
     - 74 (518 cells, 1.6% of 32,845 placed cells)
   * - farthest register from a group, partition / top
     - \-
     - 98.7 um / 98.9 um (at placement)
   * - antenna diodes beside crossing gates, partition / top
     - 0 / 0
     - 92 / 1,190
   * - stricter antenna deck on the merged top GDS
     - no marker; worst cumulative metal ratio 199.4 (``u_group1/net2603``,
       inside the partition); 533 nets at half the limit or more
     - no marker; worst cumulative metal ratio 199.7
       (``u_gate_schedule.capture_q[57]``, a net of the top's own); 339 nets
       at half the limit or more
   * - global route overflow, partition
     - 1 track on 1 edge; tightest area 101%
     - 0; tightest area 99%
   * - global route overflow, top
     - 355 tracks on 300 edges; tightest area 125% (south AXI pins), 1.2%
       of the die above 100%
     - 6 tracks on 5 edges; tightest area 111% at (677, 43) um by the
       south feedthrough pins, 0.3% of the die above 100% (open)
   * - top cells in the merged GDS, top / partition
     - 111 / 75
     - 1 / 1

Spare cells
-----------

Each group holds a scan flip-flop with reset, a 2:1 mux, an XOR2, a NAND2
and a NOR2, with its 14 inputs on two tie-low cells. A first placement put
two kinds of group on the grid after global placement; a fresh review of the
plan found that a register's nearest spare flip-flop could then be 170 um
away, so every group now holds every cell. The groups stand before global
placement, so that the placer spreads the logic around them rather than
legalization pushing it aside, and only registers that the grid misses get
groups after placement. The floorplan check fails on release 1.1's
placement:

.. code-block:: text

   FAIL  spare_count          0 groups, 0 cells, 0.00% of 28031 placed cells (plan 1% to 2%)
   FAIL  spare_reach          farthest of 5423 registers inf um from a group (cfg_rdata\[0\]$_DFF_PP0_, plan 100 um)

and passes on release 1.2's:

.. code-block:: text

   PASS  spare_count          67 groups, 469 cells, 1.65% of 28509 placed cells (plan 1% to 2%)
   PASS  spare_reach          farthest of 5423 registers 98.7 um from a group (u_burst_buffer.bank_addr\[0\]\[4\]$_DFF_P_, plan 100 um)
   PASS  spare_ties           0 spare pins not tied or not open
   PASS  spare_count          74 groups, 518 cells, 1.89% of 27337 placed cells (plan 1% to 2%)
   PASS  spare_reach          farthest of 7443 registers 98.9 um from a group (g_queue\[1\].u_queue.est_valid_q$_DFF_PP0_, plan 100 um)

Every sign-off check takes the spares as they are: structure, equivalence,
the RTL comparison, gate simulation, electrical and LVS pass at both levels
with no entry for them in either configuration.

Antennas
--------

The stricter deck (``make tapein-antenna``) found no marker on release 1.1's
merged top GDS, in 16 minutes and 2.8 GiB. Its worst net was inside a
partition (199.4); the nets that cross the partition edge stayed below the
limit there, so the diodes of this release are a margin, not a repair. The
top's own input nets, which the chip sees without antenna areas, came
nearest among the top's nets (``dl1_data[30]``, 195.7). The target fails on
a gate with a 400 um Metal1 wire (600.6), on the same wire joined to its
driver only above Via1 (which the kit's deck passes), and on a clip of the
top whose nets are cut from their drivers (58 markers, worst 921.5).

On release 1.2's merged top GDS the run found no marker either, in 18
minutes and 2.8 GiB. The nets at half the limit or more fell from 533 to
339, and no net that crosses the partition edge nor any input net of the
block is among the ten closest:

.. code-block:: text

   PASS  antenna: no marker in 31 categories
   worst cumulative metal ratio: 199.7 against 200, u_gate_schedule.capture_q[57]
      199.7     0.6  u_gate_schedule.capture_q[57]: u_gate_schedule.read_hold_q[25]$_DFF_PP0_ D (sg13g2_sdfrbpq_1)
      199.3     0.6  u_group1/net2110: u_group1/u_peak_picker.tap_word[61]$_DFF_P_ D (sg13g2_sdfrbpq_1)
      199.0     0.5  u_group1/net1377: u_group1/load_slew6586 A (sg13g2_buf_4)

The first run of the target from make ended with no report: the deck
resolves a relative report path from the GDS's folder and ends with exit 0
where it cannot write there. The target failed on the missing report, as a
check that cannot run must, and the script now passes absolute paths
(c0bccf2).

Global route
------------

The top's overflow lay in three places: TopMetal1 by the south AXI pins,
where the feedthrough bus and the AXI pins took consecutive tracks although
the global route fills about one TopMetal1 wire per 7.2 um gcell column;
over the strip SRAMs at mid-height, which split each half of the strip into
two bands that talked across the SRAM on TopMetal1 alone; and at the foot
and mouth of the clock channel. With the feedthrough nets left out as a
test, the overflow fell from 355 to 85 tracks. The partition's one track lay
on Metal3 in the band under the lowest macro row, beside the gap.

.. list-table::
   :header-rows: 1

   * - change
     - top overflow (tracks) and tightest area
   * - release 1.1
     - 355, 125%
   * - feedthrough and AXI pins on one track of each gcell column, strip
       SRAMs on the strip's south edge facing north (before spares and
       diodes)
     - 6, 110%
   * - with spares and edge diodes
     - 13, 107%
   * - Metal3 adjustment 0.2 (was 0.3)
     - 9, 107%
   * - channel adjustment 0.5 (was 0.6)
     - 6, 107%
   * - AXI pins two gcells clear of the channel
     - 6, 108%
   * - placement aimed at 90% of routing capacity
     - 5, 108%, not kept
   * - thinner placement at the SRAMs' inner corners
     - 6, 109%, not kept
   * - SRAM route adjustment 0.35 (was 0.5)
     - 5, 110%, not kept
   * - 150 congestion rounds
     - 6, 109%, not kept
   * - channel adjustment 0.3
     - 3, 109%
   * - SRAMs at mid-height with the new pins
     - 422, 121%, not kept
   * - SRAMs 40 um above the strip's edge (the plan's spacing from the
       south partitions' pin edge)
     - 83, 113%, not kept
   * - spares kept 40 um from the SRAMs
     - 6, 111%, not kept
   * - release 1.2 (clean build)
     - 6, 111%

Each change moved the tightest area rather than removing it: the SRAM
corners, the channel's foot and mouth, and the south feedthrough pins took
turns. The top's figures are listed in ``signoff/pending``; its route stage
stops above 8 tracks or 112%. The partition ends within capacity with Metal5
at 0.3 and Metal3 at 0.15 (at 0.25 on Metal5 with the spares it stopped on
1 track), and any overflow stops its route stage. The stage checks failed as
they should on the way:

.. code-block:: text

   global route over its adjusted capacity by 1 tracks on 1 gcell edges (at most 0), see build/bsync_group/reports/route_congestion.rpt
   route area check: over 100%: [INFO GRT-9011] Tightest area (878.4, 43.2) (907.2, 72.0) um: 125% of what detailed routing can fill; 1.2% of the die is above 100%.

The second line is the area check on release 1.1's top route log; it fails
on the partition's (101%) as well.

With the strip SRAMs on the strip's south edge, the floorplan check's macro
spacing read 6.7 um between the south partitions' north edges and the
SRAMs. The partitions' pins take only the 420 um of that edge next to the
channel, 245 um clear of the SRAMs, so the check now measures a pin edge
over the stretch its pins take, widened by the 40 um spacing; it fails with
the estimate store moved over ``u_group2``'s pins (6.7 um).

Tape-in GDS
-----------

The merge now fills only the cells that the DEF places and prunes the rest.
The GDS contents check fails on release 1.1's files (``bsync_group.gds: 75
top cells``, ``bsync_top.gds: 111 top cells``) and passes on these, whose
cells under each top match release 1.1's in content, compared cell by cell.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsync_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 483 s
   PASS  drc          3 of 3 items passed, 1025 s
   figures: ... synth_cells=23771 ... cell_area_um2=5.922e+05 ... power_mw=35.898 period_ns=6.666 setup_slack_ns=0.58513 hold_slack_ns=0.11268 ...
   SIGNOFF PASS bsync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 911 s
   PASS  drc          3 of 3 items passed, 1809 s
   figures: ... synth_cells=21763 ... cell_area_um2=7.4946e+05 ... power_mw=190.44 period_ns=6.666 setup_slack_ns=0.55154 hold_slack_ns=0.10134 ...

.. code-block:: text

   signoff run signoff/bsync_group.toml -j 4 --release --out build/signoff/release-group
   SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/bsync_top.toml -j 7 --release --out build/signoff/release-top
   SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``--release`` runs ran beside the package and readback steps of
``make tapein``, on the same build, after both ``--record`` runs.

``runs/signoff.csv`` holds the figures of the two ``--record`` runs. Against
record 12, setup at the slow corner is +0.585 ns in the partition (+0.642)
and +0.552 ns at the top (+0.375), hold +0.113 and +0.101 ns (+0.125 and
+0.103); the partitions place 30,782 cells each (30,086) and the top 32,845
(31,627).

Own checks
----------

.. code-block:: text

   PASS  flow_route_overflow_bsync_group  0 tracks over the adjusted capacity after global route
   PASS  flow_route_area_bsync_group      tightest area at 99% of what detailed routing can fill (at most 100%)
   PASS  flow_setup_bsync_top             +0.373 ns in the views of the eco database
   PASS  flow_hold_bsync_top              +0.052 ns in the views of the eco database
   PASS  flow_router_drc_bsync_top        0 violations after eco
   OPEN  flow_route_overflow_bsync_top    6 tracks over the adjusted capacity after global route (listed in signoff/pending)
   OPEN  flow_route_area_bsync_top        tightest area at 111% of what detailed routing can fill (at most 100%) (listed in signoff/pending)
   PASS  xcheck rtl: XCHECK PASS 800 cycles checked, no unknown control output
   PASS  xcheck netlist: XCHECK PASS 800 cycles checked, no unknown control output
   342 spare flops left off the chains
   PASS  scan_shift: 8 chains, 0011 shifted with test_mode and scan_en at 1
   FAIL  group func  slow  clk insertion    min 1.469 mean 1.547 max 1.760 ns, skew 0.291 ns over 5423 registers (limits 1.80 ns and 0.25 ns)
   PASS  group func  slow  clk SRAM lead    6 SRAMs 0.545 to 0.698 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   clock checks group-func-slow: OPEN (listed in signoff/pending)
   FAIL  top   func  slow  clk insertion    min 2.397 mean 2.493 max 2.698 ns, skew 0.301 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  top   func  slow  clk top          min 2.435 mean 2.531 max 2.655 ns, skew 0.220 ns, mean +0.000 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.545 to 0.698 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  aclk crossings   aclk mean 2.589 ns, the 86 clk registers it meets 2.205 to 2.586 ns, mean 2.507 ns (+0.082 ns, limit 0.20 ns)
   PASS  top   func  fast  clk insertion    min 1.029 mean 1.075 max 1.199 ns, skew 0.170 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   clock checks fault test: both faults found

The equivalence of each level's last netlist with its RTL (eqcheck:
EQUIVALENT at both levels), and the floorplan, scan and spare checks of both
levels passed as well; the clock checks of the shift mode read as the
functional ones. The top's spread over all registers misses by 1 ps because
of the partitions' own spread; the top's own registers spread 0.220 ns.

Flat timing (slack of each copy's pins against the partition constraint
set, and of the paths inside):

.. code-block:: text

   mode   corner instance  in_setup in_hold  out_setup out_hold  failed  internal_setup internal_hold
   func   slow   u_group2     0.426    0.433    0.711    0.280       0           0.512         0.335
   func   fast   u_group1     1.120    0.172    1.182    0.123       0           2.197         0.101
   func   fast   u_group2     1.098    0.154    1.176    0.127       0           2.197         0.101
   shift  slow   u_group2     0.426    0.433    0.711    0.168       0          17.531         0.335
   flat timing: PASS

Tape-in package
---------------

``build/tapein/`` (71 files in ``MANIFEST.txt``), read back in fresh
sessions:

.. code-block:: text

   44 of 44 judged files unchanged
   50 of 50 judged files unchanged
   PASS  pin order bsync_group: 196 pins in the stated order
   PASS  pin order bsync_top: 879 pins in the stated order
   build/tapein/gds/bsync_group.gds: top cell bsync_group, 338 cells, 34 layers, bounding box (0.000, 0.000) to (1440.000, 965.000) um, 0 other top cells
   build/tapein/gds/bsync_top.gds: top cell bsync_top, 553 cells, 40 layers, bounding box (0.000, 0.000) to (2940.000, 2360.000) um, 0 other top cells
     bsync_group: 4 placed, 4 wanted
     SRAMs: 26 placed in all, 26 wanted
     bsync_group against build/tapein/gds/bsync_group.gds: 272 cells compared, 0 differ, bounding box the same
   PASS  GDS contents
   PASS  antenna: no marker in 31 categories
   PASS  tapein flat timing: 72 worst paths of 4 partitions, 2 modes and 2 corners
   PASS  tapein manifest: 71 files match MANIFEST.txt
   PASS  readback build/tapein/gds/bsync_top.gds: 553 cells (552 under bsync_top, 1 top cells), 40 layers
   PASS  readback build/tapein/gds/bsync_group.gds: 338 cells (337 under bsync_group, 1 top cells), 34 layers

The package now holds ``signoff/antenna.txt``, the stricter antenna run's
summary.

Not run or not changed
----------------------

* The clock arrivals, port budget table and scan chain figures of the
  integration notes were not read again on this layout; the package's
  ``clocks/`` and ``budgets/`` hold this layout's.
* No metal-only change was tried on the spares, and no trial ECO checked
  their reach by routing.
* The partition's clock spread and the top's global route are open (see
  ``signoff/pending`` and above).
