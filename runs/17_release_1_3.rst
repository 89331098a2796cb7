Release 1.3 run: the skipped-update flag as a metal-only change
===============================================================

Release 1.3 is made from commit 0fbdcb6. It is release 1.2.2 with one
metal-only change on the top (ECO 1): ``STATUS.UPDATE_SKIPPED`` and ``ID``
0x42530002, made on thirteen of the top's spare cells and routed on Metal2 to
Metal4 (plan, Metal change ECO 1). Release 1.2.2's RTL, scripts and routed
database are unchanged; the changed RTL and testbench stand as patches in
``eco/``.

From a clean clone with an empty build folder (beside the project's folder,
so that the lock is compared), ``make -j 2 tapein SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` built both levels of release 1.2.2 again, made the
change on its routed top, signed off ``bsync_group``, ``bsync_top`` and
``bsync_top_eco1``, ran every own check of ``make signoff`` on both tops, ran
the stricter antenna deck on the changed top's merged GDS, compared its
masks with release 1.2.2's, built the tape-in package from the changed top
and read it back. ``signoff run ... --release`` then ran at all three levels
in the same clone, each with its own ``--out``.

A first release run, from a clean clone of commit f74892d, stopped at the
changed top's sign-off: ``gatesim``, ``size`` and ``equiv`` failed because
make had never built the changed RTL's netlist (``files.synth``), which the
working build had made by hand; every other check of the changed top
passed. Commit 0fbdcb6 makes that netlist a prerequisite of the changed
top's sign-off, and changes nothing else. The run recorded here is the
second, from a clean clone of 0fbdcb6.

The three sign-off runs of ``make tapein`` passed (``bsync_group`` 28
checks, ``bsync_top`` 30, ``bsync_top_eco1`` 31), as did every own check of
``make signoff`` that ran before its second make: both tops' floorplan and
scan targets, equivalence of both levels and of the changed top with the
changed RTL, the four-state reset check on RTL and on both tops' netlists,
scan shift on both tops, the clock checks of both levels and of the changed
top in both modes at both corners, the clock checks' planted faults, the
flow results, and release 1.2.2's flat timing. The ``--release`` runs, each
with its own ``--out`` in the same clone, passed at all three levels (29, 31
and 32 checks).

That second make (``make flat-timing-eco1``) asked for the changed top's
sign-off again, and with it for all three sign-off runs, which are phony
targets; they ran a second time with the same result. A later commit lets
it time what the runs left, like the release top's flat timing, and changes
no design file, script or layout. The changed top's flat timing, the
stricter antenna run and the mask comparison were also run beside the
release run on its build, with the same commands, while the second make was
repeating the sign-off runs; the release run's own runs of them then gave
the same figures.

``make tapein`` ended with exit 0 after 8,888 s (148 minutes, about 50 of
them in the repeated sign-off runs). It built the package of the changed top
with the partition's release 1.2.2 views: 72 files in its manifest, one top
cell in each GDS (``bsync_top`` with 552 cells under it, 40 layers), the
stricter antenna run without a marker (worst 198.9 of 200 on
``crossing_283_out``), the mask comparison passing, and the readback
passing (every LEF and Liberty pair linked pin for pin at each corner, the
netlists timed with their parasitics and written constraints, both GDS
read in KLayout). The manifest names commit 0fbdcb6 "with local changes":
the ``--record`` runs had rewritten ``runs/signoff.csv``, which the next
commit holds.

Before and after
----------------

Release 1.2.2's figures are those of the same run (its top is built and
signed off again beside the changed one) and equal record 16's.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2.2 top
     - release 1.3 top (ECO 1)
   * - sign-off checks, plain / ``--release``
     - 30 / 31
     - 31 / 32 (``frozen`` judged)
   * - setup, slow corner, ``func``
     - +0.404 ns (estimate queue to record arbiter)
     - +0.366 ns (``u_gate_schedule.capture_q[0]`` to response bit 0,
       through the new XOR in group 1)
   * - hold, fast corner, both modes
     - +0.107 ns
     - +0.106 ns
   * - setup, slow corner, ``shift``
     - +17.395 ns
     - +17.395 ns
   * - worst slack through the change, flow's corners
     - \-
     - setup +0.331 ns (slow), hold +0.281 ns (fast)
   * - power (workload), IR drop
     - 189.75 mW, 0.433%
     - 189.76 mW, 0.433%
   * - placed cells, spare cells left
     - 32,711, 504
     - 32,711, 491
   * - cells added / removed / resized / moved
     - \-
     - 0 / 0 / 0 / 0
   * - nets routed again (sign-off count)
     - \-
     - 36 (the stage's own count: 25 routed whole, 11 with a branch)
   * - wire length
     - 3,144,924 um
     - 3,148,547 um (+3,623 um)
   * - masks new
     - \-
     - Via1, Metal2, Via2, Metal3, Via3, Metal4 (34 layers reused)
   * - scan chain 2, top flip-flops
     - 926
     - 927
   * - spare reach (placed sites, group with a free gate)
     - 99.9 um
     - 99.9 um
   * - mutants, all / control
     - 86.7% / 95.0%
     - 86.7% / 95.0% (changed RTL)
   * - workload skipped updates, bench / model
     - \-
     - 1 / 1
   * - stricter antenna run, worst cumulative ratio
     - 198.9 (record 16)
     - 198.9, no marker (the same feedthrough net, ``crossing_283_out``)

Sign-off lines
--------------

::

    SIGNOFF PASS bsync_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS bsync_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS bsync_top_eco1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS bsync_top_eco1: 32 passed; not applicable: rebuilt, faults

The last three are the ``--release`` runs. From the changed top's
``--release`` run::

    PASS  frozen       15 of 15 items passed, 160 s
    PASS  slack        42 of 42 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  bench        16 of 16 items passed, 297 s
    PASS  lvs          11 of 11 items passed, 452 s
    PASS  drc          3 of 3 items passed, 637 s
    PASS  gatesim      24 of 24 items passed, 709 s
    PASS  mutants      2 of 2 items passed, 1333 s
    PASS  goals        11 of 11 items passed, 0 s

Flat timing of the changed top (``make flat-timing`` on its sign-off run),
the worst of the four partition copies::

    mode   corner  in_setup in_hold  out_setup out_hold  internal_setup internal_hold
    func   slow      0.639    0.317    0.634    0.303         0.366         0.319
    func   fast      1.183    0.109    1.145    0.116         2.235         0.106
    shift  slow      0.680    0.317    0.634    0.144        17.399         0.319
    shift  fast      1.218    0.109    1.145    0.116        18.947         0.106

Mask comparison with release 1.2.2's top (``scripts/mask_diff.py``)::

    PASS  mask_diff: 40 layers compared, changed: Metal2 Via1 Via2 Metal3 Via3 Metal4

Stricter antenna run on the changed top's merged GDS (``scripts/antenna_check.sh``)::

    worst cumulative metal ratio: 198.9 against 200, crossing_283_out
    worst cumulative via ratio: under 10, half the limit
    PASS  antenna: no marker in 31 categories


How the change was made
-----------------------

The reference netlist is the changed RTL's synthesis. Its new register's
cone is two terms of the loop (the update trigger and the loop enable
against the snapshot clock gate's enable) and three of the register unit
(``top_write``, the ``STATUS`` word and ``wdata_q[5]``). A comparison of the
functions of release 1.2.2's register-unit nets (every net's value over all
values of the address, request, write and data registers, with the other
registers free) found each term, and its complement where that was nearer,
on an existing net, as well as the local read of word 0 and of the top
space that the read path needs.

Trials, each judged on the ECO stage's reports and on sign-off's ``frozen``,
``slack`` and ``drc`` on the result, in the working build:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - kept
   * - every net whose pins changed routed again whole, in a copy of the
       layout that holds all other wires as fixed special nets
     - 0 router violations on the change's nets; ``frozen`` failed on
       Metal5 and Via4: the loop-enable register's output had climbed to
       Metal5 in release 1.2.2 and, routed again, lost one Via4
     - no
   * - an existing net that only gains pins keeps its wire; a branch from
       the new pin to a tap on its old wire is routed as a net of its own
     - ``frozen`` passes with Via4 to TopMetal2 held; a tap off the tracks
       of its layer gives the router no access point, and two pins of one
       net on one tap are refused, so taps are chosen on track and shared
     - yes
   * - taps on the nearest segment of any layer
     - one antenna violation on the ``STATUS`` word net (cumulative Metal3
       ratio 253.7 of 200 at ``_15830_/A1``), found by the stage's check on
       whole nets
     - no
   * - taps on Metal4 first (none on track), then the nearest; the
       stage stops on any antenna violation
     - no antenna violation
     - yes
   * - the flag's read in group 13, the clear in group 15
     - group 13 left with tie cells only; the spare reach to a group with a
       free gate 146.0 um (plan 100 um); setup slack +0.126 ns at sign-off,
       on the clear's path through groups 15, 13 and 12
     - no
   * - the flag's read in group 1, the clear in group 0 beside the decode,
       the write data bit inverted in group 15
     - reach 99.9 um; flow slack through the change +0.331 ns (slow) and
       +0.281 ns hold (fast); sign-off setup +0.366 ns, hold +0.106 ns
     - yes

Checks seen failing on bad inputs
---------------------------------

* Equivalence of the changed netlist with release 1.2.2's RTL (``ID``
  differs): exit 2, the checker naming the read path of bit 0.
* ``frozen`` on the first trial: Metal5 and Via4 changed.
* The route session's count of router violations on the change's nets:
  1 on a report with one violation added on a new net (0 on the real one).
* The floorplan check on the changed top without the list of taken cells:
  ``scan_coverage`` (a spare flop on a chain) and ``spare_ties`` fail; with
  group 13 emptied, ``spare_reach`` fails at 146.0 um.
* Scan shift on the changed top without the list of taken cells: fails on
  chain 2 running through the spare flop.
* The mask comparison with Metal4 left off the list of changed masks:
  fails.
* The changed testbench on RTL copies with the clear removed, the old
  ``ID``, a clear that wins over a set, the flag set with the loop
  disabled, a flag that ignores a running update, and a flag that a core
  reset does not clear: each fails at least one run (tb notes).

Not run, or run elsewhere
-------------------------

* Gate-level simulation of the changed top runs in sign-off (``gatesim``);
  no separate timing simulation was run.
* Test patterns for the changed chain 2 were not generated; the tester's
  patterns must be made again for release 1.3.

Release files held by digest
----------------------------

The 175 MHz grade is built from the same tree, so ``make signoff`` also
checks that release 1.3's files still come out as this run made them.
``check-release-digests`` builds the netlists and final layouts of the three
levels and compares their SHA-256 digests with
``runs/release_1_3_digests.txt``, which ``scripts/release_digests.py`` wrote
from this run's build folder. A file that is missing, unreadable or
different fails the target.

We digested each file in this run's build, in the working build of the same
design, made earlier in another folder, and in a rebuild from a clean clone
of commit 2b0fd01 with 4 threads instead of the flow's 8:

.. list-table::
   :header-rows: 1

   * - file, for each level
     - digest
     - three builds
   * - synthesized netlist (``synth/``)
     - whole file
     - equal
   * - DEF of the last layout stage (``eco/``, and ``eco1/`` for the
       changed top), and the final DEF (``final/``)
     - whole file
     - equal, and the two DEFs of a level equal each other
   * - merged GDS (``final/``)
     - whole file with the BGNLIB and BGNSTR dates zeroed
     - equal with the dates zeroed; the dates are the time of the merge,
       in the library and in every structure

None of these files holds a path, although the three builds were made in
different folders. The GDS merge of the top reads the partition's abstract
by its full path, but that path does not reach the GDS.

Everything else of the build is left out of the list: the routed databases,
abstracts, timing views, parasitics, the sign-off runs' netlists and the
tape-in package. The databases, abstracts, slow timing views and parasitics
that we compared were equal in all three builds as well.

The check failed, one line for each file, on a copy of this run's build
with one byte of the top's netlist changed, the partition's final DEF
missing, one bit of a coordinate changed in the top's GDS and the changed
top's GDS cut short, and on a list with one digest altered. A GDS with only
its dates changed passed.
