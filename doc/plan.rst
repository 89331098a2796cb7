mainz-bsync plan
================

mainz-bsync finds the midamble of every GSM-R burst on the 32 carriers of the
repeater, measures its delay, channel taps and frequency offset, and steers
the repeater's frame timing and uplink gate from those estimates. It is built
in IHP SG13G2 as one top level, ``bsync_top``, with four instances of one
hardened partition, ``bsync_group``, each serving eight carriers. Core logic
runs on ``clk`` at 150 MHz and the register interface on ``aclk`` at 75 MHz.
This note is the specification: it gives the architecture, the arithmetic,
the schedules and the budgets. What is seen at the ports and registers is
given in the interface note.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (est.)
     - SRAMs
   * - partition
     - ``bsync_group``
     - ``u_group0`` (NW, R0), ``u_group1`` (NE, MY), ``u_group2`` (SW, MX),
       ``u_group3`` (SE, R180)
     - 27,000 each
     - 5 x 256x48 (burst buffer), 1 x 64x64 (tap store)
   * - top
     - ``bsync_top``
     - one
     - 17,000 of its own
     - 2 x 256x64 (estimate store, gate schedule)

The partition's size is set by the lane count ``LANES`` (planned 8, accepted 4
to 9), a parameter with its default in the RTL and never overridden at an
instance. We count cells at the first synthesis and again after a trial
placement with repair, because the tree, the hold buffers on the SRAM inputs
and repair add 15 to 20%, and set ``LANES`` so that the placed partition comes
nearest 27,000. The counts are kept in the run records (runs/).

