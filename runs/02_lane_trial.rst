Lane count trial
================

Synthesis of ``bsync_group`` with the lane macro at 4 and 6, beside the first
run at 8, to set ``LANES`` from the placed count (the plan, Levels and sizes).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area with SRAMs
     - placed cells
   * - 8
     - 28,036
     - 6,842
     - 0.949 mm2
     - 33,660 (measured)
   * - 6
     - 25,651
     - 6,090
     - 0.893 mm2
     - about 30,800 (est., same 20% growth)
   * - 4
     - 23,473
     - 5,298
     - 0.840 mm2
     - about 28,200 (est.)

Every value places above 27,000, so 4 is the nearest and became the RTL's
default. The peak picker (about 10,100 cells at every lane count) and the
burst-buffer and control logic do not scale with ``LANES``; each lane is about
640 cells. At 4 lanes a slot's eight searches take 3,336 read cycles plus
stalls, inside the 4,500-cycle budget, and the workload at 4 lanes gave
``FIGURE search_cycles 3563``.

The 62% outline at 0.840 mm2 is 1.354 mm2 a partition (1,440 x 940 um).
