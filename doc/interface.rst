Interface of mainz-bsync
========================

This note gives what is seen at the ports and registers of ``bsync_top`` and
of its partition ``bsync_group``. It is written to verify from: every field,
reset value, latency and the outcome of every collision of requests on one
address or resource is stated here, or it is stated that the order is free.
The plan gives the architecture and the reasons.

Clocks and resets
-----------------

``clk`` runs at 150 MHz (6.666 ns) and ``aclk`` at 75 MHz. Both come from one
source, and every rising edge of ``aclk`` coincides with a rising edge of
``clk``. The phase relation is learned by the design itself, so a bench may
start ``aclk`` on either ``clk`` edge parity.

Both resets are active low and are synchronized inside the design, for
assertion and release alike, by two flops of their own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_n``
     - the ``clk`` domain: registers, slot timer, loop, gate, estimate queues,
       the feedthrough and uplink gate stages, the ``clk`` half of the
       register bridge and all four partitions. ``ft_out``, ``ul_out_valid``
       and ``ul_out_data`` are 0 while the core is in reset.
     - 8 ``clk`` cycles
   * - ``aresetn``
     - the ``aclk`` domain: the AXI4-Lite slave only
     - 4 ``aclk`` cycles

The minimum lengths cover the two-flop synchronizer, the partition's pin flop
with cycles to spare (``rst_n``), and the
synchronizer plus one full request and response handshake of the register
bridge (``aresetn``). Both resets may be asserted and released independently,
in any order and at any time. After ``rst_n`` rises, the port registers take
inputs from the third rising ``clk`` edge at which ``rst_n`` is high.

* A core reset alone clears the core, its registers and the groups. While the
  core or any group is in reset, ``s_axi_awready`` and ``s_axi_arready`` stay
  low. A transfer that was accepted before the core reset and not yet answered
  is answered with SLVERR, once, after its handshake has completed on the
  ``aclk`` side. No request reaches the core while it is in reset. A write
  counts as accepted at its AW handshake, and its W may be accepted while the
  core is in reset.
* An AXI reset alone clears the AXI slave. Registers, SRAM contents and the
  core run on. A request that the ``clk`` side was serving completes there
  (a write is performed, a read is discarded), and its response is dropped.
  No response of a transfer from before the AXI reset is ever returned after
  it.
* The SRAM contents (burst buffer, tap store, estimate store, gate schedule)
  are not cleared by any reset. A read of a word that was never written
  returns an undefined value.

Memories have no reset, so the control outputs that depend on them are gated
off after reset: ``rf_gate`` is 0 and ``ul_out_data`` samples are scaled by 0
until ``CONTROL.gate_enable`` is set.

Top ports
---------

All inputs and outputs are registered next to their pins. The external
delays are the specification's.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``, ``aclk``
     - 1
     - in
     -
     - core clock (150 MHz), AXI clock (75 MHz, synchronous)
   * - ``rst_n``, ``aresetn``
     - 1
     - in
     -
     - core reset, AXI reset (active low)
   * - ``dl0_valid`` ... ``dl3_valid``
     - 1
     - in
     - clk
     - sample valid of downlink stream ``g``
   * - ``dl0_data`` ... ``dl3_data``
     - 32
     - in
     - clk
     - downlink sample, see `Sample word`_; stream ``g`` carries carriers
       ``8g`` to ``8g+7``
   * - ``ul_in_valid``
     - 1
     - in
     - clk
     - uplink word valid
   * - ``ul_in_data``
     - 128
     - in
     - clk
     - four uplink samples, see `Uplink gate`_
   * - ``ul_out_valid``, ``ul_out_data``
     - 1, 128
     - out
     - clk
     - gated uplink word, 4 cycles after its input
   * - ``rf_gate``
     - 33
     - out
     - clk
     - ``rf_gate[c]`` is the RF switch of carrier ``c``; ``rf_gate[32]`` is the
       common uplink amplifier enable (OR of bits 31 to 0)
   * - ``ft_in``, ``ft_out``
     - 160, 160
     - in, out
     - clk
     - feedthrough from the receive channelizer to the transmit combiner,
       exactly 3 cycles, no logic
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - 1, 1, 16
     - in, out, in
     - aclk
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
       ``s_axi_wstrb[3:0]``
     - 1, 1, 32, 4
     - in, out, in, in
     - aclk
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 1, 1, 2
     - out, in, out
     - aclk
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - 1, 1, 16
     - in, out, in
     - aclk
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``,
       ``s_axi_rresp[1:0]``
     - 1, 1, 32, 2
     - out, in, out, out
     - aclk
     - read data channel
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 8, 8
     - in, out
     -
     - scan chains (shift mode only; ``scan_out`` is 0 in the RTL)

