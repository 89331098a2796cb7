Integration notes
=================

``bsync_top`` is a hard block of 2,940 x 2,360 um in IHP SG13G2. It holds four
copies of the partition ``bsync_group`` and 26 SRAMs, runs on ``clk`` at
150 MHz and ``aclk`` at 75 MHz, and is signed off at the slow (1.08 V,
125 C), typical and fast corners. These notes are for the chip team that
places and connects it. The design, its ports and its registers are in the
plan (doc/plan.rst) and the interface note (doc/interface.rst).

Release 1.3 is release 1.2.2 with the metal change ECO 1 on the top (see
Metal change ECO 1 below); the package of release 1.3 holds the changed top.
Figures taken from a build carry the number of the run record they come
from. Record 17 is the release 1.3 run from a clean checkout, which builds
release 1.2.2 again, makes the change and signs off both tops; its figures
for the base layers equal record 16's, the release 1.2.2 run, with the
tape-in package built and read back. The partition places, pins, supply
straps, spare cells, antennas, clock arrivals, scan chains and the limits
below come from it; the outline and the tracks are as in record 12, since
no release since has changed them. A figure marked (est.) rests on
an abstract, in practice on the partition's Liberty or LEF view at the top. Every SRAM has slow, typical and fast views in the kit,
so no figure rests on a typical-only SRAM view. Note that the kit's fast SRAM
view is characterized at -55 C and the cells' at -40 C.

Placing the block
-----------------

The block is placed in R0, with the data flow it was planned for: sample and
uplink inputs on the west edge, uplink output and RF control on the east
edge, the feedthrough from the receive channelizer on the north edge and to
the transmit combiner on the south edge, and the AXI4-Lite bus, clocks,
resets and test on the south edge. The LEF abstract is ``CLASS BLOCK`` with
its origin at the lower left corner, and obstructs every layer from Metal1 to
TopMetal2 over the outline, so no chip wire may cross it.

Inside, the four copies of the partition (1,440 x 965 um each) stand in two
rows and two columns. The rows are 386 um apart, and the central strip
between them holds the top's own logic and its two SRAMs, which stand on
its south edge. The columns are
40 um apart, and the margins are 10 um at the west and east edges and 22 um
at the north and south edges (370 and 30 um up to release 1.2.1). Each copy is turned so that its pins face the
strip:

.. list-table::
   :header-rows: 1

   * - copy
     - place
     - orientation
     - lower left corner (um)
   * - ``u_group0``
     - north-west
     - R0
     - 10.08, 1,373.00
   * - ``u_group1``
     - north-east
     - MY
     - 1,489.92, 1,373.00
   * - ``u_group2``
     - south-west
     - MX
     - 10.08, 22.00
   * - ``u_group3``
     - south-east
     - R180
     - 1,489.92, 22.00

(record 16, ``bsync_top.def``)

The block's tracks start at its origin. It must be placed so that they fall
on the chip's own tracks:

.. list-table::
   :header-rows: 1

   * - layers
     - direction of the pins on them
     - pitch (um)
     - offset from the origin (um)
   * - Metal2, Metal4
     - vertical, south edge
     - 0.48
     - 0
   * - Metal3, Metal5
     - horizontal, west and east edges
     - 0.42
     - 0
   * - TopMetal1
     - vertical, north and south edges
     - 3.28
     - 1.64
   * - TopMetal2
     - supply straps only
     - 4.0
     - 2.0