The top's own logic was planned at 17,000 cells. In release 1.2.1 it
synthesized to 21,732 cells (record 14), 7,407 of them flops, since most of
its functions are wide registers:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - switching points (32 carriers' words, points and gains)
     - 1,504
   * - gate schedule (the next slot's words of 32 carriers)
     - 1,364
   * - estimate queues (4)
     - 1,072
   * - uplink gate
     - 680
   * - feedthrough (three stages of 160 bits)
     - 480
   * - downlink ports (4)
     - 468
   * - time stamps
     - 453
   * - configuration bus, loop, AXI slave, estimate store, register unit, slot
       timer, arbiter, RF control and reset synchronizers
     - 1,386

Its other cells are the uplink gain multipliers, the switching-point
comparators and the register read multiplexers. After the ECO of release
1.1 the top placed 31,627 cells (record 12, counted from the final DEF by
instance name and cell): 13,763 logic cells and the 7,407 flops, then 2,539
hold buffers, 2,179 repair buffers on the strip's long wires (2.9 mm from
end to end), 2,055 buffers in the reset, scan enable and test mode trees,
1,737 clock tree cells (with the aclk root's delay cells and the balance
buffers of the ECO), 866 port buffers, 338 buffers on the partition
crossings, 428 tie cells, 147 antenna diodes, 132 clock gates and 36 lockup
latches. Release 1.2 added the spare cells and the diodes beside the gates
of nets that cross the partition edge: in release 1.2.2 the top placed
32,711 cells (504 spare cells, 1,265 antenna diodes) and each partition
30,612 (469 spare cells, 84 antenna diodes), so the design placed 155,159
against the 125,000 estimated (record 16, every cell of the final layouts but
fill and SRAMs). Nothing is padded or cut to meet an estimate.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells at synthesis
     - cell and SRAM area
     - placed cells
   * - 8
     - 28,036
     - 0.949 mm2
     - 33,660
   * - 6
     - 25,651
     - 0.893 mm2
     - about 30,800 (est.)
   * - 4
     - 23,473
     - 0.840 mm2
     - see runs/

Every value gives more than 27,000 placed cells, so ``LANES`` is 4, the
nearest. Eight searches then take 3,336 cycles plus stalls, inside the 4,500
cycles of the search budget, and every deadline holds (Search schedule and
deadline).

Clocks, resets and modes
------------------------

* ``clk`` is 150 MHz and ``aclk`` 75 MHz from one source; every rising edge of
  ``aclk`` coincides with a rising edge of ``clk``. They are timed together as
  related clocks, and every path between them is timed as one ``clk`` cycle.
  No multicycle path is declared and there are no synchronizers between them.
* The ``clk`` side learns the ``aclk`` phase by sampling a toggle flop of the
  ``aclk`` domain. A request from ``aclk`` is acted on once, in the ``clk`` cycle
  after the ``aclk`` edge that presented it, and a response is held until an
  ``aclk`` edge has taken it.
* Partitions have ``clk`` only. In the top only the AXI4-Lite slave runs on
  ``aclk``; all registers, both SRAM windows and the configuration bus are in
  the ``clk`` domain.
* ``rst_n`` and ``aresetn`` pass through a two-flop synchronizer of their own
  domain for assertion and release alike. Each partition takes the top's
  synchronized core reset on its ``rst_n`` pin through one more flop, a
  one-stage synchronizer wrapper with the same test bypass, and raises
  ``ready`` once released. Flops take the synchronized reset of their domain
  on their asynchronous reset pins, so every flop sees its reset change only
  on its own clock edge. The top treats a
  group as in reset until its ``ready`` is high. The reset behaviour and the
  minimum lengths are given in the interface note (Clocks and resets).
* Modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
  ``test_mode`` are 1 and both clocks run at 25 MHz in phase. Every flop is a
  scan flop. With ``test_mode`` at 1 the reset synchronizers pass the raw reset
  pin through, at the top and in each partition, so shifting never resets a
  domain. The top has 8 chains; each partition has 8 segments, and chain
  ``i`` runs through segment ``i`` of groups 0 to 3 and then the top's own
  segment ``i``. The RTL places a lockup latch after each partition's
  segment, since every partition has a clock tree of its own, and the layout
  adds one wherever the top's own segment passes from one clock tree to
  another.
* Clock gates are instantiated through one wrapper around ``sg13g2_slgcp_1``
  with ``test_mode`` on its test enable. SRAMs, clock gates and synchronizers
  each sit behind a wrapper.

Partition
---------

Data flow
~~~~~~~~~

#. Sample input: takes the stream, packs two samples of one carrier into a
   48-bit word and writes it to the burst buffer.
#. Burst buffer: five 256x48 SRAMs, 160 words a carrier. Symbol ``s`` of
   carrier ``c`` is at word ``160c + s``, bank ``(160c + s) / 256``. A word holds
   the first sample in bits 23:0 (``i`` 11:0, ``q`` 23:12) and the second in
   47:24.
#. Search control: queues every completed window and searches them one at
   a time, in completion order.
#. Lag correlator: ``LANES`` lanes, each with its own half-correlation and
   energy accumulators.
#. Peak picker: chooses the lag and takes the five taps.
#. Frequency estimator: ``C2 * conj(C1)`` by radix-4 Booth multipliers, then
   the angle by CORDIC.
#. Tap store: one 64x64 SRAM, word ``8c + slot``.
#. Estimate output: one record per search.
#. Group registers, reached over the configuration bus.

Search arithmetic
~~~~~~~~~~~~~~~~~

The window of carrier ``c`` starts at word ``w`` of its region. Its samples are
numbered from 0: sample ``2m`` is the first sample of word ``w + m`` and
``2m + 1`` its second. Lag ``k`` (0 to 63) takes the 26 samples
``x(k, i) = sample(k + 2i)``, ``i = 0 ... 25``, one a symbol, so the window
ends at word ``w + 56``.

The training sequence code selects 26 bits ``b(i)``, first transmitted bit
first (3GPP TS 45.002, section 5.2.3, normal burst). As 26-bit numbers with
``b(0)`` as the most significant bit they are:

.. list-table::
   :header-rows: 1

   * - code
     - bits
   * - 0
     - 0x0970897
   * - 1
     - 0x0B778B7
   * - 2
     - 0x10EE90E
   * - 3
     - 0x11ED11E
   * - 4
     - 0x06B906B
   * - 5
     - 0x13AC13A
   * - 6
     - 0x29F629F
   * - 7
     - 0x3BC4BBC

The reference symbol is ``t(i) = a(i) j^i`` with ``a(i) = 1 - 2 b(i)``, the
usual linear approximation of GMSK. With ``x = I + jQ``:

* ``C1(k) = sum over i = 0 ... 12 of x(k, i) conj(t(i))``
* ``C2(k) = sum over i = 13 ... 25 of x(k, i) conj(t(i))``
* ``C(k) = C1(k) + C2(k)``
* ``E(k) = sum over i = 0 ... 25 of I^2 + Q^2``

Multiplying by ``conj(j^i)`` only swaps and negates: ``(I, Q)`` becomes
``(I, Q)``, ``(Q, -I)``, ``(-I, -Q)``, ``(-Q, I)`` for ``i mod 4 = 0, 1, 2, 3``.
Half correlations fit 16 bits signed, ``C`` 17 bits and ``E`` 28 bits
unsigned, all exact.

The metric is ``M(k) = |C(k)|^2 / E(k)``, taken as 0 where ``E`` is 0. The peak
picker compares metrics exactly by cross products, ``|C(a)|^2 E(b)`` against
``|C(b)|^2 E(a)`` (up to 61 bits). The chosen lag ``best`` is the first lag
with the largest metric among lags 2 to 61, so a later lag replaces it only
with a strictly larger metric. ``edge`` is set when some lag 0, 1, 62 or 63
has a strictly larger metric than ``best``. The record's fields follow:

* ``delay = 2w + best``
* ``quality = min(255, floor(256 |C(best)|^2 / (26 E(best))))``, 0 where
  ``E(best)`` is 0. Since ``|C|^2 <= 26 E``, 256 stands for a perfect match.
* ``detected = quality >= THRESHOLD``
* the five taps are ``C(best - 2)`` to ``C(best + 2)``. They share the smallest
  exponent ``e`` (0 to 15) for which every real and imaginary part ``v`` gives
  ``-32 <= (v >>> e) <= 31``, and each part is stored as ``v >>> e`` in 6 bits
  (arithmetic shift, rounding toward minus infinity).
* with ``P = C2(best) conj(C1(best))``, ``Pr = C2r C1r + C2i C1i`` and
  ``Pi = C2i C1r - C2r C1i`` (33 bits); ``freq`` is the angle of ``P`` with
  2048 standing for pi. The CORDIC gives it within 2 LSB of
  ``round(atan2(Pi, Pr) 2048 / pi)``, taken modulo 4096 into -2048 ... 2047,
  and 0 where ``P`` is 0.

The four products of the frequency estimator use the radix-4 Booth recoding
in its product-select form ("Product Select Multiplier", Conway and
Swartzlander, section 2): each step forms the partial product plus each of
``+R``, ``+2R``, ``-R``, ``-2R`` and plain in parallel, and the recoded multiplier
bits select one. A 16-bit product takes 8 steps, one a cycle. The estimator
works on one burst while the correlator runs the next, and needs well under
the shortest burst time of about 210 cycles.

Correlator passes
~~~~~~~~~~~~~~~~~

Lane ``j`` in pass ``p`` computes lag ``k = p L + j`` (``L = LANES``); lags above 63
leave the lane idle. Its samples start at word ``w + floor(k / 2)``, first or
second sample as ``k`` is even or odd. Within a pass the lanes' first words
differ by up to ``m = floor((L - 1) / 2)``. One burst-buffer word is read each
cycle and broadcast to all lanes from one register stage after the SRAM
capture flops.

Pass ``p`` reads the 26 words from ``w + floor(pL / 2) + m``, which are the words
of its last lane. The other lanes need up to ``m`` older words at the start of
the pass. Those are the first ``m`` words of the pass, ``w + floor(pL / 2)`` and
on, which the pass before has already read: while it reads them, they are
copied into a prefix register set. A window of ``m + 1`` words (the word just
read and the ``m`` before it) feeds all lanes; at the start of a pass it is
loaded from the prefix set, so lane ``j`` takes its word from tap
``m - (floor(k / 2) - floor(pL / 2))`` of the window. The next pass's first
words always lie within the current pass, since ``floor((p+1)L/2) - floor(pL/2)``
is at least ``m`` for every ``L`` from 4 to 9. For the first pass the ``m``
prefix words are read once, before it (the prefill). Reads beyond word
``w + 56`` are not issued, and their cycles pass idle.

A burst therefore takes ``m + 26 ceil(64 / L)`` read cycles, plus the stalls
below. The next search starts in the cycle after the previous search's last
read, and the lanes' accumulations and the picker's work overlap with it.
With writes idle during both searches, consecutive records of a partition
are ``m + 26 ceil(64 / L)`` cycles apart, within 2 cycles, when their searches
run back to back:

.. list-table::
   :header-rows: 1

   * - LANES
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - passes
     - 16
     - 13
     - 11
     - 10
     - 8
     - 8
   * - read cycles per burst
     - 417
     - 340
     - 288
     - 263
     - 211
     - 212
   * - eight bursts
     - 3,336
     - 2,720
     - 2,304
     - 2,104
     - 1,688
     - 1,696

The requirements (item 1) ask for 1,664/L cycles a burst. At the built 4 lanes
a burst takes 417 cycles against 416 (211 against 208 at 8 lanes, 212 against
about 185 at 9), so that requirement is missed.

Bank conflicts
~~~~~~~~~~~~~~

Each bank is single-ported. A sample write never waits. A search read that
meets a write to its bank in the same cycle yields and retries in the next
cycle. A stream brings at most one sample a cycle and a word is written on
every second sample of a carrier, so a search is stretched by at most one
cycle for each word written during it, and by at most half the samples that
arrive while it runs. In the 6,000-cycle workload 16 samples arrive every 38.4
cycles, which bounds the stretch at 8 cycles per 38.4, or 21%, in the worst
case where every write meets the read bank. Eight bursts at ``LANES`` 8 then
take at most ``1,688 / (1 - 8 / 38.4) = 2,132`` cycles.

Search schedule and deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds one slot, and the next slot's samples overwrite it from word
0 onward. A window is therefore queued as soon as word ``w + 56`` has been
written in the current slot, and windows are searched in the order they
complete. A carrier whose window completes again while its earlier window
still waits is searched twice. Completed windows wait in a queue of 14
entries, whose rule when full is given in the interface note (Search and
estimate record). Each carrier's
reads must end before the next slot's write
pointer has written word ``w`` of that carrier again. A search read of word
``a`` is late when a strobe has arrived since its slot began and the new slot
has written word ``a`` of that carrier; the record then carries the ``late``
flag, and the testbench fails on any record read back with it. The check
stands in the testbench, not in the RTL, because an RTL assertion fires on the
random state that gate-level runs start from before reset has acted.

In the 6,000-cycle workload a symbol lasts 38.4 cycles. With ``w = 45`` the
windows complete at about ``102 x 38.4 = 3,917`` cycles into the slot and word
45 is rewritten at about ``6,000 + 45 x 38.4 = 7,728``. The last of eight
searches at ``LANES`` 4 ends its reads at about ``3,917 + 3,336 = 7,253``
without stalls, and reads its own window's first words much earlier, so every
word is read before it is rewritten. Each search's deadline is met at every
``LANES`` value from 4 to 9 with the windows at 32 and 45. The searches of one
slot end within 3,400 cycles of the first search start at ``LANES`` 4 and
1,700 at ``LANES`` 8, so every record of a slot has reached the loop about
1,300 cycles into the next slot at ``LANES`` 4, well before that slot's
update point takes them. Other settings move this. With early windows or a
timer nearly half a slot behind the bursts, a slot's first records reach the
loop before the update point of the slot before it, and with a low
``UPDATE_POINT`` a slot's last records arrive after the point that takes
them. The loop therefore sums three open slot numbers at once in four
places, and drops a record that arrives after its slot's point (interface
note, Frame-timing loop).

