Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below comes
with the case that showed it, and the plan was fixed before the RTL was
written. A second round of cases (rows 16 to 21) was read from the plan and
the requirements later, and each was entered here with its test. Rows 22 and 23 come from
the first synthesis and placement, which changed the outline, and were
reviewed the same way. Rows 24 to 31 come from a review of the re-balanced
floorplan (partitions 25 um taller, strip 50 um shorter) by a reviewer given
only the requirements and the plan. Rows 32 to 36 are the gaps that release
1.2 closes, each with the case that showed it, and rows 37 to 53 come from a
review of its spare cells and antenna diodes by a reviewer given only the
requirements and the plan. Rows 54 to 56 come from release 1.2.1: the two
layout items that release 1.2 left open, and a weakness that its run showed.
Row 57 comes from a study of the top's global route on that release.
Rows 59 to 78 belong to release 1.3, the metal-only change ECO 1: rows 59 to
66 are the change's own items, and rows 67 to 78 come from a review of the
plan's section on the change by a reviewer given only the requirements and
that section. Rows 79 to 89 belong to release 2.0, the 175 MHz speed
grade, and come from a review of the plan's section on the grade by a
reviewer given only the requirements and that section, who worked each
SRAM read at the slow corner, the uplink gate's four cycles at 5.714 ns,
the area within 7 mm2, the AXI half-rate paths and scan shift. Rows 90 to 95
belong to the repairs laid out for both grades at once: three faults that
broke the interface note with legal input, each with the run that fails
before its mend, and what their layout and the requirements' eased targets
showed. Row 96 belongs to release 2.2, the mended frame-timing loop.