The pin edges of record 16 are below. The full order, with layer and
position of every pin, is in ``pins/bsync_top_pins.txt`` of the package.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span along the edge (um)
   * - west
     - ``dl3_*``, below ``dl2_*``, both below ``ul_in_*``
     - Metal3
     - 1,072.7 to 1,099.6 and 1,144.1 to 1,171.0
   * - west
     - ``ul_in_data[127:0]``, ``ul_in_valid``
     - Metal3
     - 1,198.7 to 1,306.2
   * - west
     - ``dl0_*`` (Metal5) beside ``dl1_*`` (Metal3), above ``ul_in_*``
     - Metal3, Metal5
     - 1,314.6 to 1,350.7
   * - east
     - ``rf_gate[32:0]`` (Metal5) beside ``ul_out_*``
     - Metal5
     - 1,239.0 to 1,265.9
   * - east
     - ``ul_out_data[127:0]``, ``ul_out_valid``
     - Metal3
     - 1,212.1 to 1,319.6
   * - north
     - ``ft_in[159:0]``, bit 0 westmost, one bit in each 7.2 um column of
       free tracks
     - TopMetal1
     - 57.4 to 779.0 (bits 0 to 79), 2,212.4 to 2,881.5 (bits 80 to 159)
   * - south
     - ``ft_out[159:0]``, each bit at the x of the same ``ft_in`` bit
     - TopMetal1
     - as ``ft_in``
   * - south
     - ``s_axi_*``, in name order outward from the clock channel, one in each
       7.2 um column of free tracks and one column left free after every
       three, from 14.4 um beside the channel
     - TopMetal1
     - 798.7 to 1,431.7 and 1,507.2 to 2,205.8
   * - south
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2, Metal4
     - 1,454.4 to 1,485.1