Partition ports
---------------

``bsync_group`` has ``clk`` only. Every input and output is registered next
to its pin inside the partition, and the top registers its own side, so each
boundary path is flop to flop with wire only.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - the top's synchronized core reset, active low
   * - ``ready``
     - 1
     - out
     - 1 once the partition is out of reset
   * - ``smp_valid``, ``smp_data[31:0]``
     - 1, 32
     - in
     - sample stream, see `Sample word`_, with the slot number filled in
   * - ``est_valid``, ``est_data[63:0]``
     - 1, 64
     - out
     - one estimate record per search, see `Estimate record`_
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - 1, 1, 10, 32
     - in
     - configuration request, see `Configuration bus`_
   * - ``cfg_rvalid``, ``cfg_rdata[31:0]``
     - 1, 32
     - out
     - configuration read response
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``
     - 1, 1, 8
     - in
     - test controls and chain segment inputs
   * - ``scan_out[7:0]``
     - 8
     - out
     - chain segment outputs (0 in the RTL)

Sample word
-----------

Each downlink stream is valid-only: a sample is taken in every ``clk`` cycle
in which ``dlN_valid`` is 1, and there is no back-pressure. A stream carries
eight carriers, two samples per symbol each, interleaved in any order, each
carrier's samples in time order.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``i``
     - in-phase sample, two's complement
   * - 23:12
     - ``q``
     - quadrature sample, two's complement
   * - 26:24
     - ``carrier``
     - local carrier number 0 to 7 (global carrier ``8g + carrier``)
   * - 27
     - ``strobe``
     - 1 on the first sample of a timeslot
   * - 30:28
     - ``slot``
     - slot number; 0 at the top's ports, filled in by the top on a strobe
       sample before it reaches the partition
   * - 31
     - reserved
     - 0; ignored by the partition

A strobe sample starts a new slot for all eight carriers of the stream. The
partition sets every carrier's write pointer to word 0, first sample, and
takes the strobe's ``slot`` as the slot number of the new slot. The strobe
sample itself is then the first sample of its own carrier. The first two
samples of a carrier in a slot form its word 0 (symbol 0), the next two its
word 1, and so on.

The top fills in ``slot`` as the number of the slot timer's nearest slot
start: the timer's current slot if its count is below half the slot length,
else the next slot (modulo 8). It also takes the time stamp of the strobe
(see `Frame-timing loop`_). Samples before the first strobe after a reset are
written as slot 0 of the stream's reset state and are searched like any
other, with slot number 0.

Samples that arrive while the partition or the top's core is in reset are
dropped. A carrier has 160 words; a word is written when its second sample
arrives. Once word 159 has been written, further samples of that carrier in
the same slot are dropped and counted in ``OVERRUN_COUNT``, and the carrier's
next estimate record carries the overrun flag.

Search and estimate record
--------------------------

A carrier's search starts once the last word of its window (window offset
``w`` plus 56) has been written in the current slot. Every completed window is
searched, one search at a time, in the order in which windows complete. A
carrier whose window completes again while its earlier window still waits is
searched twice. Completed windows wait in a queue of 14 entries beside the
search that runs and the one staged next. The queue does not fill while every
slot lasts at least eight search times (``8 (m + 26 ceil(64/L))`` cycles,
3,336 at ``LANES`` 4, plus one cycle for each word written during those
searches), because at most eight windows then wait at a strobe, the running
and the staged search included, and at most eight more complete before the
next. A window that completes while 14 wait is not searched and gives no
record. A carrier whose window is not complete when
the next strobe arrives is not searched in that slot, and gives no record.
Each search gives one record on ``est_data`` with ``est_valid`` high for one
cycle. Records leave the partition in search order, at most one every 100
cycles.

The correlation, the peak choice, the taps and the frequency estimate are
defined in the plan (Search arithmetic). A bench checks ``delay``, ``quality``,
``detected``, ``edge`` and the taps exactly, and ``freq`` within 2 LSB of
``round(atan2(Pi, Pr) * 2048 / pi)``.

