Release 2.2 run
===============

Release 2.2 is design commit 67df8e1: release 2.1's partitions and both tops
laid out anew with the mended frame-timing loop (record 24). The run
started from a clean clone of it, beside the repository's other checkouts,
with an empty build folder, and ran ``make -j 2 tapein SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record``, then ``signoff run ... --release`` at all four
levels, each in a folder of its own.

The first pass signed off both partitions and the 150 MHz top and stopped
in the own flow results: the 150 MHz top's place stage moves two feedthrough
centre registers 983 um (record 24). The move was listed in
``signoff/pending`` (commit df6c41c, which changes that list and record 24
alone), the clone was brought to df6c41c, and the rest of ``make tapein``
ran on the same build with the three finished sign-off targets taken as
made (``make -o signoff-group -o signoff-top -o signoff-group175
tapein``). The two antenna runs of the packages were started by hand beside
it (``make tapein-antenna`` for each grade); the 150 MHz one ran a second
time inside ``make tapein``, which had reached it first. A first run of
c1d9549 in a clone outside that folder found no lock and stopped in the
floorplan check (record 24); its figures are not used.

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
     - +0.557 / +0.101
     - 34,722
     - 180.8 mW in all; 0.38%
   * - ``bsync_group_175``
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 29
     - +0.166 / +0.132
     - 31,849
     - 38.6 mW; 0.14%
   * - ``bsync_top_175``
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 31
     - +0.207 / +0.102
     - 36,162
     - 209.8 mW in all; 0.41%

Placed cells are every cell of the final layout but fill and SRAMs, so the
design holds 4 x 31,484 + 34,722 = 160,658 cells at 150 MHz and 4 x 31,849
+ 36,162 = 163,558 at 175 MHz, against the 125,000 estimated. The benches
caught 27 of 30 drawn mutants in each partition (18 of 20 in control) and
26 of 30 at each top (20 of 20), with the survivors that ``tb/README.rst``
lists. Each level's bench runs its twelve runs of ``designs/*.json``, with
``FIGURE synced_carriers`` 32 (timer 1,000 cycles behind the bursts,
training sequences 4 samples late, ``LOOP_GAIN`` 0x1010), 0 missed
switching points, 3,564 search cycles, feedthrough 3 and uplink 4 cycles,
and 3 skipped updates as the model has it. The power is that of the
workload, whose bursts moved, so it is not comparable with record 23's.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 150 MHz
     - 175 MHz
   * - flat timing, four copies, both modes and corners (worst copy)
     - in +0.553 / +0.101 ns, out +0.689 / +0.104 ns, inside +0.460 / +0.101 ns
     - in +0.466 / +0.049 ns, out +0.653 / +0.019 ns, inside +0.166 / +0.102 ns
   * - clock checks, slow corner
     - partition skew 0.125 ns, latest 1.444 ns; top skew 0.232 ns, latest 2.917 ns; SRAM leads 0.016 to 0.702 ns (bank 4 open)
     - partition skew 0.128 ns, latest 1.502 ns; top skew 0.326 ns (open), latest 2.607 ns; SRAM leads 0.494 to 0.719 ns (tap store open)
   * - scan shift, four-state reset check, equivalence
     - pass
     - pass
   * - floorplan
     - 6.938 mm2, aspect 1.246, partition 62.7%, spares 1.59% / 1.76%, farthest 99.3 / 101.1 um (open)
     - 6.997 mm2, aspect 1.235, partition 63.0%, spares 1.59% / 1.78%, farthest 99.9 / 97.9 um
   * - flow results
     - partition one track over (listed), 96%; top 0, 100%, one move of 983.3 um in the place stage (listed)
     - partition 0, 98%; top 0, 100%, largest move 82.3 um
   * - stricter antenna deck on the merged top GDS
     - no marker in 31 categories; worst cumulative metal ratio 200.0 against 200 (21 minutes)
     - no marker; worst 199.9 against 200, not the planned 190 (open)
   * - tape-in package, read back
     - pass: 71 files, one top cell a GDS, LEF, Liberty and GDS read back
     - pass: 71 files, read back

The 175 MHz top's own register leaves spread 0.326 ns (2.281 to 2.607 ns),
against 0.202 ns in release 2.1, and the partitions' means sit 0.056 to
0.061 ns after the top's; the miss was added to ``signoff/pending``
(``clock_checks_175``) after the run. The 150 MHz top's spread of release
2.1 (0.314 ns) is gone. ``make ci`` passed on a clean clone of df6c41c with
an empty ``HOME`` in 28 minutes, beside the run.

What was not run: test patterns, and the IR drop with real supplies at the
block's pins (integration notes, Open at hand-off).