A search belongs to the slot of the strobe that started the slot it read, and
its record carries that slot number. Time stamps at the top are kept for all
eight slot numbers, so a record that leaves after the next strobe still meets
its own strobe's time stamp.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - port registers
     - a flop next to every top port, inputs and outputs
   * - feedthrough
     - 160 bits from ``ft_in`` to ``ft_out`` through exactly three register
       stages (north margin, central strip, south margin) with no logic
   * - slot timer
     - programmable slot length, 8 slots a frame, switching points from the
       gate schedule, slot length corrected by the loop
   * - slot time stamps
     - the timer count at which each stream's strobe passes the port register,
       per stream and slot number; the slot number is written into the strobe
       sample for the partition
   * - frame-timing loop
     - second order, updated once a slot at ``UPDATE_POINT`` from the errors
       of the previous slot's detected records, with one shared sequential
       multiplier
   * - estimate queues
     - one queue of four records per group, since the groups run in step and
       deliver records in the same cycle
   * - estimate store
     - 256x64 SRAM, word ``8 carrier + slot``; record writes first, AXI reads
       after
   * - gate schedule
     - 256x64 SRAM, word ``8 carrier + slot``; prefetched a slot ahead
   * - uplink gate
     - R1 at the west ports, the carrier's gain selected between R1 and R2, R2
       at the multiplier inputs in the middle of the strip, R3 after the
       multiply, R4 at the east ports
   * - RF control
     - ``rf_gate[31:0]`` per carrier and ``rf_gate[32]`` for the common uplink
       amplifier
   * - AXI4-Lite slave
     - on ``aclk``, with a one-request bridge to the ``clk`` side

The loop's error of a record is measured from its own stream's strobe time
stamp, so the loop sees the timer's own phase: a timer started 1,000 cycles
off the bursts gives an error of about 1,000 at the first update. At
``LANES`` 4 a slot's records arrive until about 1,300 cycles into the next
slot, after that slot's update point would have been reached had the loop
used its own slot's records. Each update therefore takes the records of the
slot before, all of which have arrived, and sets the length of the slot
after. The two corrections that the records have not yet seen are
subtracted from their mean, so the loop never corrects twice for one error
and behaves as a loop without delay, only two slots later. A correction
changes the length of a slot that has not started, so a negative one is
never cut short by the end of the slot in progress. The switching points of
a slot that ends early fire in its last cycle, so no point is skipped or
fired twice.

