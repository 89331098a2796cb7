Release 1.0 run
===============

From a clean clone of the project with an empty build folder, ``make -j 2
signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` built both levels
and signed off the partition at commit fbd0f13 (75 minutes). The top then
failed ``mutants`` (25 of 30, 83.3% against 85%), and its clock checks read
the aclk root 0.28 ns short. The bench gained the elapsed saturation check
and the aclk root its delay cells (commits 767f440 and 1ff8a0e, now 1ff8a0e);
the clone was pulled, the top rebuilt (its final DEF is identical to the
working tree's) and signed off again with ``--record``.

.. code-block:: text

   SIGNOFF PASS bsync_group: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bsync_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS bsync_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  drc          3 of 3 items passed, 1567 s
   flat timing: PASS
   SCAN PASS

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack, slow (ns)
     - +0.642
     - +0.150
   * - hold slack, fast (ns)
     - +0.125
     - +0.097
   * - flat internal setup / hold (ns)
     - \-
     - +0.287 / +0.104 (layout of fbd0f13)
   * - IR drop
     - 0.16%
     - 0.22%
   * - mutants caught
     - 93.3%
     - 86.7%
   * - placed cells
     - 30,086
     - 32,212

The clock checks of the final top read aclk within 0.11 ns of the clk
registers it meets, and the top's own clk register leaves 0.418 ns apart at
the slow corner against the plan's 0.30 ns (listed in signoff/pending).

Not run: ``signoff run --release`` at the top, the tape-in package on the
final top (``make tapein-package`` ran on the layout of fbd0f13 only as
far as described in record 09), and ``make ci`` whole.
