Release 1.1 run: sign-off, tape-in package and readback
======================================================

Release 1.1 is made from commit 99a74c3. From a clean clone with an empty
build folder, ``make -j 2 tapein SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
built both levels, signed them off, ran every own check of ``make signoff``
(the flat timing last), built the tape-in package and read it back, in
56 minutes (exit 0). ``signoff run ... --release`` then ran at both levels in
the same clone, each with its own ``--out``. The clone lies outside the
project's folder, so the lock check reads N/A there; ``signoff lock`` passes
in the working tree.

Two earlier release runs of this session stopped on a check and each led to
a fix, after which the run was started again from a fresh clone:

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - stopped at
     - fix
   * - 5566108
     - ``make tapein`` (both sign-off runs PASS, every own check and the
       flat timing PASS)
     - the tape-in pin order check: ``STRAY dl0_* (1280.16 to 1307.04 um)
       is not above ul_in_* (1220.52 to 1328.04 um)``; the five west groups
       shared one region, and the placer laid the upper downlink streams
       on Metal5 beside the top of the uplink input
     - 66b04c1: each west band gets a stretch of the edge of its own; the
       top was placed again from its floorplan
   * - 66b04c1
     - ``make tapein`` (both sign-off runs PASS)
     - the flat timing: ``FAIL func fast u_group1 outputs ... hold -0.005
       ns (cfg_rdata[18]); 4 failed`` (``cfg_rdata[17]``, ``[18]``,
       ``[19]``, ``[30]``), in both modes; the top's hold repair read the
       partition's own fast view, whose outputs change 0.3 ns after the
       register mean that the budgets count from
     - 99a74c3: the top's layout reads a budgeted copy of the fast view
       whose outputs change at the register mean
   * - 99a74c3
     - ``make tapein``, then ``--release`` at both levels
     - passed
     - \-

Both stops were real misses of the layout found by the project's own
checks, and each check's failure is kept above as its record on a bad input.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS bsync_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bsync_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1766 s
   figures: ... synth_cells=21950 ... power_mw=189.16 period_ns=6.666 setup_slack_ns=0.37459 hold_slack_ns=0.10275 ...

   signoff run signoff/bsync_group.toml -j 4 --release --out build/signoff/release-group
   SIGNOFF PASS bsync_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   signoff run signoff/bsync_top.toml -j 14 --release --out build/signoff/release-top
   SIGNOFF PASS bsync_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``runs/signoff.csv`` holds the figures of the two ``--record`` runs.

Own checks
----------

.. code-block:: text

   PASS  flow_setup_bsync_top         +0.328 ns in the views of the eco database
   PASS  flow_hold_bsync_top          +0.058 ns in the views of the eco database
   PASS  flow_router_drc_bsync_top    0 violations after eco
   PASS  xcheck rtl: XCHECK PASS 800 cycles checked, no unknown control output
   PASS  xcheck netlist: XCHECK PASS 800 cycles checked, no unknown control output
   SCAN PASS   (8 chains, 3,633 to 3,638 flops, 0 mismatches over 10,946 cycles each)
   PASS  top   func  slow  clk insertion    min 2.131 mean 2.229 max 2.370 ns, skew 0.239 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  top   func  slow  clk top          min 2.137 mean 2.244 max 2.364 ns, skew 0.227 ns, mean +0.000 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk u_group0     min 2.162 mean 2.238 max 2.370 ns, skew 0.208 ns, mean -0.006 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.564 to 0.697 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  aclk crossings   aclk mean 2.233 ns, the 86 clk registers it meets 2.148 to 2.271 ns, mean 2.215 ns (+0.019 ns, limit 0.20 ns)
   PASS  top   func  fast  clk insertion    min 0.897 mean 0.954 max 1.026 ns, skew 0.130 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  group func  slow  clk insertion    min 1.335 mean 1.411 max 1.543 ns, skew 0.208 ns over 5423 registers (limits 1.80 ns and 0.25 ns)
   clock checks fault test: both faults found

The equivalence of each level's last netlist with its RTL, the floorplan
and scan checks of both levels, and the clock checks in the shift mode and
of the other partition copies passed as well.

Flat timing (``make flat-timing`` on the sign-off netlists and parasitics;
slack of each copy's pins against the partition constraint set, and of the
paths inside):

.. code-block:: text

   mode   corner instance  in_setup in_hold  out_setup out_hold  failed  internal_setup internal_hold
   func   slow   u_group0     0.242    0.345    0.677    0.364       0           0.358         0.314
   func   slow   u_group3     0.258    0.434    0.695    0.248       0           0.358         0.314
   func   fast   u_group0     1.059    0.134    1.163    0.144       0           2.042         0.102
   func   fast   u_group3     0.983    0.170    1.173    0.111       0           2.042         0.102
   shift  fast   u_group3     0.983    0.170    1.173    0.111       0          18.895         0.102
   flat timing: PASS