Timing plan
-----------

* SRAM read data arrives 5.2 to 5.3 ns after the clock at the slow corner,
  leaving under 1 ns of the 6.666 ns cycle. Every SRAM output is captured by a
  flop next to its pins with no logic between, and the SRAM clock pins are
  taken from the tree 0.5 to 0.8 ns ahead of the register leaves. Each SRAM
  clock pin has a buffer of its own beside it, fed from a net high in the
  tree through a feed buffer that stands beside that net's driver and takes
  the long wire, on Metal4 and Metal5, so that the registers below the same
  net see one short load. The tree aims the lead at 0.65 ns, and after
  the route the partition's eco stage moves a tap only where the extracted
  lead has left 0.5 to 0.8 ns. SRAM data inputs need about 1.0 ns of hold
  at the slow corner and 0.4 ns at the fast one; the early clock eases this
  and the rest is hold buffering.
* The ``aclk`` tree's insertion delay is targeted at the latency of the ``clk``
  registers it talks to, so the crossings need no large hold repair.
* Clock trees are held to the figures below at both corners. The top's own
  clock pin is fed ahead of its register leaves by the partition's mean
  register arrival at the slow corner, which the partition's timing view stage
  measures.

  .. list-table::
     :header-rows: 1

     * - figure
       - partition
       - top, timed flat
     * - latest ``clk`` register leaf
       - 1.8 ns
       - 3.0 ns
     * - spread of the ``clk`` register leaves
       - 0.25 ns
       - 0.30 ns
     * - each partition copy's mean leaf against the top's registers
       -
       - 0.1 ns
     * - ``aclk`` leaves' mean against the ``clk`` registers they meet
       -
       - 0.2 ns
     * - SRAM clock pin ahead of its tree's mean register (slow corner)
       - 0.5 to 0.8 ns
       - 0.5 to 0.8 ns

* The switching points compare the slot timer's view of the count in 64
  places along the strip. Each eight carriers take a copy of the view register
  of their own, so no single register drives all of them.
* Uplink gate: each end hop crosses about 1.45 mm of wire between a port
  register and the centre of the strip, about 1 ns at the slow corner with
  buffering, well inside a cycle.
* Feedthrough: stage 1 in the north margin, stage 2 in the central strip,
  stage 3 in the south margin. Between stages it crosses a partition row
  (965 um) on TopMetal1 between the partitions' TopMetal1 straps.