Each bus on the west and east edges runs upward from bit 0, with its
``valid`` pin above the data. The three west bands have stretches of their
own (the floorplan gives the upper downlink streams the top 60 um of the
strip's west end and the uplink input the 120 um below); in the upper band
the two downlink groups share the stretch on different layers, in the lower
band both are on Metal3, one above the other. On the east edge the RF gate
controls lie beside the uplink output on Metal5.

Supply
------

The supply pins are horizontal TopMetal2 straps that cross the whole block,
partitions included, in VDD and VSS pairs. Inside, the top drops vias from
them onto its own TopMetal1 straps and onto the partitions' TopMetal1 supply
pins, and each partition feeds its cells and SRAMs from there.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - pitch (um)
     - centres, first and last (um)
     - x span (um)
   * - VDD
     - 25
     - 7.5
     - 97.42
     - y = 4.78 to 2,342.86
     - 1.44 to 2,938.56
   * - VSS
     - 25
     - 7.5
     - 97.42
     - y = 17.28 to 2,355.36
     - 1.44 to 2,938.56

(record 16, ``bsync_top.def``; 10.0 um wide at a pitch of 97.08 um up to
release 1.2.1)

TopMetal2 is the kit's top metal, and the block obstructs it between the
straps, so the chip's grid lands on the strap ends at the west and east edges.
The chip's TopMetal2 straps should continue each pair in line, at the same y
and width, or a ring beside the block should pick up every strap end. Every
pair should be fed from both sides, since the sign-off drop below assumes an
ideal supply at every pin shape.

The specification allows 3% static IR drop per rail. The plan shares it
between the levels as 2.0% for the partition and 1.0% for the top, which uses
the whole 3% inside the block and leaves nothing to the chip's grid. The
measured drops are far lower:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - worst static drop
     - source
   * - partition
     - 2.0%
     - 0.14% (1.7 mV)
     - partition sign-off, record 16
   * - top, with the partitions
     - 1.0%
     - 0.43% (5.2 mV) (est.)
     - top sign-off, record 16; partitions by their Liberty power

The top's drop was 0.25% up to release 1.2.1; release 1.2.2 leaves every
second via stack between its TopMetal1 straps and the rails out in the
strip, and its TopMetal2 straps are 7.5 um wide instead of 10. The drops of
the two levels add to 0.57%, so on these figures 2.43% of the
3% is left to the chip's grid between its supply and the strap ends. The
plan's shares still give the whole 3% to the block, so the chip's share must
be agreed with the chip team (see Open at hand-off).

Clocks
------

``clk`` and ``aclk`` come from one source. Every rising edge of ``aclk``
falls on a rising edge of ``clk``, and every path between the two clocks is
timed as one ``clk`` period. Both enter on the south edge and run up the
40 um channel between the partition columns.

The port budgets are counted from the mean clock arrival at the block's port
registers, not from the clock pins. The chip's tree must therefore treat each
clock pin as a sink with the insertion delay below, so that the chip's
registers that talk to the block are clocked at the same time as the block's
own. The Liberty views carry the same delay as clock tree arcs, which a tool
uses when the clocks are propagated.

.. list-table::
   :header-rows: 1

   * - sinks (arrival from the pin, ns)
     - slow
     - typical
     - fast
   * - ``clk``, top registers, mean (earliest to latest)
     - 2.33 (2.12 to 2.52)
     - 1.47 (1.33 to 1.60)
     - 0.99 (0.89 to 1.07)
   * - ``aclk``, AXI registers, mean (earliest to latest)
     - 2.36 (2.24 to 2.48)
     - 1.45 (1.38 to 1.53)
     - 0.95 (0.90 to 1.00)
   * - ``clk``, partition clock pins, means of the four copies
     - 0.82 to 0.84
     - 0.51 to 0.53
     - 0.34 to 0.35
   * - ``clk``, partition registers (pin plus the partition's own mean)
     - 2.37 to 2.39 (est.)
     - 1.50 to 1.51 (est.)
     - 1.00 to 1.02 (est.)

(record 16, ``clocks/bsync_top_*.txt`` and ``clocks/bsync_group_*.txt``;
earliest and latest include the 5% OCV of the early and late arrivals)

The top's tree feeds each partition's clock pin ahead of the mean arrival at
its own registers by the partition's mean register arrival at the slow
corner, 1.42 ns in record 12 and 1.55 ns in records 13, 14 and 16. The partition's
timing view stage writes that
figure to ``views/bsync_group_slow.clock``, and the top's clock tree stage
reads it from there, so the lead follows every new partition layout.
``aclk`` is held back by delay cells to the mean arrival of the ``clk``
registers it talks to. The SRAM clock pins are taken from the tree 0.56 to
0.68 ns ahead of the mean of their tree's registers at the slow corner, at
both levels; in the partition each SRAM's chain starts with a feed buffer
beside a net high in the tree, so that the long wire to the SRAM holds no
register back (record 16, clock checks). At the slow corner the ``clk``
register leaves of the whole block, partitions included, lie within 0.168
ns of each other and end 2.399 ns after the pin, against the plan's 0.30 ns
and 3.0 ns; each partition's own leaves spread 0.130 ns (0.25 ns), and each
partition copy's mean lies within 0.018 ns of the top's registers (record
16, clock checks). The clock checks of
``make signoff`` (``scripts/clock_checks.tcl``) hold both levels' trees to
the figures of the plan (doc/plan.rst, Timing plan) in both modes at the slow
and fast corners.

Phase rule. At the pins, each rising edge of ``aclk`` must meet a rising edge
of ``clk``. Their skew at the pins shifts every path between the clocks, so
it is bounded by the worst slack of those paths:

.. list-table::
   :header-rows: 1

   * - corner
     - ``aclk`` late by at most (ns)
     - ``aclk`` early by at most (ns)
   * - slow
     - 0.44
     - 0.63
   * - typical
     - 0.27
     - 0.35
   * - fast
     - 0.18
     - 0.20

A late ``aclk`` is bounded by the hold slack from ``clk`` to ``aclk`` and the
setup slack from ``aclk`` to ``clk``, an early one by the other two (record 16,
``clocks/bsync_top_*.txt``, rounded down). ``aclk`` may therefore reach its
pin at most 0.20 ns before and 0.18 ns after ``clk``, so both are best taken
from one branch of the chip's tree.

Each Liberty view is written in a session with only its own corner loaded,
from the constraints without the slow library's driving cells, so that the
fast view carries the fast clock-to-output.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active low, and synchronized
inside by two flops of their own clock for assertion and release alike. The
wire from each pin to its first stage is held to one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low time
   * - ``rst_n``
     - the ``clk`` domain and all four partitions
     - 8 ``clk`` cycles
   * - ``aresetn``
     - the AXI4-Lite slave only
     - 4 ``aclk`` cycles

Both may be asserted and released in any order. While the core or a partition
is in reset the AXI slave accepts no transfer. The behaviour of each reset
alone is given in the interface note (Clocks and resets).

Test
----

Every flop is a scan flop. In shift mode ``scan_en`` and ``test_mode`` are
both 1 and ``clk`` and ``aclk`` run at 25 MHz in phase. With ``test_mode`` at
1 the reset synchronizers pass the raw reset pins through, so the tester must
hold ``rst_n`` and ``aresetn`` released while it shifts. In functional use
both ``scan_en`` and ``test_mode`` are tied to 0, and the clock gates' test
enable is ``test_mode``.

The block has 8 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain ``i``
runs through segment ``i`` of partitions 0 to 3, each followed by a lockup
latch, and then through the top's own segment ``i``:

* The latches after the partitions are in the RTL
  (``rtl/common/bsync_lockup_latch.sv``, instances
  ``u_group<n>_scan.g_bit[i].u_lockup``). Each is an ``sg13g2_dllrq_1``,
  open while ``clk`` is low, so a partition's last flop hands its bit on
  half a cycle after the rising edge.
* The layout stitches the top's own segment from the last of these latches
  to ``scan_out[i]``, and adds a lockup latch wherever the segment passes
  from one branch of the top's clock tree to another.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - made of
     - lockup latches each
   * - 0
     - 3,633
     - 677 in each partition, 925 in the top
     - 4
   * - 1, 2, 5, 6, 7
     - 3,638
     - 678 in each partition, 926 in the top
     - 4
   * - 3, 4
     - 3,638
     - 678 in each partition, 926 in the top
     - 6

(record 16, chains traced through both final netlists and shifted through
all 8 in simulation; the same as in records 12 and 14)

The tester has a quarter of the 40 ns shift cycle on each side of every
port. In functional mode the scan ports keep the budgets of the west inputs
(2.4 ns) and the east outputs (3.3 ns), and the links between the
partitions' segments are false paths.

Port budgets
------------

The top's budgets are the specification's. They are counted from the mean
clock arrival at the port registers, with 200 ps of setup and 50 ps of hold
uncertainty, 5% OCV, a ``sg13g2_buf_4`` driving every input and 20 fF on
every output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (ns)
   * - ``dl*``, ``ul_in*`` (west)
     - ``clk``
     - 2.4 in
   * - ``ul_out*`` (east)
     - ``clk``
     - 3.3 out
   * - ``rf_gate*`` (east)
     - ``clk``
     - 3.6 out
   * - ``ft_in*`` (north), ``ft_out*`` (south)
     - ``clk``
     - 2.7 in, 3.3 out
   * - ``s_axi_*`` (south)
     - ``aclk``
     - 5.3 in and out

One constraint file a level (``constraints/bsync_top.sdc``,
``constraints/bsync_group.sdc``) serves the ``func`` and ``shift`` modes; the
mode is taken from ``SIGNOFF_MODE``. Without a mode the flow times the
functional clock with ``scan_en`` and ``test_mode`` free, so that repair also
sees the shift paths. The package holds each mode's constraints written out
as plain SDC, which need neither the mode variable nor the sign-off helper.

Every partition port is flop to flop with wire only through the top's
interface registers. The partition budgets are counted from the partition's
mean clock arrival:

.. list-table::
   :header-rows: 1

   * - partition ports
     - mode
     - input delay (ns)
     - output delay (ns)
   * - all but the scan ports
     - ``func``, ``shift``
     - 1.5, minimum 0
     - 1.5, minimum 0
   * - ``scan_in[*]``, ``scan_out[*]``
     - ``shift``
     - 21.5 (half the period plus 1.5), minimum 0
     - 21.5, minimum -0.15
   * - ``scan_in[*]``, ``scan_out[*]``
     - ``func``
     - false path
     - false path

A scan port takes half a cycle more because the lockup latch after each
segment opens on the falling edge. The latch closes on the next rising edge
behind a later branch of the top's tree, so a scan output must hold 0.15 ns
past the edge, and that minimum also applies in the flow's own mode so that
hold repair sees it. In ``shift`` the partition's ``rst_n`` is held
released, as the top's resets are.

The top's synthesis and layout read the partition at the slow corner through
a budgeted copy of its slow view (``flow/lib/budget_view.py``), whose pin
arcs give exactly these budgets, with 0.3 ns kept back on inputs and 0.2 ns
on outputs for the partition's first and last cells. Without it the top would
spend the partition's share, since the partition's own view carries only its
short pin paths. The top's layout reads the fast corner through a budgeted
copy too, whose outputs change at the partition's register mean, as the
minimum output delay of 0 allows; the partition's own fast view has them
change 0.3 ns later, which the top's hold repair would otherwise spend. Early paths are timed with the partition's own slow view,
and sign-off reads the real views of every corner. The flat timing
(``make flat-timing``) checks every partition pin of all four copies against
the budgets, in both modes at the slow and fast corners.
``budgets/port_budgets.txt`` of the package gives both sets of budgets and
the worst flat slack of each copy's pins in each mode and corner.

Spare cells
-----------

Both levels hold spare cells for a metal-only change on the released base
layers. Every group holds one scan flip-flop with reset
(``sg13g2_sdfrbpq_1``), one 2:1 mux, one XOR2, one NAND2 and one NOR2, with
all 14 inputs on the group's two tie-low cells and every output open. A
partition holds 67 groups (469 cells) and the top 72 (504 cells); every
register of either level stands within 100 um of a group's centre (record
16; the farthest 98.7 um in the partition, 99.9 um at the top). The cells are named ``spare_N_<cell>_K`` and the tie nets
``spare_N_low_K``; ``reports/place_spares.txt`` of each level's build lists
every group with its place. In the partition the groups stand on four lines
over the logic and along the two upper bands of SRAM registers; at the top
on three lines through the strip, along the north and south margins beside
the port registers, and wherever a register was out of reach.

A metal-only change uses them as follows:

* Take the cells from the nearest group, and more from the next one, a grid
  step (about 170 um) away. Disconnect each used input from its tie net; the
  unused inputs stay tied.
* A new register takes ``CLK`` from the nearest leaf net of its clock tree
  (a ``clkbuf_leaf`` output that drives fewer than 8 pins), ``RESET_B``
  from the local branch of the reset tree, and ``SCD`` and ``SCE`` from its
  neighbours on a scan chain and the scan enable tree, so that it joins the
  chain; otherwise ``SCE`` stays tied low and the flop is off the chains.
* The change is routed incrementally on the routed database, and any
  antenna it causes is mended with a jumper to a higher metal next to the
  gate, since no diode can be added. The stricter antenna run is repeated
  on the change's merged top GDS.
* The change's sign-off configuration freezes the base layers, so that
  sign-off proves that no cell moved, and it runs the clock checks and the
  scan shift again.

A fix that needs a new signal across the partition edge is not a metal-only
change: the partition has no spare pins.

Antennas
--------

The partition's abstract carries no antenna areas, so neither sign-off nor
the router judges a net across its edge as one net. Every first gate behind
a partition input, every top gate that a partition output drives, and every
first gate behind an input pin of the block has an antenna diode
(``sg13g2_antennanp``) beside it. ``make tapein`` runs a stricter form of the
kit's antenna deck on the merged top GDS, in which a diode protects a gate
only from the layer where it joins the gate's net; it found no marker on
releases 1.2, 1.2.1 and 1.2.2, and the worst cumulative metal ratio is given in
records 13, 14 and 16.
The block's abstract carries no antenna areas either, so the chip must
protect its own gates that the block's outputs drive.

Tape-in package
---------------

``make tapein`` runs the whole sign-off (``make signoff``, which ends with the
flat timing), then ``make tapein-package``, which builds ``build/tapein/``
from the build and fails on every part that is missing, stale or wrong, and
then ``make tapein-readback``, which reads the package back. It stops where
the sign-off fails, so its package is always one of a passing sign-off;
``make tapein-package`` alone packages any build for review. Nothing built
is committed.

.. list-table::
   :header-rows: 1

   * - file
     - made by
     - what was run on it
   * - ``gds/bsync_top.gds``
     - the GDS merge of the top's final DEF with the kit's cells and SRAMs
       and the partition's GDS
     - sign-off DRC and LVS of the top (partitions as black boxes, judged at
       their own level); a count of its placements (4 partitions and 26
       SRAMs wanted) and a cell-by-cell comparison of the merged partition
       with ``gds/bsync_group.gds`` (``gds/contents.txt``); KLayout readback
   * - ``gds/bsync_group.gds``
     - the GDS merge of the partition's final DEF
     - sign-off DRC and LVS of the partition; a count of its SRAMs (6
       wanted); KLayout readback
   * - ``lef/bsync_top.lef``, ``lef/bsync_group.lef``
     - the router's abstract session on each level's final database
     - the top's sign-off reads the partition's; both read back in
       openroad with a wrapper around one instance, pin for pin against the
       Liberty
   * - ``lib/<design>_{slow,typ,fast}.lib``
     - a session of the router for each corner, with only that corner loaded
     - the top's sign-off times the partitions by theirs; both read back in
       openroad at each corner (est. by nature)
   * - ``netlist/<design>.v``, ``netlist/<design>.pg.v``
     - the sign-off run's export of the final layout, without and with
       supply pins
     - the sign-off run's equivalence, gate-level and LVS checks; the flat
       timing; read back in sta with the parasitics and constraints
   * - ``spef/<design>_{slow,typ,fast}.spef``
     - the sign-off run's extraction at each corner
     - the sign-off run's timing and electrical checks; the flat timing at
       the slow and fast corners; read back in sta
   * - ``sdc/<design>_{func,shift}.sdc``
     - ``scripts/tapein_views.tcl``: the level's constraints read with
       ``SIGNOFF_MODE`` set on the packaged netlist and slow parasitics, then
       written with ``write_sdc``
     - read back in sta on the same netlist: the slack of the session that
       wrote it at the slow corner, and within 7 ps of a session with the
       source constraints at the others, since the budgets' reference
       register is the one picked at the slow corner (record 12)
   * - ``clocks/<design>_{slow,typ,fast}.txt``
     - ``scripts/tapein_views.tcl`` in the functional mode at each corner:
       clock arrivals and the worst slack between ``clk`` and ``aclk``
     - none; the top's figures rest on the partitions' Liberty (est.)
   * - ``pins/<design>_pins.{txt,csv}``
     - ``scripts/pin_order.tcl`` from the final DEF: port, edge, layer,
       position, order and group, and the supply straps
     - the pin order check against the floorplan scripts, which fails on
       any pin that strays
   * - ``budgets/port_budgets.txt``
     - ``scripts/tapein_budgets.py`` from the specification's limits, the
       top's sign-off configuration, the written constraints and the flat
       timing
     - none
   * - ``flat_timing/``
     - ``make flat-timing`` (its reports, copied as written into
       ``flat_timing/reports/``);
       ``scripts/tapein_flat_timing.py`` sorts their paths into
       ``worst_paths.txt`` (inside a partition, inside the top, across the
       boundary), ``boundary_slack.csv`` and ``summary.txt``
     - a check that every report is newer than the sign-off netlists and
       parasitics, and that every class of path has a setup and a hold path
       in each mode and corner for all four copies
   * - ``signoff/runs.txt``, ``signoff/<design>_report.json``
     - ``scripts/tapein_sources.py`` and the two sign-off runs' reports
     - every file that a sign-off run judged must still have the digest
       that the run recorded
   * - ``MANIFEST.txt``
     - ``scripts/tapein_manifest.py``: every file with its size and sha256
     - ``make tapein-readback`` checks the package against it first

Which limits stand
------------------

.. list-table::
   :header-rows: 1

   * - limit
     - specification
     - figure
     - source
   * - setup at the slow corner, 150 MHz
     - slack >= 0 with 200 ps uncertainty
     - partition +0.613 ns; top +0.404 ns (partitions by their Liberty),
       from an estimate queue to the record arbiter; the worst port path
       is the uplink output ``ul_out_data[41]`` at +0.598 ns
     - sign-off timing, record 16
   * - hold at the fast corner
     - slack >= 0 with 50 ps uncertainty
     - partition +0.129 ns; top +0.107 ns (partitions by their Liberty)
     - sign-off timing, record 16
   * - flat timing across both levels
     - meets every target at both corners and confirms the partition
       budgets for all four copies
     - worst internal setup +0.404 ns (slow), hold +0.107 ns (fast); every
       partition pin of all four copies meets its budget in both modes,
       inputs by at least +0.639 ns setup and +0.109 ns hold, outputs by
       +0.638 ns and +0.116 ns
     - flat timing on the sign-off netlists, record 16
   * - port budgets of the top
     - the table above
     - met in the top's sign-off timing (est. where a path enters a
       partition) and in the flat timing
     - sign-off timing, record 16
   * - clock trees (timing plan)
     - ``clk`` leaves within 0.30 ns and at most 3.0 ns at the top, 0.25 ns
       and 1.8 ns in the partition; SRAM leads 0.5 to 0.8 ns
     - partition 0.130 ns and 1.605 ns; top 0.168 ns over all its
       registers and 2.399 ns, at the slow corner; SRAM leads 0.557 to
       0.656 ns
     - clock checks, record 16
   * - static IR drop
     - 3% per rail
     - 0.14% partition, 0.43% top (est.)
     - sign-off runs, record 16
   * - DRC and LVS
     - no violation, no waiver
     - both levels pass
     - sign-off runs, record 16
   * - outline
     - at most 7 mm2, aspect at most 1.3
     - 2,940 x 2,360 um, 6.938 mm2, 1.246
     - record 16
   * - feedthrough and uplink latency
     - exactly 3 cycles, at most 4
     - 3 and 4
     - testbench in the top's sign-off, record 16

