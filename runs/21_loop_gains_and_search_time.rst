Loop gains in the sustained workload, and search time per burst
===============================================================

Two targets of the requirements are met only in a weaker form. This record
gives the figures behind the two misses that the README lists. The workload
ran on commit 74bcae3 at 4 lanes, seed 1, built by Verilator as ``make
bench-lanes`` builds it (``+define+BSYNC_LANES`` left at the design's 4):

    Vbsync_tb +test=workload +period_ns=6.666 [+loop_gain=0x0210 | +loop_gain=0x0109]

Frame-timing loop
-----------------

Exit criterion 2 asks that the sustained workload (6,000-cycle slots, all
32 carriers, the timer started about 1,000 cycles off the bursts) synchronize
all 32 carriers over eight slots, with the top's loop second order. The bench
counts a carrier as synced when its records of the last two slots are
detected and match the model, and the slots that carry those bursts start
within one symbol (38 cycles) of the true training sequence less
``BURST_TIME`` (plan, Verification). The workload programs ``LOOP_GAIN`` to
KP 9/16 and KI 0, so the loop runs first order in it.

.. list-table::
   :header-rows: 1

   * - ``LOOP_GAIN``
     - ``LOOP_ERROR`` at updates 1 to 8
     - synced
     - bench
   * - 0x0009 (KP 9/16, KI 0), the workload's
     - 1001, 787, 202, -69, -89, -41, -8, 5
     - 32
     - pass
   * - 0x0109 (KP 9/16, KI 1/16)
     - 1001, 754, 83, -251, -313, -284, -145, -48
     - 0
     - fail
   * - 0x0210 (reset value, KP 1, KI 1/8)
     - 1001, 540, -507, -747, -630, -469, -325, -77
     - not printed
     - fail, stopped at 769 errors on ``rf_gate`` edges

With an integral gain the error is still above a symbol after eight slots.
At 4 lanes a slot's records reach two update points, so the error of one
slot is corrected twice, and a negative correction larger than what is left
of the slot only ends the slot at once while ``F`` integrates the whole
error. The loop's arithmetic is that of the interface note, and the
criterion is listed as missed with the loop second order.

Search time
-----------

Item 1 of the requirements asks for 1,664/L cycles per burst. The plan's
correlator passes take ``m + 26 ceil(64/L)`` read cycles (plan, Correlator
passes), which the bench holds the records of back-to-back searches to
within 2 cycles:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - required
     - built
   * - 4 (the build)
     - 416
     - 417
   * - 8
     - 208
     - 211
   * - 9
     - about 185
     - 212

The slot's searches end within the 4,500 cycles before the loop must update
(``FIGURE search_cycles`` 3,563 at 4 lanes), but the per-burst figure is
missed by one cycle at the built lane count.