* Partition boundary: every path is flop to flop with wire only. The
  partition budget gives an input 1.5 ns after the mean clock arrival
  (the top's clock-to-output and the wire across the strip) and an output
  1.5 ns before the next edge, which leaves the partition over 3 ns on each
  side for its own wire from the pin register. The top's synthesis and layout
  read the partition at the slow corner by a copy of its timing view whose
  pin arcs are set to these budgets (with 0.3 ns kept back on inputs and
  0.2 ns on outputs for the partition's first and last cells), since its own
  view's short pin paths would let the top spend the partition's share. The
  flat timing check holds every pin of all four copies to the budgets.

Floorplan
---------

RTL freeze. The RTL is frozen with ``LANES`` at 4 and the outline below, from
the partition and top layouts of the run records 04 and 05. A later RTL
change needs a reason from a report, a review or a failing test. The RTL
changes since the freeze are these:

* Lockup latches after each partition's scan segment, because sign-off's
  comparison of RTL and layout found the partitions' scan inputs fed through
  latches that only the layout had (record 08).
* Four copies of the slot timer's view register for the switching points,
  because the routed top missed setup by 0.49 ns on the path from the single
  view register to the carriers' open flags (record 08).
* The skipped-update flag ``STATUS.UPDATE_SKIPPED``, first made as the metal
  change ECO 1 (see below) and now part of the RTL.
* Three repairs of faults that legal input showed (design review, rows 90 to
  92): a disabled schedule word fires no point; every completed window is
  searched, in completion order, from a queue; a slot keeps a carrier closed
  until its late-fetched schedule word arrives.
* The frame-timing loop of release 2.2 (design review, row 96): each update
  takes the previous slot's records and sets the next slot's length.
* The loop's sums of release 2.3 (design review, row 97): four sums by slot
  number bits 1:0 and three open slot numbers, so each update point takes
  every record of the slot before that reached the loop before it, and no
  other. ``ID`` reads 0x42530004 (interface note, Revisions).

The outline follows from the synthesized partition at ``LANES`` 4 (see
Levels and sizes): 0.84 mm2 of cells and SRAMs at 62% gives 1.354 mm2 a
partition. Starting utilization is taken on the synthesized netlist that
enters the floorplan. The first outline of 1,440 x 940 um gave 63.5% of its
1.330 mm2 core, so the partitions were made 25 um taller and the strip 50 um
shorter: the 1.363 mm2 core of 252 rows started at 62.0% at the freeze. Scan
replacement then adds about 6 points, and the tree, hold buffers and repair
about 5 more. At 150 MHz the die is 2,940 x 2,360 um (6.938 mm2, aspect
1.246), inside the 7 mm2 of the die plan. The top's limits, locked with this
outline at the freeze, cap the die at 6,940,000 um2, so the 150 MHz top
keeps it. The 175 MHz grade's outline is given in its own section.

* Partitions are 1,440 x 965 um, placed 2x2: NW in R0, NE in MY, SW in MX, SE
  in R180. One layout serves all four, its pins face the central strip and its
  clock pin is at the corner next to the die centre.
* Width: two partitions, a 40 um channel and two 10 um margins give
  ``2 x 1,440 + 40 + 20 = 2,940`` um. Height: two partitions, a 386 um strip
  and two 22 um margins give ``2 x 965 + 386 + 44 = 2,360`` um. With a
  370 um strip and 30 um margins the strip's rows ended 84% full and the
  margins' about 30% (record 14), so 16 um of the margins went to the
  strip. At 22 um each margin keeps three rows.
* The central strip holds the top logic, about 23,000 cells (33,000 with the
  trees, scan, repair, spares and diodes); in release 1.2.2 its rows were
  81% full at the end of the layout (record 16). The two 256x64 SRAMs stand
  on its south edge in its west and east halves, pins facing north, clear of
  the south partitions' pins, which take the 420 um of their edge next to
  the channel. Each stands two rows above the partitions' halo, so that two
  gcells of the global route run under it: with one, the global route took
  that single row as the way from the west ports to the south partitions'
  pins and overflowed it. At mid-height, as first planned, each SRAM split
  its half of the strip into two bands that talked across it on TopMetal1
  alone, and the global route overflowed there (record 13). West ports enter
  the strip's west end and east ports leave its east end. The loop, slot
  timer, record arbiter and uplink multiplier sit at its centre. The top's
  side of every partition data port (its interface register) stands in the
  rows along the strip's edge beside its pin: twelve rows at the north edge
  below the feedthrough's stage 2, twelve at the south edge from the second
  row up.
* The 40 um channel between the partition columns carries the clock trunk from
  the south edge, the resets and the test signals, with a written track
  budget: Metal2 and Metal4 give 166 vertical tracks before power.
* North and south margins hold feedthrough stages 1 and 3 and the port
  buffers. The AXI port registers stand at the south end of the strip's centre,
  and the AXI bus crosses the south partition row on TopMetal1 in strap gaps
  that the feedthrough does not use, with 7.8 ns of the ``aclk`` cycle for the
  wire, one bit in a gcell column and one column left free after every three.
  Its nets keep to Metal5 and TopMetal1, so that none takes the
  channel's Metal2 and Metal4.
* Inside the partition (R0 view, pins on the south edge) the SRAMs stand in
  three rows in the north part, all in R0 so that their pin edges face the
  logic. Row 1, at the north edge, holds bank 4 and the tap store side by side
  (1,381 um of the 1,440 um width). Rows 2 and 3 hold two banks each, with 60 um
  at each side and 127 um between them, so that every net of a higher row can
  pass the rows below it. Under each row a band of 50 um holds that row's
  write and capture registers; the stack takes 506 um and leaves 459 um for
  lanes, picker and estimator next to the pins.
* A full row is only acceptable where no other row's nets must pass it, which
  is why the full row is the northernmost. The gaps of rows 2 and 3 give 247 um,
  about 1,000 vertical tracks on Metal2 and Metal4, against about 450 nets of
  the rows above.
* Macros keep R0, MX, MY or R180, and stand at least 40 um apart where one
  faces the pins of another, along the stretch of the edge that the pins
  take and 40 um beyond it.
* Partitions route Metal1 to Metal5, with their grid on Metal5 and TopMetal1
  and supply pins on TopMetal1. SRAM supply pins on Metal4 are crossed by
  Metal5 straps. The top routes signals up to TopMetal1 and adds TopMetal2
  power straps over the whole die, joining the partitions' TopMetal1 pins. The
  3% static IR-drop budget is split 2.0% in the partition and 1.0% in the top.
* The top's own rails are fed by TopMetal1 strap pairs at a 75.6 um pitch,
  which drop a via stack on the rails of their net. In the strip every
  second stack is left out, alternating from strap to strap, so that each
  rail meets every second strap of its net: each stack takes Metal3 and
  Metal5 tracks, and every gcell edge over capacity in release 1.2.1 lay in
  a strap column. The TopMetal2 pairs are 7.5 um wide, so that one fits each
  22 um margin. The top's drop rose from 0.25% to 0.43% with both (record
  16).
* The top's global route takes 0.35 of Metal3 and 0.3 of Metal5 for
  detailed routing (0.3 of Metal2, 0.15 of Metal4), so that it does not
  fill the strip's logic clusters beyond what detailed routing can fill,
  and half of Metal5 and TopMetal1 over the strip SRAMs. The overflow still
  depends on the placement's seed, so the top is routed on seeds 1 to 3.
  The layout uses seed 2, and the route stage stops on any track over the
  adjusted capacity or any area above 100%.
* The place stage's legalizing searches at most 50 um up or down. The
  strip's top rows fill with the feedthrough's centre stage, and a wider
  search moved registers from there across a partition row into the north
  margin (record 26).
* The uplink gate's gain table is a 32-way selection for each of four
  samples, built from AND-OR cells beside the switching points' gain
  registers. Every ``sg13g2_a22oi_1`` and ``sg13g2_nand4_1`` of the top keeps
  one free site on each side, at both grades. Without it the global route
  at 150 MHz read 111% of what detailed routing can fill beside the gain
  registers and ended two tracks over.
* The partition's route stage allows one global-route track over the
  adjusted capacity. At 6.666 ns the route ends one Metal3 track over on one
  gcell edge under bank 0, by the gap where the capture wires of the five
  banks meet the broadcast registers, and detailed routing ends with no
  violation; ``signoff/pending`` lists it
  (``flow_route_overflow_bsync_group``). At 6.666 ns the place stage also
  pads the search queue's read multiplexer (the cells within two levels of
  the entry registers) with one free site on each side, since without it the
  multiplexer packed one area to 101%. At 5.714 ns it is not padded (Speed
  grade at 175 MHz).

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made as a
metal-only change on the released base layers. Every group holds the same
cells:

.. list-table::
   :header-rows: 1

   * - cell
     - serves
   * - 1 scan flip-flop with reset (``sg13g2_sdfrbpq_1``)
     - a new status or control bit, which can join a scan chain by metal
   * - 1 2:1 mux (``sg13g2_mux2_1``)
     - the read path of that bit, or a selected control
   * - 1 XOR2 (``sg13g2_xor2_1``)
     - a changed comparison or an inverted bit
   * - 1 NAND2, 1 NOR2 (``sg13g2_nand2_1``, ``sg13g2_nor2_1``)
     - a gated or inverted control; with its inputs joined, an inverter
   * - 2 tie-low cells (``sg13g2_tielo``)
     - hold the group's 14 inputs, 8 at most on each (the Liberty fanout
       limit)

