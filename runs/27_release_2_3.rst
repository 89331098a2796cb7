Release 2.3 run
===============

Release 2.3 is design commit d033013: release 2.1's partitions and both tops
laid out anew with the loop's sums for four slot numbers (record 26). The
run started from a clean clone of it, beside the repository's other
checkouts, with an empty build folder, and ran ``make -j 2 tapein
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in one pass, which ended with exit
0 after 112 minutes. ``signoff run ... --release`` then ran at all four
levels, each in a folder of its own. The partitions' final DEFs equal
release 2.2's.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - ``--release``
     - setup / hold (ns)
     - placed cells
     - power, IR drop
   * - ``bsync_group``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29
     - +0.460 / +0.129
     - 31,484
     - 33.3 mW; 0.13%
   * - ``bsync_top``
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 31
     - +0.327 / +0.103
     - 34,712
     - 180.0 mW in all; 0.44%
   * - ``bsync_group_175``
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 29
     - +0.166 / +0.132
     - 31,849
     - 38.6 mW; 0.14%
   * - ``bsync_top_175``
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 31
     - +0.318 / +0.100
     - 34,986
     - 210.5 mW in all; 0.42%

Placed cells are every cell of the final layout but fill and SRAMs, so the
design holds 4 x 31,484 + 34,712 = 160,648 cells at 150 MHz and 4 x 31,849
+ 34,986 = 162,382 at 175 MHz, against the 125,000 estimated. The benches
caught 27 of 30 drawn mutants in each partition (18 of 20 in control) and
26 of 30 at each top (19 of 20), with the survivors that ``tb/README.rst``
lists. The top's control survivor is 112, the partition's elapsed count
never reset, which release 2.1's top draw also left. Each level's bench
runs its twelve runs of ``designs/*.json``, with ``FIGURE synced_carriers``
32, 0 missed switching points, 3,564 search cycles, feedthrough 3 and
uplink 4 cycles, and 3 skipped updates as the model has it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 150 MHz
     - 175 MHz
   * - flat timing, four copies, both modes and corners (worst copy)
     - in +0.585 / +0.113 ns, out +0.703 / +0.131 ns, inside +0.327 / +0.103 ns
     - in +0.603 / +0.074 ns, out +0.632 / +0.085 ns, inside +0.166 / +0.100 ns
   * - clock checks, slow corner
     - partition skew 0.125 ns, latest 1.444 ns; top skew 0.314 ns (open), latest 2.657 ns; SRAM leads 0.016 to 0.702 ns (bank 4 open)
     - partition skew 0.128 ns, latest 1.502 ns; top skew 0.243 ns, latest 2.733 ns; SRAM leads 0.494 to 0.706 ns (tap store open)
   * - scan shift, four-state reset check, equivalence
     - pass
     - pass
   * - floorplan
     - 6.938 mm2, aspect 1.246, partition 62.7%, spares 1.59% / 1.74%, farthest 99.3 / 100.3 um (open)
     - 6.997 mm2, aspect 1.235, partition 63.0%, spares 1.59% / 1.83%, farthest 99.9 / 97.9 um
   * - flow results
     - partition one track over (listed), 96%; top 0, 100%, largest move 110.0 um
     - partition 0, 98%; top 0, 100%, largest move 63.5 um
   * - stricter antenna deck on the merged top GDS
     - no marker in 31 categories; worst cumulative metal ratio 199.9 against 200 (20 minutes)
     - no marker; worst 199.6 against 200, not the planned 190 (open)
   * - tape-in package, read back
     - pass: 71 files, one top cell a GDS, LEF, Liberty and GDS read back
     - pass: 71 files, read back

The 150 MHz top's own register leaves spread 0.314 ns (2.343 to 2.657 ns),
and the partitions' means sit within 0.003 ns of the top's. The eco stage's
leaf balance had read 2.525 to 2.854 ns on the flow's extraction and found
no group outside its window. The make rule of the clock checks looks the
row up by its name, so the run reported this miss as open although the
150 MHz row then named bank 4 alone; the row names both misses from the
commit after the run. The 175 MHz top's spread of release 2.2 (0.326 ns) is
gone, and its row now names the tap store alone.

Each package's manifest says that it was built from d033013 with local
changes: ``SIGNOFF_FLAGS=--record`` rewrites ``runs/signoff.csv`` in the
clone during the run.

``make ci`` passed on a clean clone of 11ce396, the commit before this
record's, which changes documents, figures and pictures alone, with an
empty ``HOME`` in 23 minutes, after the run.

What was not run: test patterns, and the IR drop with real supplies at the
block's pins (integration notes, Open at hand-off).