Metal change ECO 1 (release 1.3)
--------------------------------

Release 1.3 is release 1.2.2 with one metal-only change on the top: the
skipped-update flag ``STATUS.UPDATE_SKIPPED`` and ``ID`` 0x42530002 (see the
interface note). The partitions, their views and every base layer are
release 1.2.2's. Against release 1.2.2 the masks change as follows:

.. list-table::
   :header-rows: 1

   * - masks
     - release 1.3
   * - all base layers (wells, diffusion, poly, implants, contacts)
     - reused
   * - Metal1
     - reused
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4
     - new
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - reused

The table comes from a comparison of every GDS layer of the packaged top
with release 1.2.2's, merged shape for shape (``signoff/masks.txt`` in the
package); the package fails if another layer differs.

The change takes 13 of the top's 504 spare cells, from five of its 72
groups; the partitions' spares are untouched.

.. list-table::
   :header-rows: 1

   * - group
     - taken
     - left
   * - ``spare_0``
     - NAND2, NOR2, MUX2, XOR2
     - scan flip-flop
   * - ``spare_1``
     - NAND2, NOR2, XOR2
     - scan flip-flop, MUX2
   * - ``spare_12``
     - NAND2, NOR2, MUX2
     - scan flip-flop, XOR2
   * - ``spare_13``
     - scan flip-flop, XOR2
     - MUX2, NAND2, NOR2
   * - ``spare_15``
     - NAND2
     - scan flip-flop, MUX2, XOR2, NOR2
   * - the other 67 groups
     - none
     - all