A fix that needs more than one group takes cells from the next one, which is
never more than a grid step (about 170 um) away. Every input is held low, so
the flip-flop sits in reset with its clock low, and every output is open.
The groups stand in the rows before global placement, so that the placer
spreads the logic around them, and are held from change (fixed and don't
touch), so that the tree, repair and scan leave them alone and no chain runs
through them. Cell names start with ``spare_N_`` and the tie nets are
``spare_N_low_K``, where ``N`` numbers the group.

The grid has a pitch of 170 um along lines, and every other line is shifted
by half a pitch. A point's group goes to the nearest free place in the rows
within 50 um of it, and a point with no place is dropped. The lines are
taken from the floorplan:

* Partition: lines no more than 147 um apart (four, 124 um apart) cover the
  logic from the core's south edge to the lowest macro row, which with the
  170 um pitch reaches every point within 98 um. One line runs along each of
  the two upper bands of SRAM registers, where only points within 100 um of
  a register keep a group. The lowest band keeps none, since its Metal3 and
  Metal5 are the partition's most crowded.
* Top: three lines through the strip, 129 um apart (a reach of 92 um), and
  one along the north and south margins, where only points within 100 um of
  a port register keep a group. The side margins have no rows.

After placement and repair, any register still more than 100 um
(straight-line, register centre to group centre) from every group gets a
group of its own within 90 um of it. This covers the strip's ends, the
rows around the strip SRAMs and the channel. The floorplan check measures
the reach on the placed design and counts the spares against the level's
placed cells, which must be 1 to 2%. Release 1.2.2's layouts held these
(record 16):

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - share of the cells at placement
     - farthest register
   * - partition
     - 67
     - 469
     - 1.65%
     - 98.7 um
   * - top
     - 72
     - 504
     - 1.83%
     - 99.9 um

Without the spares the partition starts at 62.7% utilization at 6.666 ns
and 63.0% at 5.714 ns (record 22), the figure that the floorplan check
holds to 62% within one point. Spares,
like scan, the tree and the antenna diodes, are layout additions that the
synthesized netlist does not hold.

Antennas across the partition edge
----------------------------------

The partition's abstract carries no antenna areas, so a net that crosses its
edge is judged by neither level as one net: the partition sees only its
side, and the top sees no gate behind the pin. Each gate on such a net gets a
diode (``sg13g2_antennanp``) beside it:

* in the partition, each first gate behind an input pin: the input buffers,
  the clock tree's root buffer behind ``clk``, and the reset, scan and test
  buffers (inputs that no gate reads get none);
* at the top, each gate that a partition output drives, among them the
  lockup latches that link the partitions' scan segments (no partition
  output drives another partition directly);
* at the top, each first gate behind an input pin of the block too, since
  the block's own abstract carries no antenna areas either.

The diodes go in before global routing, and again after each repair that
puts a new gate at the head of such a net. Standing beside its gate, a diode
is joined to the net on the lowest layers, below the long wires that the
rule counts.

Sign-off's antenna check reads the partition by its abstract, so it does not
see these nets. A stricter form of the kit's antenna deck is run on the
merged top GDS instead (``make tapein``): the kit's deck lets a diode
anywhere on a net protect every gate on it, while the stricter form counts
a layer's area against a gate until a diode joins the gate at or below that
layer. Every layer from Metal1 to TopMetal2 and every via is judged against
the kit's limits (a cumulative metal ratio of 200 without a diode), and any
marker fails the run.

Metal change ECO 1
------------------

Release 1.3 added the skipped-update flag (``STATUS.UPDATE_SKIPPED``, see the
interface note) and the identifier 0x42530002 to release 1.2.2 as a
metal-only change on the routed top's spare cells. The partitions did not
change. The flag is now part of ``rtl/``, and release 2.1 lays both grades
out from it, so this section describes release 1.3's top. Its patches and
stage scripts are kept as they ran (``eco/``) and build only at commits
0fbdcb6 and 352b4ce, where make applied the patches to a copy of ``rtl/``
and ``tb/`` and synthesized the copy as the reference netlist.

Logic
~~~~~

The changed RTL computes, in the register unit and the loop,

* ``set = update_trigger & loop_enable & ~snapshot``, where ``snapshot`` is
  the loop's condition for starting an update,
* ``next = set | (flag & ~clear)``, with
  ``clear = top_write & (word == STATUS) & wdata_q[5]``, so a set wins over
  a clear in the same cycle,
* bit 5 of a local read of ``STATUS`` is the flag, and bits 1:0 of a local
  read of ``ID`` are 10 in place of 01.

``top_write`` and the local read are one ``clk`` cycle long: the register
unit takes one request a cycle from the bridge, and its request register is
high for that cycle alone.

Release 1.2.2's netlist already carries most terms. They were found by
comparing the functions of the register unit's nets with the terms above,
and each is named in the ECO script by the cell that drives it. The script
stops if a named cell is missing or of another kind.

.. list-table::
   :header-rows: 1

   * - term
     - net (driver)
   * - ``update_trigger``
     - ``u_slot_timer.update_trigger_q``
   * - ``loop_enable``
     - ``u_registers.control_q[1]``
   * - ``snapshot`` (the snapshot clock gate's enable)
     - ``_00779_`` (``_14938_``)
   * - ``word == STATUS``, whole word address
     - ``_01664_`` (``_15823_``)
   * - ``top_write`` (request, write, top space)
     - ``_01654_`` (``_15813_``)
   * - ``wdata_q[5]``
     - ``_02818_`` (``_16977_``)
   * - not a local read in the top space
     - ``net46226`` (``rebuffer46234``)
   * - a local read of word 0 (``ID``) in the top space
     - ``_02383_`` (``_16542_``)

The read path needs no new select. The response register loads its next
value only in the cycle of a local read, and holds it otherwise. A read of
``STATUS`` left bit 5 of that value at 0, and a read of ``ID`` left bits 1:0
at 01, so an XOR with the new term in front of each of the three D pins gives
the changed value and leaves every other case, the hold included, alone.
Equivalence with the changed RTL was proved on the changed top's netlist
(``make equiv-eco1`` at 0fbdcb6 and 352b4ce, and sign-off's ``equiv`` and
``rtl``).

Spare cells
~~~~~~~~~~~

Thirteen cells of five groups, the groups nearest the loop's update logic
and the register unit's decode:

.. list-table::
   :header-rows: 1

   * - group (centre)
     - cells taken
     - function
   * - 12 (875, 1179 um), beside the loop
     - NAND2, NOR2, MUX2
     - ``set`` from ``update_trigger``, ``loop_enable`` and ``snapshot``;
       the flag's next value, ``set ? set : hold`` (the MUX's select and
       1-input both on ``set``)
   * - 13 (1045, 1179 um), beside the register unit
     - scan flip-flop, XOR2
     - the flag register; bit 5 of the response
   * - 0 (960, 1051 um), beside the register unit's decode
     - NAND2, NOR2, MUX2, XOR2
     - ``clear`` from ``top_write``, the ``STATUS`` word and the inverted
       write data bit; ``hold = clear ? 0 : flag`` (the MUX's 1-input stays
       on its tie-low cell); bit 1 of the response
   * - 1 (1130, 1051 um)
     - NAND2, NOR2, XOR2
     - the local read of ``STATUS`` with the flag set; bit 0 of the response
   * - 15 (1385, 1179 um), beside the write data register
     - NAND2, inputs joined
     - ``wdata_q[5]`` inverted, an early signal that may take the long way