Estimate record
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``carrier``
     - local carrier number
   * - 5:3
     - ``slot``
     - slot number of the strobe that started the searched slot
   * - 14:6
     - ``delay``
     - ``2w + lag``: position of the training sequence's first sample, in
       samples from the slot's first sample (0 to 269)
   * - 26:15
     - ``freq``
     - angle of ``C2 * conj(C1)`` at the chosen lag, two's complement,
       2048 = pi
   * - 34:27
     - ``quality``
     - ``min(255, floor(256 |C|^2 / (26 E)))`` at the chosen lag, 0 when E = 0
   * - 35
     - ``detected``
     - ``quality >= THRESHOLD``
   * - 36
     - ``edge``
     - a lag 0, 1, 62 or 63 has a larger metric than the chosen lag
   * - 37
     - ``overrun``
     - samples of this carrier were dropped at word 159 since its previous
       search started
   * - 38
     - ``late``
     - a search read met a word already overwritten by the next slot
   * - 51:39
     - ``elapsed``
     - cycles from the first search start of this slot in the partition to
       this record's ``est_valid``, saturating at 8191
   * - 63:52
     - reserved
     - 0

The estimate store at the top keeps the record unchanged except bits 56:52,
which hold the global carrier number ``8g + carrier``.

Configuration bus
-----------------

The top drives one request at a time: ``cfg_valid`` is high for one cycle with
``cfg_write``, ``cfg_addr`` (a word address) and ``cfg_wdata``. A write takes
effect and gives no response. A read gives exactly one ``cfg_rvalid`` pulse
with ``cfg_rdata``, between 2 and 8 cycles after ``cfg_valid`` at the pins.
The top sends no new request before the response of a read has arrived, and
leaves at least one idle cycle after a write. Addresses without a register
read as 0, and writes to them are ignored.

Group registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``GROUP_CONTROL``
     - RW
     - 0x1
     - [0] search enable: 0 stops new searches (a running one finishes).
       Searches queued when it goes to 0, and windows that complete while it
       is 0, are never searched.
   * - 0x001
     - ``THRESHOLD``
     - RW
     - 0x40
     - [7:0] detection threshold on ``quality``
   * - 0x002
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - [15:0] samples dropped at word 159, saturating
   * - 0x003
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] records with the late flag, saturating
   * - 0x004
     - ``GROUP_STATUS``
     - RO
     - 0
     - [0] a search is running; [15:8] bit ``8 + c`` is set while carrier
       ``c`` waits for a search
   * - 0x005
     - ``LANES``
     - RO
     - LANES
     - [3:0] the lane count the partition was built with
   * - 0x010 + c
     - ``CARRIER_c``
     - RW
     - 0x2D00
     - [2:0] training sequence code; [14:8] window offset ``w`` (values above
       103 act as 103)
   * - 0x100 + 2n
     - ``TAPS_LO_n``
     - RO
     -
     - bits 31:0 of tap word ``n = 8c + slot``; the read also captures bits
       63:32 of the same word into the high-half holding register
   * - 0x101 + 2n
     - ``TAPS_HI_n``
     - RO
     -
     - the high-half holding register, whatever ``n`` is

A change of ``CARRIER_c`` takes effect at the next strobe. A strobe that the
top's port register takes before the write's AW and W handshakes gives its
slot the old value, one taken after the write's B response the new one, and
one between them either value. The code and the window of one write take
effect together.

The tap word holds five taps and a shared exponent (see the plan, Search
arithmetic): tap ``k`` (lag ``best - 2 + k``) has its real part in bits
``12k+5:12k`` and its imaginary part in ``12k+11:12k+6``, and bits 63:60 hold
the exponent.

The tap store has one port. When a search writes a tap word in the cycle in
which a configuration read wants the store, the write goes first and the read
follows in the next cycle; the read then returns the new word. A read of the
low half and of the high half always belong to one word, because the high
half comes from the holding register.

Top registers
-------------

