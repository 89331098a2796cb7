Release 2.1 run
===============

Release 2.1 is design commit a82c1d1, both grades from one RTL. The run
started from a clean clone of it with an empty build folder and ran
``make -j 2 tapein SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, then ``signoff
run ... --release`` at all four levels, each in a folder of its own.

The first pass signed off all four levels and stopped in the own clock
checks: on the sign-off extraction the 175 MHz partition's tap store SRAM
is clocked 0.494 ns ahead of its tree's mean register, and the 150 MHz
partition's bank 4 SRAM 0.016 ns, against the plan's 0.5 to 0.8 ns. Both
were listed in ``signoff/pending`` (commits 15e2a54 and 11ab728, which
change that file alone), the clone was brought to 11ab728, whose only other
change since a82c1d1 is the equivalence fault test's choice of gate
(e0b66ec, which ``make tapein`` does not run), and the rest of
``make tapein`` ran on the same build with the four sign-off targets taken
as made (``make -o signoff-group -o signoff-top -o signoff-group175 -o
signoff-top175 tapein``). The two antenna runs of the packages ran side by
side. The flow's own extraction after the eco stage had read 0.604 ns for
bank 4 and the tap store inside the range; why the two extractions differ
on bank 4's feed net by 0.59 ns was not found.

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
     - 34.2 mW; 0.11% / 0.13%
   * - ``bsync_top``
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 31
     - +0.459 / +0.095
     - 35,882
     - 185.7 mW in all; 0.42% / 0.45%
   * - ``bsync_group_175``
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 29
     - +0.166 / +0.132
     - 31,849
     - 39.7 mW; 0.13% / 0.14%
   * - ``bsync_top_175``
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 31
     - +0.197 / +0.103
     - 34,454
     - 214.5 mW in all; 0.33% / 0.38%

Placed cells are every cell of the final layout but fill and SRAMs, so the
design holds 4 x 31,484 + 35,882 = 161,818 cells at 150 MHz and 4 x 31,849
+ 34,454 = 161,850 at 175 MHz, against the 125,000 estimated. The benches
caught 27 of 30 drawn mutants in each partition (18 of 20 in control) and
26 of 30 at each top (19 of 20), with the survivors that ``tb/README.rst``
lists; the top's draw set aside the one mutant that inverts an SRAM address
bit at every access. Each level's bench runs its twelve runs of
``designs/*.json``, with ``FIGURE synced_carriers`` 32, 0 missed switching
points, 3,563 search cycles, feedthrough 3 and uplink 4 cycles, and 1
skipped update as the model has it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - 150 MHz
     - 175 MHz
   * - flat timing, four copies, both modes and corners (worst copy)
     - in +0.408 / +0.040 ns, out +0.466 / +0.094 ns, inside +0.459 / +0.095 ns
     - in +0.478 / +0.110 ns, out +0.629 / +0.133 ns, inside +0.166 / +0.103 ns
   * - clock checks, slow corner
     - partition skew 0.125 ns, latest 1.444 ns; top skew 0.314 ns (open), latest 2.833 ns; SRAM leads 0.016 to 0.702 ns (bank 4 open)
     - partition skew 0.128 ns, latest 1.502 ns; top skew 0.202 ns, latest 2.477 ns; SRAM leads 0.494 to 0.706 ns (tap store open)
   * - scan shift, four-state reset check, equivalence
     - pass
     - pass
   * - floorplan
     - 6.938 mm2, aspect 1.246, partition 62.7%, spares 1.59% / 1.81%, farthest 99.3 / 99.9 um
     - 6.997 mm2, aspect 1.235, partition 63.0%, spares 1.59% / 1.88%, farthest 99.9 / 97.9 um
   * - flow results
     - partition one track over (listed), 96%; top 0, 100%
     - partition 0, 98%; top 0, 100%, one legalization move of 192.4 um (listed)
   * - stricter antenna deck on the merged top GDS
     - no marker in 31 categories; worst cumulative metal ratio 199.9 against 200 (19 minutes)
     - no marker; worst 199.8 against 200, not the planned 190 (open)
   * - tape-in package, read back
     - pass: 71 files, one top cell a GDS, LEF, Liberty and GDS read back
     - pass: 71 files, read back

What was not run: test patterns, and the IR drop with real supplies at the
block's pins (integration notes, Open at hand-off).