The late address terms reach the flag through group 0 and group 12, the
early write data bit comes from group 15, and the read of the flag takes
group 1's gates, so that group 13 keeps its MUX, NAND and NOR. Every group
keeps a free gate: the spare reach, measured with the registers at their
placed sites and counting a group while it keeps a free gate, stays at
99.9 um. Group 13 has no free flip-flop left, and the registers around it
are up to 145 um from a group that has one (plan 100 um). A second flag
there would take the flip-flop of group 12 or 14, one grid step away.

The new register takes its clock from ``clknet_leaf_95_clk``, the nearest
``clk`` leaf with room under the Liberty fanout limit of 8 (7 sinks before).
That leaf is driven from the ``clk`` root through buffers alone, with no
clock gate. The nearest reset and scan enable nets of the core trees already
drive 8 pins each, so the register takes ``reset_0_strip_2_1_out`` and
``scan_enable_strip_0_90_out`` (7 loads each, about 100 and 160 um away).
The reset net belongs to the core reset tree behind the ``rst_n``
synchronizer and its test-mode bypass, so a core reset clears the flag at
once and an AXI reset never reaches it. The register joins scan chain 2
between ``u_slot_timer.view_slot_q[1]`` and ``u_slot_timer.enable_q``, two
registers on the same clock leaf, so the chain needs no lockup latch and
grows from 926 to 927 flip-flops (chain lengths now 925 to 927). While
shifting, the flag takes scan data like every register; the tester holds the
resets released, and test patterns must be regenerated for the new chain.
In functional mode ``scan_en`` is 0 and the chain link is not seen.

Layout
~~~~~~

The ECO stage (``flow/bsync_top_eco1``, ``make eco1-top`` at 0fbdcb6 and
352b4ce) starts from release 1.2.2's final routed top and runs in three
sessions:

* The netlist change: the spare cells' inputs leave their tie cells and the
  connections above are made, by cell and pin name. No cell is added,
  removed, moved or resized, and the filler cells stay. The flow draws no
  metal fill.
* The route: a copy of the layout holds every other net's wires as fixed
  special wiring, shape for shape, so the router can neither move nor reuse
  them. Nets that lose a pin or are new are routed again whole: the three
  old D nets, the chain link, eight tie nets and thirteen new nets (25). An existing
  net that only gains pins keeps its wire, and a branch from the new pins
  to a tap on the nearest on-track Metal2 to Metal4 segment of that wire is
  routed as a net of its own, then added to the old wire (11 nets, 14
  pins). The route is held to Metal2 to Metal4, and draws 4.0 mm of wire
  (0.6 mm Metal2, 2.3 mm Metal3, 1.1 mm Metal4). The router's report is judged on the change's nets
  alone (0 violations), because the held wiring, cut into pieces, shows
  off-grid patches and notches that are not in the drawn layout; sign-off's
  DRC and LVS judge the whole spliced layout.
* The spliced layout is read back, extracted and timed, and the antenna
  rules are checked on whole nets; any antenna violation stops the stage.
  A violation in the route would be mended by a metal bridge on Metal2 to
  Metal4, never a diode.

Six masks change: Via1, Metal2, Via2, Metal3, Via3 and Metal4. Every other
layer of the merged top GDS, Metal1 included, is the same shape for shape as
release 1.2.2's (``scripts/mask_diff.py``, run by release 1.3's ``make
tapein``, which failed if any other layer differed or a named one did not):
the new Via1 cuts land on cell pins, whose Metal1 covers their enclosures,
and no route uses Metal1. None of the nets routed again climbed above Metal4
in release 1.2.2, and every net that did keeps its wire, so Via4, Metal5 and
the top metals are reused, as are all base layers.

The sign-off level ``bsync_top_eco1``, signed off at 0fbdcb6 and 352b4ce and
not run since, compares the result with release 1.2.2's routed top
(``[frozen]``). Base layers, ports, pins, pin order, outline and placement
are unchanged. The netlist and the clock tree are unchanged but for the
cells that the change lists (the thirteen spare cells, the three response
registers, and the chain register after the new one; the clock tree gains
the new register as a sink of leaf 95). The layers that it names (Via4 to
TopMetal2) are unchanged. Its own goals hold cells added, removed, resized
and moved at 0 and record the nets routed again.

Speed grade at 175 MHz
----------------------

Both grades are built from one design commit and one RTL (``rtl/``), and
each is laid out from its own synthesis. The speed grade runs ``clk`` at
175 MHz (5.714 ns) and ``aclk`` at 87.5 MHz (11.428 ns), so the uplink
gate's four cycles take 22.9 ns in place of 26.7 ns. Its levels are
``bsync_group_175`` and ``bsync_top_175``, with the cycle behaviour at the
ports of the 150 MHz levels. The grade has its own constraints
(``constraints/bsync_*_175.sdc``), setup files
(``flow/bsync_group_175/setup.tcl``, ``flow/bsync_top_175/setup.tcl``),
which the flow reads after the level's shared settings, and build folders.