The top's route stage ends its global route with 355 tracks of overflow
(``Final congestion report``: at most 5 on one edge; the tightest area, at
(878, 43) um by the south AXI pins, at 125% of what detailed routing can
fill, 1.2% of the die above 100%), and detailed routing closes with no
violation. The layout of release 1.0 reads 316 in the same report line; the
figure of 31 that the run table gives for records 08 and 10 does not match
that line and was not read again.

Tape-in package
---------------

``build/tapein/`` (70 files in ``MANIFEST.txt``):

.. code-block:: text

   bsync_group: sign-off PASS (version 1.6d); 27 checks passed; 44 of 44 judged files unchanged
   bsync_top: sign-off PASS (version 1.6d); 29 checks passed; 50 of 50 judged files unchanged
   PASS  pin order bsync_group: 196 pins in the stated order
   PASS  pin order bsync_top: 879 pins in the stated order
   bsync_top.gds: top cell bsync_top, 904 cells, 40 layers, (0, 0) to (2940, 2360) um, 110 other top cells that nothing places
     bsync_group: 4 placed, 4 wanted; SRAMs: 26 placed in all, 26 wanted
     bsync_group against bsync_group.gds: 233 cells compared, 0 differ, bounding box the same
   PASS  GDS contents
   PASS  tapein flat timing: 72 worst paths of 4 partitions, 2 modes and 2 corners

Readback
--------

``make tapein-readback`` read every view in a fresh session
(``build/tapein-readback/readback.txt``):

.. code-block:: text

   PASS  tapein manifest: 70 files match MANIFEST.txt
   PASS  readback bsync_top: corner slow, LEF macro bsync_top BLOCK, 2940.0 x 2360.0 um, 879 signal pins, supplies VDD, VSS, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   PASS  readback bsync_top: wrapper linked: 879 Liberty pins, 0 only in the LEF, 0 only in the Liberty
   PASS  readback bsync_top: Liberty cell area 6531108.5 um2, LEF outline 6938400.0 um2
   PASS  readback bsync_top: corner slow: worst setup slack 2.296 ns at u_block/scan_en, hold 0.354 ns at u_block/s_axi_araddr[12]
   PASS  readback bsync_top: corner fast: worst setup slack 4.943 ns at u_block/scan_en, hold 0.156 ns at u_block/s_axi_araddr[12]
   PASS  readback bsync_group: wrapper linked: 196 Liberty pins, 0 only in the LEF, 0 only in the Liberty
   slow func: tapein views: bsync_top func slow worst setup slack 0.374 ns, hold 0.314 ns
   fast func: tapein views: bsync_top func fast worst setup slack 2.050 ns, hold 0.103 ns
   typ func: tapein views: bsync_top func typ worst setup slack 1.467 ns, hold 0.193 ns
   power netlist: tapein views: bsync_top linked from bsync_top.pg.v, 31633 instances, 881 ports, 63254 supply pin warnings
   PASS  readback build/tapein/gds/bsync_top.gds: 904 cells (699 under bsync_top, 111 top cells), 40 layers, bsync_top from (0.000, 0.000) to (2940.000, 2360.000) um
   PASS  readback build/tapein/gds/bsync_group.gds: 507 cells (403 under bsync_group, 75 top cells), 34 layers, bsync_group from (0.000, 0.000) to (1440.000, 965.000) um

Both netlists link with their SPEF and written SDC in sta; 18 drivers of
the partition and 56 of the top are unannotated, the unread inputs as in
record 09. The written SDC gives the slack of the session that wrote it at
the slow corner, and differs by 6 and 7 ps from a session with the source
constraints at the fast and typical corners (2.050 against 2.044 ns,
1.467 against 1.460 ns), since its budgets' reference register is the one
picked at the slow corner. The power netlist's supply pin warnings are the
cells' VDD and VSS pins, which the kit's Liberty does not list.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - partition
     - top
   * - setup slack, slow (ns)
     - >= 0
     - +0.642
     - +0.375
   * - hold slack, fast (ns)
     - >= 0
     - +0.125
     - +0.103
   * - flat internal setup / hold (ns)
     - >= 0
     - \-
     - +0.358 / +0.102
   * - flat pin budgets, worst (ns)
     - >= 0
     - \-
     - inputs +0.242 / +0.134, outputs +0.677 / +0.111
   * - clk register spread / latest leaf, slow (ns)
     - 0.25 / 1.8 (partition), 0.30 / 3.0 (top)
     - 0.208 / 1.543
     - 0.239 / 2.370
   * - static IR drop
     - 2.0% / 1.0%
     - 0.16%
     - 0.27% (est.)
   * - power, workload (mW)
     - reported
     - 35.2
     - 189.2 in all
   * - mutants caught
     - >= 85%
     - 93.3%
     - 86.7%
   * - placed cells
     - about 125,000 in all (est.)
     - 30,086
     - 31,627 (151,971 in all)