The AXI4-Lite slave decodes 16-bit byte addresses. Bits 1:0 are ignored, and
``s_axi_wstrb`` is ignored (every write writes the whole 32-bit word). Unmapped
addresses read as 0 and ignore writes; all responses are OKAY except the
SLVERR of `Clocks and resets`_.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x42530004
     - design identifier and version (see `Revisions`_)
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] timer enable; [1] loop enable; [2] gate enable
   * - 0x0008
     - ``STATUS``
     - RO, W1C [5]
     -
     - [3:0] group ``ready``; [4] core out of reset; [5] ``UPDATE_SKIPPED``,
       write 1 to clear (see `Skipped updates`_)
   * - 0x000C
     - ``SLOT_LENGTH``
     - RW
     - 6000
     - [12:0] nominal slot length in cycles (at least 64)
   * - 0x0010
     - ``UPDATE_POINT``
     - RW
     - 5800
     - [12:0] count at which the loop updates in each slot
   * - 0x0014
     - ``BURST_TIME``
     - RW
     - 2342
     - [12:0] expected time of the training sequence's first sample, in
       cycles from the slot start
   * - 0x0018
     - ``SAMPLE_PERIOD``
     - RW
     - 0x1333
     - [15:0] cycles per sample, unsigned, 8 fraction bits
   * - 0x001C
     - ``LOOP_GAIN``
     - RW
     - 0x0210
     - [7:0] proportional gain KP, [15:8] integral gain KI, unsigned, 4
       fraction bits
   * - 0x0020
     - ``TIMER_SET``
     - WO
     -
     - [12:0] count, [18:16] slot: loads the slot timer in the cycle the write
       is performed
   * - 0x0024
     - ``TIMER``
     - RO
     - 0
     - [12:0] count, [18:16] slot
   * - 0x0028
     - ``LOOP_ERROR``
     - RO
     - 0
     - [15:0] mean error of the last update, two's complement
   * - 0x002C
     - ``LOOP_STATE``
     - RO
     - 0
     - [15:0] integrator F, two's complement; [31:16] correction of the last
       update
   * - 0x0030
     - ``LOOP_COUNT``
     - RO
     - 0
     - [7:0] records in the last update; [31:16] updates since reset
   * - 0x1000 + 8n
     - ``ESTIMATE_LO_n``
     - RO
     -
     - bits 31:0 of estimate store word ``n = 8 * carrier + slot``; captures
       bits 63:32 into the estimate holding register
   * - 0x1004 + 8n
     - ``ESTIMATE_HI_n``
     - RO
     -
     - the estimate holding register
   * - 0x2000 + 8n
     - ``SCHEDULE_LO_n``
     - RW
     -
     - write: held in the schedule holding register; read: bits 31:0 of
       schedule word ``n``, capturing bits 63:32
   * - 0x2004 + 8n
     - ``SCHEDULE_HI_n``
     - RW
     -
     - write: writes word ``n`` as {this data, holding register} in one SRAM
       write; read: the schedule read holding register
   * - 0x4000 + 0x1000 g + 4a
     - group ``g``
     - RW
     -
     - group ``g``'s register at word address ``a`` (see Group registers)

Collisions and order
~~~~~~~~~~~~~~~~~~~~

* A read and a write that are both pending on the ``clk`` side are performed
  write first, so a read always sees a write whose B response came earlier and
  the write accepted with it.
* Estimate store: a record write from the estimate queues has priority over
  an AXI read in the same cycle; the read is performed in the next free cycle
  and returns the word as written.
* Gate schedule: the slot timer's prefetch has priority over an AXI access in
  the same cycle; the AXI access follows. A 64-bit word is written in one SRAM
  write when its high half arrives, so the prefetch never sees half a word.
  The low-half write register is shared by all words: writing low halves of
  two words in a row keeps only the second.
* Group registers: requests go to the groups one at a time, in the order the
  AXI transfers were accepted.
* A write of ``SCHEDULE_LO`` followed by a read of any schedule word returns
  the SRAM contents, not the holding register.
* The order is free between a write and the use of its register:
  ``THRESHOLD`` against a search's record, ``SAMPLE_PERIOD`` and
  ``BURST_TIME`` against a record's error, and ``LOOP_GAIN``,
  ``UPDATE_POINT`` and ``CONTROL.loop_enable`` against an update point. Each
  field takes its old or its new value, and KP and KI of one update may come
  from different writes.

Slot timer and switching points
-------------------------------

The slot timer counts ``clk`` cycles from 0; the slot ends when the count
reaches the current slot length minus one (compared with ``>=``), the count
returns to 0 and the slot number (0 to 7) advances. The current slot length
is ``SLOT_LENGTH`` plus the loop's correction for that slot, at most 8192
cycles. The timer runs while ``CONTROL.timer_enable`` is 1.