Timing
~~~~~~

* The path study (run record 18) timed every path class of both levels at
  the slow corner after placement and after the clock tree. No class needs
  a new pipeline stage. The uplink gate's gain selection, the estimate queue
  into the record arbiter and the partition's CORDIC close by placement and
  repair, so the grade needs no RTL of its own.
* SRAM clock to output is 5.15 to 5.26 ns in the kit's Liberty at the lowest
  slew and load. At a 0.05 ns clock slew and 10 fF it is 5.20 ns (64x64,
  256x64) and 5.31 ns (256x48), so with the 5% late derate, a short wire and
  the capture flop's 0.32 ns setup a 256x48 read needs its clock 0.39 ns
  early on an ideal clock, and 0.45 to 0.58 ns with clock OCV on the
  unshared branches and a capture leaf ahead of the mean. The partition's
  SRAM clock pins keep the lead of the timing plan (0.65 ns, moved at the
  eco stage only outside 0.5 to 0.8 ns). Near the low end of that range a
  256x48 read has no margin left, so sign-off judges every read's setup on
  the extracted clock. The write side of the same SRAMs keeps over 2 ns,
  since every SRAM input comes from a register beside its pins. Two-cycle
  reads are not used, and would not fit the search budget at 4 lanes.
* With an ideal clock the partition's reads fail by 0.36 ns, so its
  placement and repair chased them and crowded the capture wires. The
  grade's partition placement therefore gives the SRAM clock pins the
  lead's lower bound (0.55 ns) as ideal latency, and the tree sets the real
  lead as before. At the top the same setting moved the strip's logic and
  doubled its global route overflow, so the top places on an ideal clock.
* Partition port budgets stay at 1.5 ns in and out, since they are made of
  the top's clock to output, a port buffer and 600 um of buffered wire,
  none of which scales with the clock. This leaves the partition 4.0 ns of
  the cycle on each side.
* The AXI crossings keep one ``clk`` period, now 5.714 ns. The master's 5.3
  ns on each side leave 5.93 ns of the 11.428 ns ``aclk`` cycle for the
  port buffer and the wire across the south row.

Area
~~~~

The partition keeps its 1,440 x 965 um outline (starting utilization under
Spare cells). At 5.714 ns the top's placement repair adds about 500 buffers
and resizes about 3,400 cells in the strip, whose rows were 93% full in the
150 MHz outline (release 1.3). The 7 mm2 of the die plan leave 21 um of
height over that outline's 2,360 um, and the grade takes 20 of them: the
strip grows from 386 to 400 um and each edge margin from 22 to 25 um, which
gives the margins one more row beside the feedthrough's first and last
stages. The outline is 2,940 x 2,380 um (6.997 mm2, aspect 1.235). Nothing
else can give area without a change to the plan: ``LANES`` is at its
smallest, and a 30 um channel, tried once, left the strip's global route
worse on every seed.

Routing
~~~~~~~

* The gain table's cells keep their free sites as at 150 MHz (Floorplan).
  Without them one area of the grade's strip read 102% of what detailed
  routing can fill.
* Spare groups stand 160 um apart on the strip's three lines, which are 133
  um apart in the taller strip, so that registers at the strip's edges need
  no groups of their own (spare cells 1.9% of the top's cells in release
  2.0).
* The top's global route still depends on the placement seed. In record
  26 it ends within capacity on seeds 1, 2 and 3; the layout is made with
  seed 1, and the route stage stops on any track over.
* The partition's global route ends within capacity. Its search queue's
  read multiplexer takes no padding at this grade, because the
  timing-driven placement does not crowd it there, and the padding moved
  the gap under bank 0 to three tracks over (record 22).

Antennas
~~~~~~~~

In release 2.0 (record 20) the stricter antenna deck read the grade's merged
top GDS clean, with a worst cumulative metal ratio of 199.7 against 200 on a
net inside the partition. The deck counts metal that the router's own check
credits to a diode joined only higher up. A list of the gates at 180 or
over, drawn from that run by ``scripts/antenna_gates.py``, can give each a
diode in the partition's and the top's last layout round
(``antenna_gates``). In the partition it put 12 diodes, but the partition's
new timing views moved the top's placement enough that its global route
ended two tracks over on seed 2, and two nets into SRAM inputs stayed at
196.2 and 192.5, since the deck places their gates inside the SRAM and names
no pin. The grade is built without the list, and a 5% margin below the limit
is not held.

Verification
------------

The reference model (tb/bsync_model.sv) follows this note and the interface
note. The top-level testbench checks the design against it from the ports
alone, and tests each partition where it stands. Its runs are listed in the
testbench's own notes and in the design review table.
One run is the sustained workload: slot timer at 6,000 cycles, all 32
carriers, eight slots and new samples in every slot. The first strobe comes
1,000 cycles before a timer slot starts, and every training sequence sits
four samples (77 cycles) after ``BURST_TIME``. Options of the run start the
timer on either side of the bursts and move the training sequences, and the
early search window then moves up only as far as they need. It prints
``FIGURE synced_carriers``, ``FIGURE missed_switching_points``,
``FIGURE search_cycles`` (the largest ``elapsed`` of any record),
``FIGURE feedthrough_cycles`` and ``FIGURE uplink_cycles``.

A carrier counts as synced when its records of the last two slots are
detected and match the model, and the timer slots that carry those bursts
start within one symbol (38 cycles) of the true training sequence less
``BURST_TIME``, with their ``rf_gate`` edges where the schedule puts them. The
workload programs ``LOOP_GAIN`` to 0x1010 (KP and KI both 1), so the loop
runs second order with both poles at 0. Each correction reaches the timer
two slots after the bursts that it answers, so from a timer 1,000 cycles off
the error is within a symbol from the seventh update, in time for the last
two of eight slots and with none to spare. With KP 9/16 and KI 0 the loop
needs more than eight slots. The bursts' slots alternate between 312 and
313 samples, and at these gains the timer follows that alternation with
about twice its size, up to 18 cycles.