Every group keeps its two tie-low cells, and every untaken input stays on
them. The flag's register (``spare_13_sdfrbpq_1_0``) is on scan chain 2,
after ``u_slot_timer.view_slot_q[1]``: chain 2 has 927 top flip-flops and
the other chains 925 or 926, so test patterns must be generated again for
release 1.3. The tape-in package of release 1.3 holds the changed top's GDS,
abstract, timing views, netlist, parasitics and constraints with release
1.2.2's partition views.

Speed grade at 175 MHz (release 2.0)
------------------------------------

Release 2.0 is a second implementation of release 1.3's function, with
``clk`` at 175 MHz and ``aclk`` at 87.5 MHz (synchronous, rising edges
aligned, as before). It has base layers of its own and a tape-in package of
its own, built from the levels ``bsync_group_175`` and ``bsync_top_175``
(plan, Speed grade at 175 MHz). A chip takes one grade: both packages name
their cells ``bsync_top`` and ``bsync_group``.

What differs from release 1.3 at the chip:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 2.0
   * - ``clk`` / ``aclk``
     - 150 / 75 MHz
     - 175 / 87.5 MHz
   * - outline
     - 2,940 x 2,360 um
     - 2,940 x 2,380 um (6.997 mm2)
   * - central strip, edge margins
     - 386 um, 22 um
     - 400 um, 25 um
   * - port budgets
     - as in Port budgets
     - the same in ns; the cycle is 5.714 ns
   * - uplink gate latency
     - 4 cycles, 26.7 ns
     - 4 cycles, 22.9 ns
   * - power, workload
     - 189.8 mW
     - 217.5 mW
   * - static IR drop, top share
     - 0.43% (est.)
     - 0.44% (est.)

