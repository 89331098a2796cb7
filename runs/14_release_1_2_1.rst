Release 1.2.1 run: the partition's clock spread and the clock channel's overflow
==============================================================================

Release 1.2.1 is made from commit 4417364. It is a base-layer release on the
RTL of release 1.2: both levels are laid out again, with two changes to the
flow. The partition's SRAM clock chains start with a feed buffer beside
their tap (35f56a1, 290c1ec), and the top routes the clock channel with the
layers' own adjustments while the AXI nets keep to Metal5 and TopMetal1
(9bbf008, c5fed05). From a clean clone with an empty build folder (beside the
project's folder, so that the lock is compared), ``make -j 2 tapein
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` built both levels, signed them off,
ran every own check of ``make signoff``, ran the stricter antenna deck on the
merged top GDS, built the tape-in package and read it back, in 72 minutes
(exit 0). ``signoff run ... --release`` then ran at both levels in the same
clone, each with its own ``--out``.

The corrected ``signoff help closing`` asks that each corner's timing view of
a partition be written in a session of its own. The flow already does so
(``flow/lib/views.tcl``, one session a corner with only that corner's
libraries loaded); on this build the partition's ``est_data[0]`` rises 2.27
ns after the clock in the slow view, 1.41 ns in the typical and 0.93 ns in
the fast one. ``signoff/pending`` held no ``tool:`` row to try again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (record 13)
     - release 1.2.1
   * - partition ``clk`` register leaves, slow corner
     - 1.469 to 1.760 ns, spread 0.291 ns (plan 0.25 ns, open)
     - 1.475 to 1.605 ns, spread 0.130 ns
   * - top ``clk`` register leaves, partitions included
     - 2.397 to 2.698 ns, spread 0.301 ns (plan 0.30 ns, open)
     - 2.386 to 2.583 ns, spread 0.198 ns
   * - SRAM clock leads, both levels
     - 0.545 to 0.698 ns
     - 0.557 to 0.676 ns
   * - global route overflow, partition
     - 0; tightest area 99%
     - 0; tightest area 100%
   * - global route overflow, top
     - 6 tracks on 5 edges (the clock channel's foot and mouth); tightest
       area 111%
     - 4 tracks on 4 edges, single tracks in the strip; tightest area 110%
       at (2160, 1195) um (open)
   * - setup, slow corner, partition / top
     - +0.585 / +0.552 ns
     - +0.613 / +0.055 ns
   * - hold, fast corner, partition / top
     - +0.113 / +0.101 ns
     - +0.129 / +0.111 ns
   * - spare groups, partition / top
     - 67 (469 cells) / 74 (518 cells)
     - 67 (469 cells) / 73 (511 cells)
   * - cells placed, partition / top (fill and SRAMs aside)
     - 30,782 / 32,845
     - 30,612 / 32,994 (155,442 in all)
   * - stricter antenna deck, merged top GDS
     - no marker, worst 199.7
     - no marker, worst 198.7 (``clknet_0__00708_``, a clock net of the top)
   * - power, partition / all
     - 35.9 / 190.4 mW
     - 36.0 / 191.2 mW

Partition clock spread
----------------------

Each stage's tree was measured in the flow session itself, with the flow's
libraries and estimates, on release 1.2's placement. Right after the tree
was built its register leaves lay between 1.624 and 1.724 ns. Hanging the six
SRAM clock buffers on the tree took the latest to 1.875 ns, and legalizing
them to 1.924 ns; the earliest did not move. Each buffer stood beside its
SRAM and was fed from a net high in the tree, whose arrival gives the SRAM
its lead, with a wire of up to about 0.9 mm; three of them shared one such
net. That wire was a load on the net, and every register below it came
later. On the flow's extraction the placement estimate agreed with the
extracted arrivals within 5 ps a register, so the spread was visible at the
tree stage.

A feed buffer (``sg13g2_buf_16``) now stands beside the tap net's driver and
drives the long wire, and the SRAM's own buffer stays beside its pin. The
tree's nets then carry one short load each: the leaves spread 0.10 to 0.11
ns once the SRAM chains are in. A first try that placed each chain by
a delay per micron missed the leads (0.03 to 0.66 ns): the placement
estimate took the feed wires round the SRAM rows, while routing takes them
over on Metal5. With the feed wires kept to Metal4 and Metal5 (the router's
``set_net_routing``, through ``tools/router_hooks.tcl``), the estimate came
within 0.03 ns of the routed leads, and each SRAM's tap is now chosen by
trial, up to 40 nets tried on estimated wires. The partition's ECO moved no
tap. Sign-off's parasitics give:

.. code-block:: text

   PASS  group func  slow  clk insertion    min 1.475 mean 1.548 max 1.605 ns, skew 0.130 ns over 5423 registers (limits 1.80 ns and 0.25 ns)
   PASS  group func  slow  clk SRAM lead    6 SRAMs 0.557 to 0.656 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  clk insertion    min 2.386 mean 2.475 max 2.583 ns, skew 0.198 ns over 28986 registers (limits 3.00 ns and 0.30 ns)

The same check fails on release 1.2's parasitics (skew 0.291 ns, record 13),
and on a delayed SRAM clock net (``make clock-checks-fault``, in this run).

Top global route
----------------

Every overflowing edge of release 1.2's top lay in the gcell rows at the
clock channel's foot (y = 28.8 um) and mouth (y = 993.6 um), at 2 to 6
tracks of capacity. The global route's grid, read after routing, counted
those rows as full: 15 of 15 Metal2 tracks taken at the mouth, against 9 to
14 in the channel below and 6 to 12 in the strip above. Without the channel's
region adjustment (0.3 on Metal2 and Metal4, from y = 30 to 995 um) the same
rows read 3 to 10 and the channel had no overflow. The adjustment had been
set to keep AXI bits out of the channel; the AXI nets now keep to Metal5 and
TopMetal1 instead. Each step was judged at global route on the new partition:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks), tightest area
     - kept
   * - release 1.2's top scripts on the new partition
     - 7 (channel foot and mouth), 108%
     - \-
   * - AXI nets kept to Metal5 and TopMetal1, TopMetal1 supply pair on the
       channel's west side, crossing bits spread over all free gcell
       columns, no rows at the channel's mouths
     - 3 to 12, 106 to 111%
     - the AXI layers
   * - no region adjustment over the channel, AXI layers
     - 4 (strip), 110%
     - yes
   * - and the crossing bits spread over all free columns
     - 1, 110%; the top's ``clk`` tree 0.23 ns longer
     - no
   * - and soft blockages at the strip SRAMs' inner corners
     - 3, 112%; the flow's slack on the partition ports -0.23 ns (-0.03
       without)
     - no
   * - and the east pins spread over the strip's height
     - 1, 106%; the ``clk`` tree 0.35 ns longer
     - no
   * - Metal3 and Metal5 adjustments 0.1
     - 1, 112%
     - no
   * - placement density 0.55, or a density cap of 0.85 in routability mode
     - 2 to 6, 109%; the placer holds the strip at 0.71, its fill
     - no
   * - the supply pair back in the channel's middle
     - 0, 109% (the same as on the west side, once the region was gone)
     - the middle, as before

The remaining overflow is one track on each of four edges of the strip, two
by the south-west partition's pin band and two above the west SRAM's inner
end, and the tightest area moves among the strip's logic clusters, the SRAM
corners and the pins with every change. Both stay open in
``signoff/pending``.

.. code-block:: text

   PASS  flow_route_overflow_bsync_group  0 tracks over the adjusted capacity after global route
   PASS  flow_route_area_bsync_group      tightest area at 100% of what detailed routing can fill (at most 100%)
   OPEN  flow_route_overflow_bsync_top    4 tracks over the adjusted capacity after global route (listed in signoff/pending)
   OPEN  flow_route_area_bsync_top        tightest area at 110% of what detailed routing can fill (at most 100%) (listed in signoff/pending)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsync_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  drc          3 of 3 items passed, 913 s
   figures: ... synth_cells=23771 ... cell_area_um2=5.9106e+05 ... power_mw=36.032 period_ns=6.666 setup_slack_ns=0.61329 hold_slack_ns=0.12938 ...
   SIGNOFF PASS bsync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1750 s
   figures: ... synth_cells=21732 ... cell_area_um2=7.5306e+05 ... power_mw=191.18 period_ns=6.666 setup_slack_ns=0.055068 hold_slack_ns=0.11063 ...

.. code-block:: text

   signoff run signoff/bsync_group.toml --release -j 6 --out build/signoff/release-group
   SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/bsync_top.toml --release -j 7 --out build/signoff/release-top
   SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``--release`` runs ran after ``make tapein`` had ended, on the same
build.

``runs/signoff.csv`` holds the figures of the two ``--record`` runs. Static
IR drop is 0.14% in the partition and 0.25% at the top (est.), mutants
caught 93.3% and 86.7%.

The top's setup slack fell from +0.552 to +0.055 ns. The three worst paths
are uplink outputs against their 3.3 ns output budget:

.. code-block:: text

   0.0551 u_uplink_gate.output_data_q[95]$_DFF_PP0_ -> ul_out_data[95]
   0.1099 u_uplink_gate.output_data_q[127]$_DFF_PP0_ -> ul_out_data[127]
   0.1357 u_uplink_gate.output_data_q[29]$_DFF_PP0_ -> ul_out_data[29]

and the next ones have 0.35 ns. Their registers stand at the strip's west end
(``output_data_q[95]`` at x = 129 um; 355 um in release 1.2), 2.8 mm from
their pins on the east edge, and the repair drove the wire through an
``sg13g2_inv_2`` whose output slews 1.37 ns. Packing the 162 registers that
drive east pins beside those pins was tried: the global route ended at 2
tracks and 112%, and the flow's slack on the partition ports fell from
-0.11 to -0.30 ns, since the top's clock balance then fed the partitions'
clock pins from later taps. It was not kept. After the release run, a setup
margin of 0.2 ns for the top's ECO repair was tried on the same build: the
flow's worst slack, on the partition ports, went from +0.006 to -0.111 ns,
and it was not kept either. The paths pass sign-off, and the integration
notes (Open at hand-off) name the three ports.

Own checks
----------

.. code-block:: text

   PASS  flow_setup_bsync_group           +0.538 ns in the views of the eco database
   PASS  flow_hold_bsync_group            +0.114 ns in the views of the eco database
   PASS  flow_router_drc_bsync_group      0 violations after eco
   PASS  flow_setup_bsync_top             +0.006 ns in the views of the eco database
   PASS  flow_hold_bsync_top              +0.046 ns in the views of the eco database
   PASS  flow_router_drc_bsync_top        0 violations after eco
   PASS  xcheck rtl: XCHECK PASS 800 cycles checked, no unknown control output
   PASS  xcheck netlist: XCHECK PASS 800 cycles checked, no unknown control output
   341 spare flops left off the chains
   PASS  scan_shift: 8 chains, 0011 shifted with test_mode and scan_en at 1
   PASS  top   func  slow  clk top          min 2.386 mean 2.500 max 2.583 ns, skew 0.198 ns, mean +0.000 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk u_group0     min 2.397 mean 2.470 max 2.527 ns, skew 0.130 ns, mean -0.030 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.557 to 0.676 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  aclk crossings   aclk mean 2.493 ns, the 86 clk registers it meets 2.275 to 2.532 ns, mean 2.500 ns (-0.007 ns, limit 0.20 ns)
   PASS  top   func  fast  clk insertion    min 1.003 mean 1.045 max 1.103 ns, skew 0.099 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   clock checks fault test: both faults found

The floorplan, scan and spare checks of both levels and the equivalence of
each level's last netlist with its RTL (EQUIVALENT at both levels) passed as
well; every clock check passed in both modes at both corners. Flat timing
(slack of each copy's pins against the partition constraint set, and of the
paths inside):

.. code-block:: text

   mode   corner instance  in_setup in_hold  out_setup out_hold  failed  internal_setup internal_hold
   func   slow   u_group3     0.111    0.468    0.641    0.304       0           0.028         0.378
   func   fast   u_group2     0.994    0.152    1.176    0.124       0           1.974         0.111
   func   fast   u_group3     0.919    0.177    1.144    0.095       0           1.974         0.111
   shift  slow   u_group1     0.120    0.548    0.618    0.100       0          17.453         0.378
   flat timing: PASS (every row of the 16 passes)

Against record 13 the partitions' input margins fell from +0.426 to +0.111 ns
(setup, slow corner); the internal setup is the uplink output above.

Tape-in package
---------------

.. code-block:: text

   PASS  antenna: no marker in 31 categories
   worst cumulative metal ratio: 198.7 against 200, clknet_0__00708_
   PASS  pin order bsync_group: 196 pins in the stated order
   PASS  pin order bsync_top: 879 pins in the stated order
   PASS  tapein flat timing: 72 worst paths of 4 partitions, 2 modes and 2 corners
   build/tapein/gds/bsync_group.gds: top cell bsync_group, 338 cells, 34 layers, bounding box (0.000, 0.000) to (1440.000, 965.000) um, 0 other top cells
   build/tapein/gds/bsync_top.gds: top cell bsync_top, 551 cells, 40 layers, bounding box (0.000, 0.000) to (2940.000, 2360.000) um, 0 other top cells
   PASS  GDS contents
   PASS  tapein manifest: 71 files match MANIFEST.txt
   PASS  readback build/tapein/gds/bsync_group.gds: 338 cells (337 under bsync_group, 1 top cells), 34 layers
   PASS  readback build/tapein/gds/bsync_top.gds: 551 cells (550 under bsync_top, 1 top cells), 40 layers

The integration notes' clock arrivals, ``aclk`` phase limits, scan chains and
limits were read again from this package (``clocks/``, ``budgets/``) and the
run's checks.

Not run or not changed
----------------------

* The top's global route is open (4 tracks, 110%; ``signoff/pending``).
* The uplink outputs' narrow margin has no fix in this release (above).
* No metal-only change was tried on the spares.
* ``make ci`` was run on this commit afterwards; see the README.
