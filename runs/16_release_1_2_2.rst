Release 1.2.2 run: the top's global route within its capacity
=============================================================

Release 1.2.2 is made from commit 180d01c. It is a base-layer release on the
RTL of release 1.2 and the partition of release 1.2.1 (the partition's
design files are unchanged; it was built again from the clean clone). Only
the top's floorplan, power grid, pins, placement and global-route settings
changed, so that its global route ends within the adjusted capacity with no
area over 100%, the one target that release 1.2.1 left open (record 15).
From a clean clone with an empty build folder (beside the project's folder,
so that the lock is compared), ``make -j 2 tapein SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` built both levels, signed them off, ran every own
check of ``make signoff``, ran the stricter antenna deck on the merged top
GDS, built the tape-in package and read it back. ``signoff run ...
--release`` then ran at both levels in the same clone, each with its own
``--out``.

``make tapein`` ended in 71 minutes with exit 0, and both ``--release``
runs gave SIGNOFF PASS.

The corrected ``signoff help closing`` asks again that each corner's timing
view of a partition be written in a session of its own. The flow does so
(one session a corner, with only that corner's libraries, and from
constraints without the slow library's drivers): on this build the
partition's ``est_data[0]`` rises 2.27 ns after the clock in the slow view,
1.41 ns in the typical and 0.93 ns in the fast one, as in record 14.
``signoff/pending`` held no ``tool:`` row to try again.

Before and after
----------------

Release 1.2.1's figures are those of record 14 (the same as the repeated
run of record 15).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2.1
     - release 1.2.2
   * - global route, top
     - 4 tracks over on 4 edges; tightest area 110% (open)
     - 0 tracks; tightest area 100%
   * - global route, partition
     - 0 tracks; 100%
     - 0 tracks; 100% (the same layout)
   * - strip and edge margins
     - 370 um, 30 um
     - 386 um, 22 um (same outline)
   * - rows full at the end, strip / edge margins
     - 84% / 29 to 34%
     - 81% / 43 to 51%
   * - setup, slow corner, partition / top
     - +0.613 / +0.055 ns (uplink output ``ul_out_data[95]``)
     - +0.613 / +0.404 ns (estimate queue to record arbiter); uplink
       outputs from +0.598 ns
   * - hold, fast corner, partition / top
     - +0.129 / +0.111 ns
     - +0.129 / +0.107 ns
   * - flow's views after the ECO, top setup / hold
     - +0.006 / +0.046 ns
     - +0.344 / +0.069 ns
   * - top ``clk`` register leaves, partitions included, slow corner
     - 2.386 to 2.583 ns, spread 0.198 ns
     - 2.231 to 2.399 ns, spread 0.168 ns
   * - static IR drop, top (est.)
     - 0.25%
     - 0.43% (limit 1.0%)
   * - power, partition / all
     - 36.0 / 191.2 mW
     - 36.0 / 189.8 mW
   * - cells placed, partition / top (fill and SRAMs aside)
     - 30,612 / 32,994 (155,442 in all)
     - 30,612 / 32,711 (155,159 in all)
   * - wire, top
     - 3.208 m
     - 3.145 m
   * - spare groups, top; farthest register
     - 73 (511 cells); 99.1 um
     - 72 (504 cells); 99.9 um
   * - largest legalization move after global placement, top
     - 135.0 um (ECO, an edge diode)
     - 53.9 um (route stage)
   * - stricter antenna deck, merged top GDS
     - no marker, worst 198.7 (``clknet_0__00708_``)
     - no marker, worst 198.9 (``crossing_283_out``, a feedthrough wire
       over a partition row, from its crossing buffer to
       ``u_feedthrough.centre_q[57]``)

Top global route
----------------

Cause
~~~~~

The route log shows how the router ends: its first pass of up to 50 rounds
left overflow on every top layout of release 1.2.1 and of this study, and
the router then routed the upper layers off their tracks at their least
pitch (its warning that the tracks can't carry the wires), which is where
the final figures come from. The tightest area and the last tracks over
capacity stood in four places, which moved with every change and every
placement seed:

* The strip's logic clusters, by the gate schedule's inner end at
  x = 2,050 to 2,190 um: 106 to 111%. At the release's adjustments (0.2 on
  Metal3, 0.15 on Metal5) the global route filled these gcells to their
  adjusted capacity, which is more than detailed routing can fill there.
* TopMetal1 strap columns: every gcell edge over capacity in release 1.2.1
  lay in one. Each strap drops a via stack on every rail of its net, which
  takes Metal3 and Metal5 tracks in each gcell it crosses.
* The single gcell row between the west strip SRAM and the south-west
  partition. It carried the downlink port registers' wires from the west
  end to the south partitions' pins and the AXI crossing buffers' wires, and
  overflowed by up to 29 tracks on one placement seed.
* The AXI crossing band over the south partition row, one bit in each gcell
  column on TopMetal1 (up to 111%).

The strip's rows were 84% full at the end of the release 1.2.1 layout, the
edge margins about 30%.

Trials
~~~~~~

Every trial is a change to the top's layout scripts of commit 1597aad (the
design files of release 1.2.1), taken from the floorplan through the route
stage on placement seeds 1, 2 and 3. Figures are the route stage's tracks
over the adjusted capacity and tightest area, per seed. "Margins" is edge
margins of 22 um and a strip of 386 um (TopMetal2 straps 7.5 um wide);
"thinning" leaves every second TopMetal1-to-rail via stack in the strip out;
"adjustments" is 0.35 on Metal3 and 0.3 on Metal5; "AXI gaps" leaves one
gcell column free after every three in the AXI crossing band; "packing"
puts the partition interface registers in rows beside their pins and the
record arbiter at the strip's centre (the last two as in record 15). The
trials ran with 4 threads, from a copy of the scripts that read the seed
from the environment; the kept line gave the same final DEF on seed 2 with
the flow's 8 threads, and the same 18 tracks on seed 1.

.. list-table::
   :header-rows: 1

   * - change
     - tracks (seeds 1 / 2 / 3)
     - tightest area
   * - release 1.2.1 (seed 1)
     - 4
     - 110%
   * - margins
     - 5 / 4 / 5
     - 107 / 106 / 111%
   * - margins, one free site beside the five- and six-pin cells
     - 2 / 1 / 3; on seed 3 legalization moved cells 989 um in the place
       stage and 824 um in the route stage
     - 111 / 111 / 112%
   * - adjustments
     - 553 / - / 18 (seed 2 not run: its build folder was shared with
       another run and broke)
     - 101 / - / 100%
   * - thinning
     - 2 / 5 / 0
     - 111 / 108 / 110%
   * - thinning, adjustments
     - 309 / 36 / 14
     - 104 / 111 / 111%
   * - thinning, adjustments, AXI gaps
     - 437 / 2 / 89
     - 100 / 100 / 102%
   * - and margins
     - 6 / 13 / 11
     - 102 / 100 / 102%
   * - and packing
     - 2 / 29 / 1
     - 100 / 107 / 100%
   * - and the region adjustments of the global route under each strip SRAM
       lowered to 0.2 and 0.15
     - 56 / 71 / 41
     - 100 / 101 / 100%
   * - or the strip SRAMs' region adjustments cut to the whole gcells over
       them
     - 15 / 39 / 10
     - 100 / 102 / 100%
   * - or no routing under the strip SRAMs (Metal2 to Metal5)
     - 5 / 32 / 25
     - 106 / 109 / 109%
   * - or the strip SRAMs two rows higher, two gcells under each (kept)
     - 18 / 0 / 7
     - 100 / 100 / 100%
   * - and a quarter of each interface register's width kept free
     - 5 / 15 / 5
     - 111 / 100 / 100%

On the placement of the packing trial (seed 1), more rounds for the global
route (``-congestion_iterations`` 100 and 250) changed nothing, since the
router's first pass stopped at round 40 either way, and keeping the upper
layers to their tracks ended at 11 tracks and 100%.

Each change in the kept line removes one of the causes above, and the
tightest area came to 100% on all three seeds. The tracks over capacity
still follow the placement's draw: seed 1 leaves 18 tracks on 14 edges in
the strip beside the clock channel's mouth (up to 3 on one edge), seed 3
leaves 7 single tracks in the gcell row along the south partitions' pin
edge by the channel. The layout is made with seed 2 (``place_seed`` in the
top's settings), and the route stage now stops above 0 tracks or 100%, so a
later change that brings overflow back stops the flow. That the figure holds
on one seed of three is a weakness, listed in the README and the
integration notes.

What the kept changes cost: the top's static IR drop rose from 0.25% to
0.43% (limit 1.0%), from the thinned via stacks and the narrower TopMetal2
straps; the edge margins' rows are 43 to 51% full at the end (were 29 to
34%), the strip's 81% (84%).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsync_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=23771 ... cell_area_um2=5.9106e+05 wire_length_um=1.6481e+06 power_mw=36.032 period_ns=6.666 setup_slack_ns=0.61329 hold_slack_ns=0.12938 ...
   SIGNOFF PASS bsync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=21732 ... cell_area_um2=7.4881e+05 wire_length_um=3.1449e+06 power_mw=189.75 period_ns=6.666 setup_slack_ns=0.4041 hold_slack_ns=0.10667 ...

.. code-block:: text

   signoff run signoff/bsync_group.toml --release -j 6 --out build/signoff/release-group
   SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/bsync_top.toml --release -j 6 --out build/signoff/release-top
   SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults

The two ``--release`` runs started once ``make tapein`` had finished both
sign-off runs and its own checks, while its antenna run, package and
readback went on; they read the same layouts, which those steps do not
change.

``runs/signoff.csv`` holds the figures of the two ``--record`` runs; the
partition's are those of record 14. Static IR drop is 0.14% in the
partition and 0.43% at the top (est.), mutants caught 93.3% and 86.7%.

Own checks
----------

.. code-block:: text

   PASS  flow_setup_bsync_top               +0.344 ns in the views of the eco database
   PASS  flow_hold_bsync_top                +0.069 ns in the views of the eco database
   PASS  flow_router_drc_bsync_top          0 violations after eco
   PASS  flow_route_overflow_bsync_top      0 tracks over the adjusted capacity after global route
   PASS  flow_route_area_bsync_top          tightest area at 100% of what detailed routing can fill (at most 100%)
   PASS  flow_legalization_move_bsync_top   largest legalization move 53.9 um, in the route stage (at most 150 um)
   flow results: 0 failed
   PASS  spare_count          72 groups, 504 cells, 1.83% of 27490 placed cells (plan 1% to 2%)
   PASS  spare_reach          farthest of 7443 registers 99.9 um from a group (u_feedthrough.south_q\[136\]$_DFF_PP0_, plan 100 um)
   PASS  top   func  slow  clk insertion    min 2.231 mean 2.323 max 2.399 ns, skew 0.168 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.557 to 0.656 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  aclk crossings   aclk mean 2.359 ns, the 86 clk registers it meets 2.154 to 2.376 ns, mean 2.318 ns (+0.041 ns, limit 0.20 ns)
   PASS  scan_shift: 8 chains, 0011 shifted with test_mode and scan_en at 1

The partition's lines are those of record 14. The floorplan and scan checks
of both levels, the equivalence of each level's last netlist with its RTL
(EQUIVALENT at both levels), the four-state reset check on RTL and
netlists, and every clock check in both modes at both corners passed as
well; the clock checks' fault test found both planted faults. Flat timing,
the worst row of each kind:

.. code-block:: text

   mode   corner instance  in_setup in_hold  out_setup out_hold  failed  internal_setup internal_hold
   func   slow   u_group2     0.639    0.321    0.638    0.303       0           0.404         0.319
   func   fast   u_group2     1.183    0.109    1.147    0.125       0           2.236         0.107
   func   fast   u_group1     1.192    0.158    1.169    0.116       0           2.236         0.107
   shift  slow   u_group0     0.976    0.315    0.685    0.144       0          17.399         0.319
   flat timing: PASS (every row of the 16 passes)

Against record 14 the partitions' input margins rose from +0.111 to +0.639
ns (setup, slow corner), with the interface registers beside their pins,
and the fast-corner input hold fell from +0.152 to +0.109 ns.

The route stage's stop was seen on a bad input: the same scripts with
``place_seed`` 1, from the same partition and synthesis, stop the route
stage:

.. code-block:: text

   Error: stage.tcl, 15 global route over its adjusted capacity by 18 tracks on 14 gcell edges (at most 0), see build/bsync_top/reports/route_congestion.rpt

and ``make flow-results`` with an empty ``signoff/pending`` fails on release
1.2.1's reports (its route stage had stopped only above 8 tracks and 112%):

.. code-block:: text

   FAIL  flow_route_overflow_bsync_top      4 tracks over the adjusted capacity after global route
   FAIL  flow_route_area_bsync_top          tightest area at 110% of what detailed routing can fill (at most 100%)
   flow results: 2 failed

Tape-in package
---------------

.. code-block:: text

   worst cumulative metal ratio: 198.9 against 200, crossing_283_out
   worst cumulative via ratio: under 10, half the limit
   PASS  antenna: no marker in 31 categories
   build/tapein/gds/bsync_group.gds: top cell bsync_group, 338 cells, 34 layers, bounding box (0.000, 0.000) to (1440.000, 965.000) um, 0 other top cells
   build/tapein/gds/bsync_top.gds: top cell bsync_top, 551 cells, 40 layers, bounding box (0.000, 0.000) to (2940.000, 2360.000) um, 0 other top cells
   PASS  tapein manifest: 71 files in build/tapein/MANIFEST.txt
   PASS  tapein manifest: 71 files match /var/cache/mainz-bsync/r19build/tapein/MANIFEST.txt
   PASS  readback build/tapein/gds/bsync_top.gds: 551 cells (550 under bsync_top, 1 top cells), 40 layers, bsync_top from (0.000, 0.000) to (2940.000, 2360.000) um, database unit 0.001 um

The stricter antenna deck's worst ratio, 198.9, is under the deck's limit of
200, on a net of the top that crosses a partition row on TopMetal1.

Weaknesses
----------

* The global route is within capacity on placement seed 2 only (above);
  the route stage's stop holds any later change to it.
* The top's IR drop rose to 0.43% of its 1.0% share.
* The top's farthest register is 99.9 um from a spare group, at the plan's
  reach of about 100 um.
* The stricter antenna deck's worst ratio is 198.9 against 200.

Not run
-------

* Placement seeds beyond 1, 2 and 3 were not tried, and the trials above
  went no further than the route stage, except the kept line on seed 2,
  which is this release.
* ``make ci`` ran afterwards; see the README.