Gate schedule word ``n = 8c + s`` describes carrier ``c`` in slot ``s``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - ``on``
     - count at which the carrier's gate opens
   * - 28:16
     - ``off``
     - count at which it closes
   * - 39:32
     - ``ramp_step``
     - gain step per cycle (0: the gain jumps)
   * - 40
     - ``enable``
     - 0: the carrier stays closed in this slot

Each slot's 32 words are fetched during the previous slot and take effect at
the slot start. The fetch of the next slot's words starts in the first cycle of
a slot, in the cycle after a ``TIMER_SET`` is performed and in the cycle after
``CONTROL.timer_enable`` goes to 1, and fetches carrier ``c``'s word by the
end of its cycle ``5 + c``. A ``TIMER_SET`` leaves the words of the slot in
progress unchanged. A slot that starts before its word for carrier ``c`` has
been fetched (a ``TIMER_SET``, a timer start or a loop correction left fewer
than ``6 + c`` cycles of the slot before it) keeps carrier ``c`` closed until
the word arrives, at most 37 cycles after the fetch started. The word then
takes effect, and its points whose counts have passed fire at once. The fetch
goes on into that slot and then fetches the following slot's words. A
``TIMER_SET`` or timer start while carriers wait in this way starts the fetch
of the next slot's words, and the carriers still waiting stay closed until
the slot ends. A switching point fires in the cycle in which the count equals
its offset. Any point of the slot that the count has not reached when the slot
ends fires in the last cycle of the slot, an ``on`` point before an ``off``
point, so a corrected slot length never skips a point. When ``on`` and ``off``
fire in the same cycle, at the slot end or because their counts are equal, the
carrier is closed after that cycle, without opening in between.

Each carrier has a gain ``g`` from 0 to 256. While open, ``g`` rises by
``ramp_step`` a cycle up to 256; while closed it falls by ``ramp_step`` to 0
(``ramp_step`` 0 moves it at once). A point changes the carrier's open state
two cycles after the cycle in which it fires, and the gain moves one cycle
after the open state. ``rf_gate[c]`` is 1 while the carrier is
open or its gain is above 0. ``rf_gate[32]`` is the OR of bits 31:0. With
``CONTROL.gate_enable`` at 0 every carrier is closed and every gain is 0.

Uplink gate
-----------

``ul_in_data`` holds four samples; sample ``k`` is at bits ``32k+31:32k`` with
``i`` in 11:0, ``q`` in 23:12, the global carrier in 28:24 and reserved bits
31:29. A word presented at ``ul_in`` before clock edge ``t`` appears at
``ul_out`` after edge ``t+3``, for capture at edge ``t+4``: a latency of 4
cycles, port registers included. Each sample leaves with
``i' = (i * g) >>> 8`` and ``q' = (q * g) >>> 8`` (floor), where ``g`` is its
carrier's gain in the cycle after the input port register took the word.
The carrier and reserved bits pass unchanged, and ``ul_out_valid`` follows
``ul_in_valid`` with the same latency. The feedthrough has a latency of 3
cycles in the same sense.

Frame-timing loop
-----------------

At each strobe of stream ``g`` the top records a time stamp ``ts``, the slot
timer's count in the cycle in which the top's port register holds the strobe
sample. It is kept as a signed value, ``count`` if below half the current slot
length, else ``count - length``, per stream and slot number, eight each.

Records leave the four estimate queues one at a time, lowest stream first. A
record with ``detected`` set has the error

``e = ts[g][slot] + floor(delay * SAMPLE_PERIOD / 256) - BURST_TIME``

and adds it to a sum ``S`` and 1 to a count ``N`` of its own slot number. The
loop keeps ``S`` and ``N`` in four places, one for each value of the slot
number's bits 1:0, each with the slot number it holds. A record whose slot
number differs from the one held in its place starts that sum and count
afresh.

A record is summed only if its slot number is one of three open ones. From
the cycle after the update point of slot ``s`` these are ``s``, ``s + 1`` and
``s + 2`` (modulo 8). After a core reset they are 7, 0 and 1, and from the
cycle after a ``TIMER_SET`` to slot ``k`` they are ``k - 1``, ``k`` and
``k + 1`` until the next update point. A record of any other slot number
counts toward no update. The slot before the current one thus stays open
until its update point and the next slot's early records are summed beside
it, while a record that arrives after its slot's update point never joins a
sum, neither its own nor that of the slot eight slots later. A ``TIMER_SET``
also clears all four sums.