Pins keep their edges and their order, and move with the outline: the
partitions of the south row stand 3 um higher, those of the north row 17
um, and the north-edge pins 20 um.
The package's pin table gives every position. The ports, registers and
cycle behaviour are release 1.3's, ``ID`` 0x42530002 included.

Open at hand-off
----------------

* Release 1.3: the changed top's worst setup path (+0.366 ns at the slow
  corner, +0.404 ns in release 1.2.2) runs through the new XOR in front of
  response bit 0. Group 13 has no free flip-flop left, so the registers
  around it are up to 145 um from a group with one; a later flag there
  takes the flip-flop of group 12 or 14. The new register's clock leaf,
  reset net and scan enable net each drive 8 pins, the Liberty fanout
  limit. Scan chain 2 is one flip-flop longer, so test patterns must be
  made again.
* ``signoff/pending`` is empty: every own check passes. The top's global
  route ends within its adjusted capacity with its tightest area at 100%
  on placement seed 2 only; seeds 1 and 3 of the same scripts end 18 and 7
  tracks over (record 16). A base-layer change to the top's placement must
  expect to look for a seed again; the route stage stops on any track over.
* The strip's rows are about 81% full at the end of the layout. A
  base-layer change that adds cells to the strip can make legalization move
  registers far from their place: in a study of the global route (record
  15) registers moved 585 to 990 um and failed the clock slew limit. ``make
  flow-results`` fails on a move over 150 um after global placement
  (release 1.2.2: 53.9 um).
* The top's farthest register stands 99.9 um from a spare group, at the
  plan's reach of about 100 um.
* Release 2.0: the partition's global route ends one track over its
  adjusted capacity on one gcell edge (listed in ``signoff/pending``), and
  the stricter antenna deck's worst ratio is not held to 5% below the
  limit (plan, Speed grade at 175 MHz). The top's route ends within
  capacity on placement seeds 1, 2 and 3, but a partition change as small
  as a few antenna diodes moved seed 2 two tracks over, so any change to
  either level must be routed on all three seeds again.
* The IR-drop shares of the plan use the whole 3% inside the block. The share
  left to the chip's grid must be agreed with the chip team.
* Neither abstract carries antenna areas. Every gate behind an input pin of
  the block has a diode beside it, but the chip's own gates driven by the
  block's outputs must be protected by the chip (see Antennas).