The runs named here are the top testbench's runs (``+test=NAME``), the lane
builds of ``make bench-lanes`` (the workload at ``LANES`` 4, 8 and 9), and the
layout runs recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 1
     - With one slot of buffer and searches started at the next strobe, a
       window at word 45 is overwritten about 1,770 cycles into the next slot,
       so at 4 lanes carriers 5 to 7 correlate a mix of two slots while the
       4,500-cycle bound still passes.
     - high
     - Each carrier is searched as soon as its window is written, with a
       deadline per carrier, and a late flag in the record that the
       testbench checks in every record it reads.
     - ``workload`` and ``search`` (windows at 32 and 45), ``make bench-lanes``
       at 4, 8 and 9; ``late`` must stay 0 and synced carriers 32.
   * - 2
     - Lane ``j`` starting ``j/2`` cycles late with one read a cycle makes a
       pass 29 cycles long, 232 a burst at 8 lanes against 208.
     - high
     - Passes overlap: each pass reads only its 26 words, and a prefix
       register set and an ``(m+1)``-word window feed the late lanes.
     - ``search`` (spacing of back-to-back records against
       ``m + 26 ceil(64/L)``), FIGURE ``search_cycles`` in ``workload``.
   * - 3
     - Delays measured from the stream's own strobe never show the timer's
       phase, so a timer started 1,000 cycles off is never corrected.
     - high
     - Each strobe is time-stamped with the slot timer's count; the error is
       time stamp plus delay minus the expected burst time.
     - ``loop`` (timer 1,000 cycles off, constant delay offset) and
       ``workload``.
   * - 4
     - Without a phase reference between ``clk`` and ``aclk``, a one-cycle
       response can fall between ``aclk`` edges and a request lasting two
       ``clk`` cycles runs twice.
     - high
     - The ``clk`` side samples an ``aclk`` toggle flop; requests act once,
       responses are held until an ``aclk`` edge takes them.
     - ``bridge`` in both ``aclk`` phases, with tap-store conflicts.
   * - 5
     - An AXI reset alone changed ``aclk`` registers under live ``clk`` logic,
       and a core reset alone did the same the other way.
     - high
     - Both resets pass two-flop synchronizers of their own domain; all
       registers are in the ``clk`` domain; an AXI reset clears the slave
       only; terminal counts compare with ``>=``.
     - ``resets`` and ``reset_min``.
   * - 6
     - Partitions leave reset two cycles after the top, so a group read
       accepted at the first ``aclk`` edge is dropped and the bus hangs.
     - medium
     - Each group has a ``ready`` pin, and ``AWREADY`` and ``ARREADY`` stay
       low until every group is ready.
     - ``reset_min`` (group read on every ``aclk`` edge after release, both
       phases).
   * - 7
     - Reset synchronizers are scan flops, so shifting a 0 through them
       resets the domain and clears its chains.
     - high
     - With ``test_mode`` at 1 the synchronizers pass the raw reset through.
     - Scan shift simulation through all 8 chains with a 0011 pattern.
   * - 8
     - Four groups deliver records in the same cycle into a single-port store
       with no ready, and three of four records are lost.
     - medium
     - A queue per group at the top; record writes before AXI reads.
     - ``schedule`` (four strobes together, continuous estimate reads) and
       ``workload``.
   * - 9
     - Peaks at lags 0, 1, 62 and 63 need taps that are never computed.
     - medium
     - The peak is chosen among lags 2 to 61 and an edge peak is flagged.
     - ``search`` (midamble at lags 0, 1, 62 and 63).
   * - 10
     - A macro stack with 140 um bands takes 841 um of the partition's height
       and leaves the logic at 90% density.
     - high
     - Bands of 50 um; the partition outline is set from the synthesized
       partition (row 23).
     - Partition floorplan and placement runs (runs/), floorplan check.
   * - 11
     - The south channel carried the AXI bus, clocks, resets and test
       signals on about 109 usable tracks.
     - medium
     - AXI registered in the south margin and carried on TopMetal1 over the
       south row; track budget per channel.
     - Top global route on the partition abstracts (runs/).
   * - 12
     - ``LANES`` calibrated on synthesis counts, while the requirement counts
       placed cells.
     - medium
     - Count at synthesis and after a trial placement with repair.
     - Trial placement record in runs/ with placed cells.
   * - 13
     - The ``aclk`` tree is much shorter than the ``clk`` tree at the top's
       registers, so each crossing needs about 1 ns of hold delay.
     - medium
     - The ``aclk`` tree's insertion delay is targeted at the ``clk``
       registers it meets.
     - Clock latencies at both corners after the tree (runs/).
   * - 14
     - A missing strobe lets a write pointer run into the next carrier.
     - medium
     - The pointer stops at word 159 and counts an overrun.
     - ``overrun`` (dropped strobe on carrier 7).
   * - 15
     - A 64-bit schedule word written as two halves can be read torn.
     - medium
     - The low half is held and the high half commits the word in one write.
     - ``schedule`` (word rewritten while the timer reads it).
   * - 16
     - A pass needs 29 words but reads 26, so later lanes miss up to three
       symbols and taps and frequency are biased while the peak stays right.
     - high
     - The specification reads the next pass's first ``m`` words into a
       prefix set during the current pass, with one prefill per burst.
     - ``search`` and ``workload`` (every tap and frequency against the
       model), ``make bench-lanes``.
   * - 17
     - A reset of one domain alone leaves an accepted transfer unanswered or
       returns stale read data.
     - high
     - A core reset answers accepted transfers with SLVERR; during an AXI
       reset the ``clk`` side drops pending and arriving responses.
     - ``resets``.
   * - 18
     - The groups had no source for the slot number, so a group that missed
       one strobe filed its taps and records one slot off.
     - high
     - The top writes the slot timer's nearest slot number into the strobe
       sample.
     - ``overrun`` (first strobe in slot 3, one strobe missed; slot numbers
       of the records follow the timer).
   * - 19
     - A correction applied by jumping the count can skip or repeat a
       switching point.
     - high
     - Corrections only change the slot length; points not reached fire in
       the slot's last cycle, on before off.
     - ``schedule`` (slot shortened and lengthened past a point).
   * - 20
     - At 4 lanes the last records of a slot leave after the next strobe and
       met its time stamp.
     - medium
     - Time stamps are kept per stream and slot number, selected by the
       record's slot.
     - ``make bench-lanes`` at 4 lanes, ``loop``.
   * - 21
     - Tap read-back in two 32-bit reads can mix two frames' taps.
     - medium
     - A read of the low half captures the high half in a holding register.
     - ``bridge`` (low and high halves read while a search writes the word).
   * - 22
     - Rows 1 and 2 of two banks each leave 84 um of the 1,276 um width free,
       about 350 vertical tracks, while the rows above the logic send about
       450 SRAM nets south; the first trial placement showed 3,072 nets
       crossing the band of bank 4 and the tap store and 41% of the partition
       over routing capacity.
     - high
     - The partition is 1,440 um wide; the full row (bank 4 and the tap store
       side by side) is the northernmost, and rows 2 and 3 leave 247 um.
     - Partition global route overflow and detailed route (runs/).
   * - 23
     - At ``LANES`` 8 the partition synthesizes to 0.949 mm2 with SRAMs and
       places to 33,660 cells, so a 62% outline needs 1.53 mm2 a partition,
       and with the top's 22,600 cells the die exceeds 7 mm2.
     - high
     - ``LANES`` is 4, the value whose placed count is nearest 27,000; the
       die is 2,940 x 2,360 um with 1,440 x 940 um partitions and a 420 um
       strip, since re-balanced to 965 um and 370 um (rows 24 to 31).
     - Synthesis and trial placement counts (runs/), floorplan check, and the
       workload at ``LANES`` 4 (search_cycles, late flags).
   * - 24
     - The strip is the top's only horizontal routing space between the
       partition rows, and 50 um less of it leaves 12 to 17% fewer tracks
       beside the strip SRAMs for the west and east buses and the SRAMs' own
       pins.
     - high
     - Accepted if the top routes with no violation. Global route keeps 218
       tracks of overflow at the route stage (64 with the 420 um strip), and
       detailed routing closes with none.
     - Top route and ECO stages, sign-off routing and drc (record 08).
   * - 25
     - The outline may be a locked limit, which the project cannot change.
     - note
     - The locked limits hold the die area (6,940,000 um2 at most), which is
       unchanged; the partition outline is the plan's and the floorplan
       check's.
     - ``lock`` check, floorplan check.
   * - 26
     - The strip's centre (partition interface registers, loop, slot timer,
       multipliers) and its ends (261 west inputs and 162 east outputs with
       their port registers) grow more crowded, so repair buffering and
       detours could undo the shorter crossing.
     - medium
     - Checked at placement: the placed top's cell count and the port
       budgets and port-register skew at sign-off.
     - Top placement and sign-off slack and clocks (record 08).
   * - 27
     - The SRAM stack moves against a grid drawn from the core origin, so the
       SRAMs' Metal4 supply pins and the strip SRAMs must still be crossed by
       straps of every net, and the strap pattern must end cleanly.
     - medium
     - The grids are drawn from each SRAM's own box and from the core's edges.
     - Sign-off grid and ir at both levels (record 08).
   * - 28
     - The strip SRAMs' capture registers and input hold buffers share a
       narrower band with the buses that pass it, and the read path has under
       1 ns of margin.
     - medium
     - Found at the first route: the placer put some gate-schedule capture
       registers on the far side of their SRAM and three outputs were over
       their 64 fF limit. The capture registers are now packed beside each
       SRAM's pins before placement.
     - Sign-off electrical and slack at the top (record 08).
   * - 29
     - The partition abstract changes (height, clock pin position), so port
       budgets and port-register skew must be confirmed again for all four
       orientations.
     - medium
     - Flat timing of all four copies in both modes at both corners.
     - ``make flat-timing`` and sign-off clocks (record 08).
   * - 30
     - At 61.99% the partition has no utilization margin: any growth of the
       netlist puts it over 62% again.
     - note
     - The floorplan check holds it to 62% +/- 1 point on the synthesized
       netlist.
     - Floorplan check.
   * - 31
     - The channel is 50 um longer in all, and its track budget is
       unchanged.
     - note
     - None needed; the channel's width and budget are as before.
     - Top route (record 08).
   * - 32
     - Neither level has spare cells, so after tape-in every fix needs new
       base layers.
     - major
     - Spare groups (a scan flip-flop with reset, a 2:1 mux, an XOR2, a NAND2
       and a NOR2, tied low) on a grid at both levels (plan, Spare cells).
     - Floorplan check (spare count, reach and ties), which fails on release
       1.1's placement with no group; sign-off of both levels (record 13).
   * - 33
     - A net that crosses the partition edge is judged as one net by no
       antenna check: the abstract carries no antenna areas.
     - major
     - A diode beside each gate of such a net at both levels, and the
       stricter antenna deck on the merged top GDS in ``make tapein``. On
       release 1.1 it found no marker; the worst ratio was 199.4, on a net
       inside a partition.
     - ``make tapein-antenna`` (fails on a gate with a 400 um wire and on a
       clip of the top whose nets are cut from their drivers; record 13).
   * - 34
     - The top's global route ends 355 tracks over capacity, at 125% in its
       tightest area, and both levels route with ``-allow_congestion``.
     - major
     - Feedthrough and AXI pins on one track of each gcell column, AXI pins
       clear of the channel, strip SRAMs on the strip's south edge, partition
       layer adjustments; a route over its limit stops its stage. The
       partition closed (0 tracks, 99%); now its flow allows one track over,
       and at 6.666 ns it ends one over under bank 0 (``signoff/pending``,
       record 22). The top closed in release 1.2.2
       (0 tracks, 100%): edge margins of 22 um for a 386 um strip, every
       second strap via stack in the strip left out, Metal3 and Metal5
       adjustments of 0.35 and 0.3, one free gcell column in four in the
       AXI band, interface registers beside their pins, strip SRAMs two
       rows above the partitions, placement seed 2 (seeds 1 and 3: 18 and 7
       tracks).
     - Flow results (route overflow and area at both levels, record 16),
       which fail on release 1.1's and release 1.2.1's route logs (4 tracks,
       110%); the top's route stage stops above 0 tracks or 100%.
   * - 35
     - The merged GDS files keep 110 (top) and 74 (partition) unplaced top
       cells from the SRAM views.
     - medium
     - The merge fills only the cells the DEF places and prunes the rest.
     - GDS contents check of the package, which fails on release 1.1's files
       (111 and 75 top cells).
   * - 36
     - The README names tags that the repository does not hold.
     - note
     - A release list by design commit (runs/releases.rst).
     - None.
   * - 37
     - With two kinds of group alternating, a register's nearest spare
       flip-flop can be 170 um away.
     - major
     - One kind of group holds every cell, so each register has a flip-flop
       within reach.
     - Floorplan check, spare reach.
   * - 38
     - The reach is the grid's theoretical radius, not a measured one, and
       a group may land off its point.
     - major
     - The reach is measured on the placed design, register centre to group
       centre in a straight line, and a register out of reach gets a group of
       its own.
     - Floorplan check, spare reach (98.7 um partition, 98.9 um top).
   * - 39
     - The channel, the strip's edges and the side margins are not covered
       by the top's lines.
     - major
     - Registers there that the grid misses get groups of their own; the side
       margins have no rows. The channel holds tree and trunk buffers, whose
       fixes are rewiring.
     - Floorplan check, spare reach at the top.
   * - 40
     - Repair can put a new gate at the head of a crossing net, away from
       its diode.
     - major
     - The diodes are placed again after each repair of the ECO stages.
     - ``make tapein-antenna`` on the merged top GDS.
   * - 41
     - A metal-only change cannot add a diode, but can make a new crossing
       net.
     - major
     - A metal-only change mends an antenna with a jumper to a higher metal
       next to the gate, which the router's antenna repair makes; the
       stricter deck then runs on the change's merged GDS (integration notes).
     - At the change.
   * - 42
     - The cause, an abstract without antenna areas, is left, and the
       block's own input pins have the same fault at the chip.
     - major
     - Each first gate behind an input pin of the block gets a diode too. The
       abstracts still carry no antenna areas, which the integration notes
       state.
     - ``make tapein-antenna``.
   * - 43
     - The stricter check is not described well enough to be run.
     - major
     - The plan gives its change to the kit's deck, its layers and its
       limit; it runs in ``make tapein``.
     - ``make tapein-antenna`` failing cases.
   * - 44
     - The classes of crossing net and their diodes are not listed.
     - minor
     - The plan lists them: clock, resets, scan and test behind their
       buffers, unread inputs without, the lockup latches at the top; no
       partition output drives another partition.
     - Diode counts in record 13.
   * - 45
     - A spare flip-flop's clock, reset and scan link are left to the change.
     - major
     - The integration notes say which nets a metal-only change takes; the
       change's own sign-off and clock checks judge it.
     - At the change.
   * - 46
     - Cells that exist only in the layout may fail sign-off's comparisons
       and the scan checks.
     - minor
     - The spares are fixed and held from change; sign-off's structure,
       equivalence, RTL comparison, gate simulation and LVS take them, and
       the floorplan check leaves them off the chains by name.
     - Sign-off of both levels (record 13).
   * - 47
     - The mix has no XNOR, AOI, OAI, strong buffer or delay cell.
     - minor
     - An XOR2 with a NAND2 or NOR2 as inverter gives an XNOR, and groups a
       step apart give more gates. A hold fix on an SRAM input takes a chain
       of spare gates. Not changed.
     - None.
   * - 48
     - The 1 to 2% budget has no stated denominator.
     - minor
     - The share of the level's placed cells, counted by the floorplan check.
     - Floorplan check, spare count.
   * - 49
     - Utilization is given with and without spares and diodes.
     - minor
     - The 62% holds the synthesized netlist; spares, like scan, the tree
       and the diodes, are layout additions.
     - Floorplan check, utilization.
   * - 50
     - Groups in the SRAM bands and the strip centre take room from the
       crowded areas.
     - minor
     - The lowest band, the partition's most crowded, holds no group; the
       upper bands hold groups only near their registers.
     - Route figures of both levels.
   * - 51
     - A metal-only change has no reserve of tracks in the channel and no
       spare partition pins.
     - minor
     - A fix that needs a new signal across the partition edge is not a
       metal-only change (integration notes).
     - None.
   * - 52
     - Nothing checks that a change leaves the base layers alone.
     - minor
     - The change's sign-off configuration freezes the base layers
       (integration notes).
     - At the change.
   * - 53
     - The spare names do not carry the group's contents or place.
     - note
     - Tie nets are named ``spare_N_low_K``; the placement report lists each
       group with its place.
     - Floorplan check, spare ties.
   * - 54
     - The partition's ``clk`` register leaves spread 0.291 ns against the
       timing plan's 0.25 ns (release 1.2): each SRAM's clock buffer hung on
       a net high in the tree with a wire up to 1 mm long, which held back
       every register below that net by up to 0.2 ns.
     - major
     - A feed buffer beside the tap net's driver takes the long wire, on
       Metal4 and Metal5, and each SRAM's tap is chosen by trial on estimated
       wires. The leaves spread 0.130 ns at sign-off; the top's 0.198 ns
       over all its registers (0.301 ns before).
     - Clock checks (record 14), which fail on release 1.2's sign-off
       parasitics and on a delayed SRAM clock net (``make
       clock-checks-fault``).
   * - 55
     - The top's global route overflowed at the clock channel's foot and
       mouth (release 1.2): the channel's region adjustment ended inside
       those gcell rows, which the global route counted as full.
     - medium
     - No region adjustment over the channel; the AXI nets, which it once
       kept out, keep to Metal5 and TopMetal1. The channel is clear; release
       1.2.1 ended 4 single tracks over capacity in the strip, at 110%, and
       release 1.2.2 at 0 tracks and 100% (row 34).
     - Flow results (records 14 and 16).
   * - 56
     - Three uplink outputs meet their 3.3 ns output budget by 0.055 to
       0.136 ns at the slow corner (release 1.2.1; 0.512 ns on the same
       kind of path in release 1.2): their registers stand at the strip's
       west end, 2.8 mm from their pins.
     - medium
     - None in release 1.2.1, where it passes sign-off. Packing the east
       port registers beside their pins was tried on the layout and left
       the flow's timing of the partition ports 0.2 ns worse, as the top's
       clock balance moved the partitions' clock taps. In release 1.2.2,
       with the partition interface registers beside their pins instead,
       the uplink outputs pass by at least +0.598 ns (``ul_out_data[41]``)
       and the top's worst setup path, +0.404 ns, runs from an estimate
       queue to the record arbiter.
     - Sign-off timing and flat timing (records 14 and 16).
   * - 57
     - With the strip's rows about 80% full, legalization after repair, the
       clock tree or the edge diodes can move a register hundreds of
       micrometres (585 to 990 um in the layouts of a global-route study),
       and no layout stage checked the move. A feedthrough bit whose gcell
       column is full is also taken sideways by the global route.
     - medium
     - The flow results now hold every legalization after global placement
       to a move of 150 um at both levels. Release 1.2.1 passes (135.0 um,
       an edge diode in the top's ECO); the study's layouts, which packed
       the strip tighter, were not kept. Release 1.2.1's longest feedthrough
       hop (2,739 um of wire for 1,346 um) passes sign-off timing. Release
       1.2.2, with 16 um more strip, moves at most 53.9 um (route stage).
     - Flow results (records 15 and 16), which fail on a layout of the
       study (986.6 um in the place stage); sign-off's clock slew and the
       floorplan check's spare reach failed on the others.
   * - 58
     - The top's global route is within its adjusted capacity on one
       placement seed of three (release 1.2.2: 18, 0 and 7 tracks on seeds
       1 to 3, each at 100% tightest area), so a later change to the top's
       placement can bring overflow back.
     - medium
     - The layout is made with seed 2, and the route stage stops on any
       track over the adjusted capacity or any area over 100%, so that such
       a change stops the flow instead of passing on a congested map.
     - Route stage of the top on seed 1 (record 16), which stops with 18
       tracks over.
   * - 59
     - The frame-timing loop skips an update without a trace: an update point with the loop enabled and no record counted, or with the last update still waiting or running, starts no update, and ``LOOP_COUNT`` still shows the previous one.
     - high
     - ``STATUS.UPDATE_SKIPPED`` (bit 5), write 1 to clear, a set wins over a clear, cleared by a core reset alone (interface note, Skipped updates). Made as a metal-only change on release 1.2.2 (plan, Metal change ECO 1).
     - Runs bridge, loop, resets and workload of the changed top's bench; sign-off of ``bsync_top_eco1`` (at 0fbdcb6, record 17). Now: the flag is in ``rtl/``, and the same runs of the bench cover both grades.
   * - 60
     - Software cannot tell release 1.3 from release 1.2.2.
     - medium
     - ``ID`` reads 0x42530002 (interface note, Revisions).
     - Runs bridge, resets and reset_min; the four-state reset check on the changed top's netlist.
   * - 61
     - A metal-only change made by hand can differ from the changed RTL.
     - high
     - The changed RTL is synthesized as the reference; the changed top's netlist is proved equivalent to it and to the changed RTL.
     - ``make equiv-eco1`` (at 0fbdcb6 and 352b4ce), which finds the changed netlist unequal to release 1.2.2's RTL (exit 2); sign-off ``equiv`` and ``rtl``.
   * - 62
     - An incremental route can move neighbours' wires or climb to Metal5, which would change masks that the change should reuse.
     - high
     - Every other net's wires stand as fixed special wiring in the router's session; existing nets that only gain pins keep their wires and get a branch; the route is held to Metal2 to Metal4.
     - Sign-off ``frozen`` with Via4 to TopMetal2 listed, and the mask comparison of release 1.3's ``make tapein``, which finds only Via1, Metal2, Via2, Metal3, Via3 and Metal4 changed and fails when one of them is not named (record 17). A first version that routed the loop-enable net again whole changed Metal5 and Via4 (one via gone) and failed the frozen check.
   * - 63
     - The change can break an antenna rule on an old net, since a branch adds metal to its gates.
     - medium
     - Taps on the old wires; antenna check on whole nets after the splice, which stops the stage; a violation would be bridged, never mended by a diode.
     - The first branch allocation gave one violation (cumulative Metal3 ratio 253.7 of 200 at ``_15830_/A1``), found by this check; the kept one gives none. Stricter antenna run on the merged GDS (record 17).
   * - 64
     - The new register can be left off the scan chains or break them.
     - medium
     - Stitched into chain 2 between two registers of its clock leaf; the floorplan check and scan shift take the taken spare cells as design cells.
     - Scan shift through all 8 chains on the changed top; floorplan check (scan_chains 925 to 927, scan_coverage), which fails on the changed top without the list of taken cells.
   * - 65
     - Taking a group's last gates leaves registers out of a spare group's reach.
     - medium
     - The read of the flag moved to group 1, so group 13 keeps three gates; the reach counts a group while it keeps a free gate, with the registers at their placed sites.
     - Floorplan check on the changed top: 99.9 um; 146.0 um with group 13 emptied, which failed. Free flip-flops: up to 145 um (listed weakness).
   * - 66
     - The testbench can pass with the release's tests if the patched copy includes the release's test file.
     - medium
     - The patched bench includes the copy's test file by its path under the build folder.
     - Sign-off build's dependency file of the changed top's bench; the release ID fails the patched runs.
   * - 67
     - The response XORs would flip the held value if the ID or STATUS term lasted while the response waits for ``RREADY``.
     - high (if so)
     - The terms carry the local-read request, which is one ``clk`` cycle long; the response register loads only in that cycle and holds otherwise.
     - Equivalence of the changed netlist with the changed RTL; sign-off's gate-level runs of the bench on the changed top's final netlist.
   * - 68
     - A MUX2 needs a constant 1 for ``set ? 1 : hold``, and spare inputs are tied low.
     - high (if so)
     - The MUX takes ``set`` on both its select and its 1-input; the hold MUX's 1-input stays on its tie-low cell.
     - Equivalence; loop run (set, clear, set with clear).
   * - 69
     - The flag's reset net could belong to the AXI reset tree.
     - high (if so)
     - Traced to the ``rst_n`` synchronizer through the test-mode bypass: the core tree.
     - Resets run: core reset alone clears, AXI reset alone keeps; the four-state reset check.
   * - 70
     - The clock leaf could sit behind a clock gate, so a set made while it is off is lost.
     - high (if so)
     - Leaf 95 is driven from the ``clk`` root through buffers alone.
     - Clock checks of the changed top; sign-off ``clocks``.
   * - 71
     - The clear decode ran 1 mm through groups 15, 13 and 12, the new setup paths' longest.
     - medium
     - The clear moved to group 0 beside the decode, with the early write data bit inverted in group 15.
     - Flow slack through the change +0.124 ns before, +0.331 ns after (slow); sign-off setup of the changed top +0.366 ns.
   * - 72
     - New paths can be hold-critical: the scan links to and from the new register, the decode into the response XORs, and the reset removal at the new register.
     - medium
     - None needed.
     - Sign-off hold in both modes at all corners (+0.106 ns worst, not on the change); flow hold through the change +0.281 ns at the fast corner.
   * - 73
     - The clock, reset and scan enable nets that the register joins are at the fanout limit of 8, with no margin.
     - low
     - Each had 7 loads before; the limit holds.
     - Sign-off ``electrical``.
   * - 74
     - ``[frozen]`` can hide a change to the clock tree or the scan order.
     - medium
     - The change's cells are listed by name with a reason; the chain growth is stated.
     - Sign-off ``frozen``, which fails on a listed name that matches no change and on any unlisted change.
   * - 75
     - The router's checker judges only the change's nets, so a violation elsewhere could pass the stage.
     - medium
     - Sign-off's DRC and LVS judge the whole spliced layout.
     - Sign-off ``drc`` and ``lvs`` of the changed top (record 17).
   * - 76
     - Tests that first meet the flag in the first cycle after a reset were queued behind another access.
     - medium
     - The first transfer after each reset is a ``STATUS`` access.
     - Resets run of the changed top's bench.
   * - 77
     - The workload's skipped-update count only compared 0 with 0.
     - low
     - The workload ends with an idle update point after its measured part, so the count is compared on a real skip.
     - Workload run (``FIGURE skipped_updates``).
   * - 78
     - Generated net and cell names of release 1.2.2 could come out differently on a rebuild, and the ECO script would take the wrong nets.
     - medium
     - The layout is deterministic (a rebuild gives the same DEF byte for byte); the script stops on a missing cell or one of another kind; equivalence would fail on a wrong net.
     - ``make eco1-top`` (at 0fbdcb6 and 352b4ce) from a clean build in the release run (record 17); equivalence.
   * - 79
     - At a 0.05 ns clock slew and 10 fF the 256x48 bank's clock to output is 5.31 ns, so its read needs 0.45 to 0.58 ns of lead with clock OCV and a capture leaf ahead of the mean; at the band's low end of 0.55 ns the margin is +0.09 to -0.03 ns.
     - high
     - The lead stays at 0.65 ns +-0.1 ns and is judged on extracted wires. In record 20 the partition's SRAMs lead by 0.627 to 0.666 ns and the partition keeps +0.158 ns of setup. Now: the partition's eco stage moves a tap only outside 0.65 ns +-0.15 ns, and setup of every read is judged by sign-off (leads of 0.622 to 0.756 ns in record 22).
     - Sign-off ``slack`` of ``bsync_group_175`` at the slow corner (path study class SRAM read, record 18) and flat timing of the four copies (record 19).
   * - 80
     - The flow sets the lead against the mean of all register leaves, while setup sees it against the capture register's own leaf, up to 0.15 ns earlier.
     - medium
     - No change. Capture registers stand beside the SRAM pins on one leaf group, and setup of every read is judged on the real clock arrivals.
     - Sign-off ``slack`` of both grade levels; ``make clock-checks-175`` for the lead report.
   * - 81
     - A two-cycle read of the burst buffer doubles the search to 6,656 cycles at 4 lanes, over the 4,500-cycle budget.
     - medium
     - Not used; the grade keeps one-cycle reads with an early SRAM clock (plan, Speed grade at 175 MHz).
     - Workload run of the grade's bench (``FIGURE search_cycles`` 3,563).
   * - 82
     - The partition's global route ends one Metal3 track over where the five banks' capture wires meet the broadcast registers, and the plan does not say so.
     - medium
     - Stated in the plan and listed in ``signoff/pending``; the area reads 99% and detailed routing ends with no violation. A read hub centred under the gap was tried and read 108% (record 19).
     - ``make flow-results-175`` (``flow_route_overflow_bsync_group_175``, listed at 352b4ce) and the partition's route stage. Now: the 5.714 ns partition ends within capacity and that key is closed; the 6.666 ns partition ends one track over under bank 0 (``flow_route_overflow_bsync_group``, record 22).
   * - 83
     - The uplink gate has no per-stage budget, and its end hops are at least 1.40 mm.
     - low
     - The path study gives each class's slack; the gain select into the Booth digits keeps +0.38 ns after the tree.
     - Path study of the grade's top (record 18); sign-off ``slack`` of ``bsync_top_175``.
   * - 84
     - With the strip taking the outline's last 20 um, the partitions cannot grow; 0.5% more partition cells would pass 7 mm2.
     - high
     - The partition keeps release 1.3's RTL and outline (1,440 x 965 um, 62%); its synthesis at 5.714 ns gives 24,169 cells against release 1.3's 23,771, and it starts at 62.5%. Now: with the repaired RTL it gives 24,416 cells and starts at 63.0% (record 22, row 93).
     - Floorplan checks of both grade levels (outline, utilization); sign-off ``size``.
   * - 85
     - The plan names no source for added area; ``LANES`` is at its smallest and the edge margins cannot shrink.
     - medium
     - The plan now says where the area comes from (21 um of height) and that a 30 um channel was tried and routed worse.
     - Global route of the top on three seeds (record 19).
   * - 86
     - The strip's route holds on one placement seed of three in release 1.3, and the grade adds buffers and long wires.
     - medium
     - The grade's top keeps one free site beside each gain-select AOI and NAND4 and sets its spare groups 160 um apart; the global route is within capacity on each of three seeds (record 19). Now: the free sites are kept at both grades, and with the repaired RTL the grade's top ends 0, 0 and 14 tracks over on seeds 1 to 3 (record 22).
     - ``make BUILD=... PLACE_SEED=N route-top175`` for seeds 1 to 3 (record 19).
   * - 87
     - The ``aclk`` tree is aligned to the mean of all ``clk`` leaves and can end up to 0.39 ns late, leaving short clk-to-aclk paths little hold margin; no fast-corner figure is given.
     - low
     - No change; hold of every crossing is judged at both corners.
     - Sign-off ``slack`` (hold, fast and slow) of ``bsync_top_175``; ``make clock-checks-175``.
   * - 88
     - The plan registers the AXI bus in the south margin, while the constraints place its port registers at the strip's south end behind 1 mm of TopMetal1.
     - low
     - The grade's constraints state the placement and its budget (5.93 ns on each side); timing keeps over 3.5 ns.
     - Sign-off port budgets of ``bsync_top_175``; path study class AXI (record 18).
   * - 89
     - The 0.15 ns hold budget of a chain link into the top's lockup latch rests on a clock offset that has no fast-corner figure.
     - low
     - No change; the grade rebuilds both trees and judges the links flat.
     - Flat timing of the four copies in shift and func mode at the fast corner; ``make scan-shift-175``.
   * - 90
     - A schedule word with ``enable`` 0 whose on point is still pending in the slot's last cycle fires there and opens its carrier into the next slot with the next word's enable.
     - high
     - A disabled word fires neither point.
     - ``disabled_word``: carriers 5 to 8 disabled with the on point past the end, at the last count, before the off point and both past the end; ``rf_gate`` and the uplink gain must stay 0 until count 100 of slot 1.
   * - 91
     - A carrier whose window completes again while its older window still waits has its entry refreshed, so the older search is lost and the newer one runs ahead of windows that completed before it.
     - high
     - A queue of 14 entries in completion order, the size that slots of at least eight search times need; a window that completes while 14 wait gives no record (interface note, Search and estimate record).
     - ``search_queue``: windows at 98 then 5 at the workload's rate, the one-sample-a-cycle case with windows at 54, and a queue filled past 14 at one sample a cycle; at 4, 8 and 9 lanes.
   * - 92
     - A ``TIMER_SET`` or timer start that leaves fewer than about 36 cycles of a slot leaves the next slot running the words of another slot for the carriers not yet fetched.
     - high
     - Each next-slot word carries a valid bit; a carrier whose word has not arrived at the slot start stays closed until it does, and the fetch goes on into the slot.
     - ``late_fetch``: a set to count 290 of slot 4 (carriers 0, 15 and 31 at 110, 113 and 116 of slot 5), a set leaving 3 cycles, and a second set while carriers wait.
   * - 93
     - The 16-entry queue raised the partition's starting utilization to 63.1% at 6.666 ns and 63.4% at 5.714 ns, outside the plan's 62% within a point, and the 7 mm2 outline leaves the partition no room to grow.
     - high
     - 14 entries, each with a clock gate, a strobe age and a first-of-slot bit; a full flag in place of the count: 62.7% and 63.0%.
     - Floorplan checks of both partitions (``utilization``); record 22.
   * - 94
     - The partition's eco-stage SRAM retap moved bank 4 from a lead inside the plan's range to one 0.3 ns short, and bank 4's reads missed setup at 5.714 ns.
     - high
     - The eco stage moves a tap only where the extracted lead leaves 0.5 to 0.8 ns.
     - ``make clock-checks``, ``clock-checks-175`` (SRAM leads); sign-off ``slack`` of both partitions; record 22. Open on the sign-off extraction: bank 4 at 150 MHz (0.016 ns) and the tap store at 175 MHz (0.494 ns), listed in ``signoff/pending`` (record 23).
   * - 95
     - The sustained workload synchronizes 32 carriers only with the loop first order (KI 0), and a burst's search takes 417 cycles at 4 lanes against 1,664/L = 416.
     - medium
     - The search time stays listed as a miss of the requirements (record 21). The loop is mended by row 96.
     - ``workload`` with ``+loop_gain=0x0109`` and ``0x0210`` (record 21); the record spacing check of the bench.
   * - 96
     - At 4 lanes a slot's records reach the loop until about 1,300 cycles into the next slot, so each update summed the end of one slot and the start of the next and corrected twice for one error. A negative correction larger than what was left of the slot only ended it. The workload then synchronized 32 carriers only with the timer ahead of the bursts and the training sequences at most 4 samples after ``BURST_TIME``, and none with the timer behind them (record 24).
     - high
     - Each update takes only the previous slot's records, less the two corrections that they have not seen, and sets the next slot's length; every slot has an update point (interface note, Frame-timing loop). ``ID`` 0x42530003.
     - ``workload`` from a timer 1,000 cycles behind the bursts with the training sequences 4 samples late (its default), and the matrix of both sides and shifts 0 to 8 at 4 and 9 lanes (record 24).
   * - 97
     - The loop kept one sum per slot-number parity. With early windows or a timer nearly half a slot behind the bursts, a slot's first records reached the loop before the update point of the slot before it and restarted the sum that point was to take, so no update started. With a low ``UPDATE_POINT``, records that arrived after their point stayed in the cleared sum under the same slot number and were taken eight slots later with the next frame's.
     - high
     - Four sums by slot number bits 1:0, each with its slot number, and only three open slot numbers summed: the last update point's and the two after it (interface note, Frame-timing loop). ``ID`` 0x42530004.
     - ``loop_early`` and ``loop_late`` at 4, 8 and 9 lanes (``make bench-lanes``), both failing on release 2.2's RTL; ``workload`` and its matrix of both sides (record 26).