Every slot has one update point: the first cycle in which the count is at or
above ``UPDATE_POINT``, or the slot's last cycle if the slot ends before that.
At the update point of slot ``s`` the loop takes ``S`` and ``N`` of slot
``s - 1`` (modulo 8) and clears them. Records of slot ``s - 1`` summed in the
cycle of that point or later count toward no update. If ``N`` is above 0 and
``CONTROL.loop_enable`` is 1, the loop computes

* ``m = S / N``, rounded toward zero, then limited to -2048..2047,
* ``p = m - c[s - 1] - c[s]``, limited to -2048..2047,
* ``F = F + ((KI * p) >>> 4)``, limited to -2048..2047,
* ``corr = ((KP * p) >>> 4) + F``, limited to -1024..1023,

where ``c[k]`` is the correction of slot ``k``. The records of slot ``s - 1``
measure the timer as it stood when that slot started, and ``p`` is the error
with which slot ``s + 1`` will start, so an update never repeats a correction
that has not yet shown in the records. ``corr`` becomes the correction of slot ``s + 1``.
It is normally ready within 64 cycles of the update point and takes effect at
that slot's start. If slot ``s + 1`` has already begun, it takes effect at
once, and if the new length is at or below the count, the slot ends in the
next cycle. A slot gets correction 0 when the update point before it started
no update. ``S`` and ``N`` of slot ``s - 1`` are cleared at every update
point, applied or not. ``LOOP_ERROR`` shows ``m`` of the last update, and
``LOOP_STATE`` and ``LOOP_COUNT`` show its ``F``, ``corr`` and ``N``.

An update also needs the last one to have finished. An update point that
comes while the last update is still waiting behind records or running (in
a very short slot) starts none, and its ``S`` and ``N`` are cleared all the
same.

Skipped updates
~~~~~~~~~~~~~~~

``STATUS.UPDATE_SKIPPED`` (bit 5) shows that a slot went without a
correction. It is set in the cycle of an update point at which
``CONTROL.loop_enable`` is 1 and no update starts, because ``N`` of slot
``s - 1`` is 0 or the last update is still running. An update point with the loop disabled never
sets it. It stays set until a write to ``STATUS`` with bit 5 at 1. A write
with bit 5 at 0 leaves it as it is, and the other bits of a write to
``STATUS`` have no effect. A read has no side effect. A core reset clears
it, and an AXI reset alone leaves it as it was.

The ``clk`` side performs one request a cycle, so a read and a write never
meet in one cycle. A read returns the flag as it stood at the start of the
cycle in which the read is performed.

.. list-table::
   :header-rows: 1

   * - in one cycle
     - flag after the cycle
     - read returns
   * - set and clear
     - 1 (the set wins)
     -
   * - set and read
     - 1
     - the flag before the set (0 if it was clear)
   * - clear and read
     - cannot meet; a read performed after the clear returns 0 unless an
       update point set the flag again in between
     -
   * - set and a write with bit 5 at 0
     - 1
     -
   * - first access after ``rst_n`` ends
     - 0, then as above
     - 0 unless an update point has set it since
   * - first access after ``aresetn`` alone ends
     - as before the AXI reset
     - the flag as kept through the AXI reset

A write that arrives in the first cycle after a reset ends is performed like
any other: after ``rst_n`` the write to ``STATUS`` finds the flag at 0, and
after ``aresetn`` alone it finds the flag as it was.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``ID``
     - release
     - differences
   * - 0x42530001
     - 1.2.2 and earlier
     - ``STATUS`` bit 5 reads 0 and writes to ``STATUS`` are ignored
   * - 0x42530002
     - 1.3 (metal change ECO 1 on release 1.2.2), 2.0 and 2.1
     - ``STATUS.UPDATE_SKIPPED``; release 2.1 also carries three repairs that
       no register shows (a disabled schedule word fires no point, every
       completed window is searched in completion order, a slot keeps a
       carrier closed until its late-fetched word arrives)
   * - 0x42530003
     - 2.2
     - each loop update takes one slot's records and sets the next slot's
       correction, and every slot has an update point, but the loop sums two
       slot numbers only, one even and one odd, and keeps a slot's sum open
       after its update point
   * - 0x42530004
     - 2.3
     - the frame-timing loop as described here
