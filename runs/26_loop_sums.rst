Loop sums by four slot numbers, tops laid out anew
==================================================

Release 2.2's loop kept one error sum for an even and one for an odd slot
number. Two legal inputs broke it. With the timer nearly half a slot
behind the bursts and the windows early, the first records of slot ``r``
reached the loop before the update point of slot ``r - 1``, restarted the
sum of their parity and threw away the 32 records of slot ``r - 2`` that
this point was to take: no update started while bursts came. With a low
``UPDATE_POINT`` a slot's last records arrived after their point, stayed in
the cleared sum under the same slot number, and were taken eight slots
later with the next frame's records. The loop now keeps four sums, indexed
by slot number bits 1:0 and tagged with the full number, and sums a record
only while its slot number is open: the last update point's and the two
after it (interface note, Frame-timing loop). Only the top changes; the
partitions are release 2.1's, and their rebuilt DEF equals release 2.2's.

Testbench
---------

Two runs were added to the bench and to ``make bench-lanes``, written from
the interface note apart from the RTL. ``loop_early`` starts the timer
2,960 cycles (4 lanes) or 2,880 cycles (8 and 9 lanes) behind the bursts,
with window offsets 0, the training sequence at sample 20 and
``BURST_TIME`` 383, so that a record's error is its time stamp.
``loop_late`` sends bursts in slots 0, 8 and 16 only, with ``UPDATE_POINT``
1000 (4 lanes) or 300 (8 and 9 lanes). Release 2.2's RTL was built with the
new bench from a scratch copy.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.2's RTL
     - mended RTL
   * - ``loop_early``, 4, 8, 9 lanes
     - BENCH FAIL: ``2 loop updates for 8 slots of bursts``, both after the
       bursts stop; the model's rule reports ``no update started ... with 32
       records counted`` at six points
     - BENCH PASS: one update a slot in eight slots, each of 32 records, the
       first with ``LOOP_ERROR`` -2048
   * - ``loop_late``, 4 lanes
     - BENCH FAIL: ``loop update at cycle 62823 of slot 1 took 40 records,
       expected 16..32 of slot 0``; the third update takes 40 as well
     - BENCH PASS: the updates take 16, 24 and 28 records
   * - ``loop_late``, 8 and 9 lanes
     - BENCH FAIL: 44 records, ``more than one frame holds``
     - BENCH PASS

The model's update rule follows the open slot numbers. The ``loop`` run's
busy trial used two ``TIMER_SET`` writes, each of which now clears the
sums; it now sums two records each of slots 1 and 2 and shortens the slot
to 16 cycles with the timer stopped, and its check was seen to fail with
the short slot at 200 cycles. The top's sign-off bench list passes 16 of
16, and ``make bench-lanes`` passes every run at 4, 8 and 9 lanes.

The workload matrix with ``LOOP_GAIN`` 0x1010, the timer 1,000 cycles
ahead of or behind the bursts and the training sequences 0, 2, 4 and 8
samples after ``BURST_TIME`` gives 32 synced carriers and no missed point
in all 16 cells at 4 and 9 lanes.

Top layout
----------

The mended top synthesized to 23,558 cells (release 2.2: 22,787). The four
sums share one adder through a 4:1 select. Four adders, one a sum, gave
23,825 cells and ended 5, 3 and 8 tracks over on seeds 1, 2 and 3 at 150
MHz, so the shared adder stays. With release 2.2's settings the global
route ended 2 tracks over at 150 MHz on seed 1, on two gcell edges among
the loop's sum and error registers (561 to 569, 1,224 to 1,274 um), and 3
over at 175 MHz on seed 3, at the estimate queues and the arbiter. Runs
were judged at global route, at 8 threads.

.. list-table::
   :header-rows: 1

   * - settings
     - 150 MHz top, seeds 1, 2, 3
     - 175 MHz top, seeds 1, 2, 3
   * - as release 2.2
     - 2, 0, 12 tracks over
     - 0, 1, 3
   * - legalizing held to 500 um across, 50 um up or down (kept)
     - 2, 0, 5
     - 0, 0, 0

On both routable seeds of the first row the place stage moved registers
from the strip's top row across a partition row into the north margin:
``u_feedthrough.centre_q[5]`` 984.7 um and a gain register of carrier 9
982.5 um after the repair, ``centre_q[51]`` 1,079.8 um after the spare pass
(150 MHz), and 988.6 um at 175 MHz. A trace of every legalization showed
each of the 150 MHz moves going up by about 983 um, at the same x or within
97 um of it: the legalizer took a free site 260 rows up over one along the
full top rows. With ``detailed_placement -max_displacement {500 50}`` in the place
stage's three legalizations the largest move of any stage is 110.0 um at
150 MHz (eco stage) and 63.5 um at 175 MHz. Each grade now uses the first
seed of three that routes within capacity: seed 2 at 150 MHz, seed 1 at
175 MHz. Both routed with no violation; the flow's own views give setup
+0.318 / +0.322 ns and hold +0.064 / +0.059 ns.

The 150 MHz top's farthest register, ``u_feedthrough.centre_q[142]``,
stands 100.3 um from a spare group (plan 100 um); the spare pass measured
99.9 um to the group's centre, the floorplan check measures to its nearest
free cell. Two reaches were tried on seed 2:

.. list-table::
   :header-rows: 1

   * - last spare pass
     - groups, farthest register
     - result
   * - reach 100 um (kept)
     - 73 (1.74%), 100.3 um
     - 0 tracks over, largest move 110.0 um
   * - reach 99 um
     - 76 (1.81%), 98.9 um
     - 0 tracks over, but one buffer found no site within the search and
       moved 800.6 um, and the flow's setup fell to +0.028 ns
   * - reach 98 um, as at 175 MHz
     - 84 (1.99%), 97.9 um
     - 4, 2 and 1 tracks over on seeds 1, 2 and 3

The 100.3 um stays listed in ``signoff/pending`` (``floorplan_top``). The
175 MHz top keeps every register within 97.9 um of a group.
