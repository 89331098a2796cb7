Integration notes
=================

``bsync_top`` is a hard block in IHP SG13G2. It holds four copies of the
partition ``bsync_group`` and 26 SRAMs, and its sign-off covers the slow
(1.08 V, 125 C), typical and fast corners. It comes in two grades, which
release 2.3 builds from one design commit and one RTL, each laid out from
its own synthesis:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` / ``aclk``
     - outline
   * - 150 MHz
     - 150 / 75 MHz
     - 2,940 x 2,360 um
   * - 175 MHz
     - 175 / 87.5 MHz
     - 2,940 x 2,380 um

These notes are for the chip team that places and connects it, and give the
150 MHz grade unless they say otherwise (see Speed grade at 175 MHz). The
design, its ports and its registers are in the plan and the interface note.

Figures taken from a build carry the number of the run record they come
from. Releases 2.2 and 2.3 keep release 2.1's partitions and lay both tops
out anew, with the same floorplans, so figures of placement, routing, timing
and power are marked with the release whose layout they come from, and
release 2.3's own come with its release run (record 27). Release 1.3's base layers are release 1.2.2's (record 16), and
release 2.0's figures are in record 20. A figure marked (est.) rests on an
abstract, in practice on the partition's Liberty or LEF view at the top.
Every SRAM has slow, typical and fast views in the kit, so no figure rests
on a typical-only SRAM view. Note that the kit's fast SRAM view is
characterized at -55 C and the cells' at -40 C.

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
at the north and south edges. Each copy is turned so that its pins face the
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

(release 1.3, record 16, ``bsync_top.def``; the 150 MHz floorplan of
releases 2.1 to 2.3 keep the outline, strip and margins that set these corners)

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

The pin edges of release 1.3 (record 16) are below. The full order, with
layer and position of every pin, is in ``pins/bsync_top_pins.txt`` of the
package.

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

(release 1.3, record 16, ``bsync_top.def``)

TopMetal2 is the kit's top metal, and the block obstructs it between the
straps, so the chip's grid lands on the strap ends at the west and east edges.
The chip's TopMetal2 straps should continue each pair in line, at the same y
and width, or a ring beside the block should pick up every strap end. Every
pair should be fed from both sides, since the sign-off drop below assumes an
ideal supply at every pin shape.

The specification allows 3% static IR drop per rail. The plan shares it
between the levels as 2.0% for the partition and 1.0% for the top, which uses
the whole 3% inside the block and leaves nothing to the chip's grid. The
drops measured on release 1.3's layout are far lower:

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

The drops of the two levels add to 0.57%, so on these figures 2.43% of the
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

(release 1.3, record 16, ``clocks/bsync_top_*.txt`` and
``clocks/bsync_group_*.txt``; earliest and latest include the 5% OCV of the
early and late arrivals)

The top's tree feeds each partition's clock pin ahead of the mean arrival at
its own registers by the partition's mean register arrival at the slow
corner (1.55 ns in release 1.3). The partition's timing view stage writes
that figure to ``views/bsync_group_slow.clock``, and the top's clock tree
stage reads it from there, so the lead follows every new partition layout.
``aclk`` is held back by delay cells to the mean arrival of the ``clk``
registers it talks to. The SRAM clock pins are taken from the tree ahead of
the mean of their tree's registers at the slow corner, within 0.5 to 0.8 ns
in the partition and 0.55 to 0.75 ns at the top; in the partition each
SRAM's chain starts with a feed buffer beside a net high in the tree, so
that the long wire to the SRAM holds no register back. In release 1.3, at
the slow corner, the ``clk`` register leaves of the whole block, partitions
included, lay within 0.168 ns of each other and ended 2.399 ns after the
pin, against the plan's 0.30 ns and 3.0 ns; each partition's own leaves
spread 0.130 ns (0.25 ns), and each partition copy's mean lay within
0.018 ns of the top's registers (record 16, clock checks). The clock checks
of ``make signoff`` (``scripts/clock_checks.tcl``) hold both levels' trees
to the figures of the plan (Timing plan) in both modes at the slow and fast
corners.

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
setup slack from ``aclk`` to ``clk``, an early one by the other two (release
1.3, record 16, ``clocks/bsync_top_*.txt``, rounded down). On those figures
``aclk`` may reach its pin at most 0.20 ns before and 0.18 ns after ``clk``,
so both are best taken from one branch of the chip's tree. The package's
``clocks/`` files give the bounds of the layout it holds.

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

(release 1.2.2, record 16, chains traced through both final netlists and
shifted through all 8 in simulation)

Releases 2.1 to 2.3 hold the skipped-update flag's register and the
repaired search queue in the RTL, and stitches the chains anew on each grade's
layout, so these lengths are not its own. The scan shift runs of ``make
signoff`` trace and shift every chain of each grade's final netlist.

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
all 14 inputs on the group's two tie-low cells and every output open.
Every register of either level stands within 100 um of a group's centre,
which the floorplan check measures on the placed design (in release 1.2.2
a partition held 67 groups and the top 72, record 16). The cells are named
``spare_N_<cell>_K`` and the tie nets ``spare_N_low_K``;
``reports/place_spares.txt`` of each level's build lists every group with
its place. In the partition the groups stand on four lines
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
kit's antenna deck on the merged top GDS of each grade, in which a diode
protects a gate only from the layer where it joins the gate's net, and
fails on any marker. Each release's worst cumulative metal ratio is given
in its release record.
The block's abstract carries no antenna areas either, so the chip must
protect its own gates that the block's outputs drive.

Tape-in package
---------------

``make tapein`` runs the whole sign-off of both grades (``make signoff``,
which ends with the flat timing). Then, for each grade, ``make
tapein-package`` builds ``build/tapein/`` (``build/tapein-175/`` at
175 MHz) from the build and fails on every part that is missing, stale or
wrong, and ``make tapein-readback`` reads the package back. It stops where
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

The figures are those of release 1.3 at 150 MHz (record 16), except the
outline, which releases 2.1 to 2.3 keep at 150 MHz.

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
     - the floorplan; the top's limits cap the die at 6,940,000 um2
   * - feedthrough and uplink latency
     - exactly 3 cycles, at most 4
     - 3 and 4
     - testbench in the top's sign-off, record 16

Speed grade at 175 MHz
----------------------

The 175 MHz grade runs ``clk`` at 175 MHz and ``aclk`` at 87.5 MHz
(synchronous, rising edges aligned, as at 150 MHz). It is built from the
same RTL as the 150 MHz grade, from the levels ``bsync_group_175`` and
``bsync_top_175`` (plan, Speed grade at 175 MHz), and has base layers and a
tape-in package of its own. A chip takes one grade: both packages name
their cells ``bsync_top`` and ``bsync_group``.

What differs between the grades at the chip:

.. list-table::
   :header-rows: 1

   * - item
     - 150 MHz
     - 175 MHz
   * - ``clk`` / ``aclk``
     - 150 / 75 MHz
     - 175 / 87.5 MHz
   * - outline
     - 2,940 x 2,360 um (6.938 mm2)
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
   * - power, workload (release 1.3 and 2.0, record 20)
     - 189.8 mW
     - 217.5 mW
   * - static IR drop, top share (release 1.3 and 2.0, record 20)
     - 0.43% (est.)
     - 0.44% (est.)

At 175 MHz the pins keep their edges and their order, and move with the
outline: the partitions of the south row stand 3 um higher, those of the
north row 17 um, and the north-edge pins 20 um. The package's pin table
gives every position. The ports, registers and cycle behaviour are the same
at both grades, ``ID`` 0x42530004 included.

Earlier releases
----------------

Release 1.3 (design commit 0fbdcb6) was release 1.2.2 with the metal change
ECO 1 on the top's spare cells, and release 2.0 (352b4ce) was the 175 MHz
grade of the same function. Release 2.1 folded the change into the RTL,
added three repairs (plan, Floorplan) and laid both grades out anew.
Release 2.2 mended the frame-timing loop and laid both tops out anew on
release 2.1's partitions. Release 2.3 keeps the loop's sums for four slot
numbers and lays both tops out anew again on the same partitions, so every
top mask is new, and scan patterns must be generated from its own
netlists.

Open at hand-off
----------------

* ``signoff/pending`` lists four items (run records 22, 23, 26 and 27). At
  150 MHz the partition's global route ends one track over its adjusted
  Metal3 capacity on one gcell edge under bank 0, where the capture wires of
  the five banks meet the broadcast registers, and detailed routing ends
  with no violation. The clock checks read, on the sign-off extraction at
  the slow corner, the 150 MHz partition's bank 4 SRAM only 0.016 ns ahead
  of the register mean, the 175 MHz partition's tap store SRAM 0.494 ns
  ahead, and a spread of 0.314 ns over the 150 MHz top's own register
  leaves; the sign-off slack passes at every level. At 150 MHz the top
  leaves one register 100.3 um from a spare group.
* The top's global route depends on the placement seed. Each grade's top is
  laid out on the first seed of three that routes within capacity: seed 2
  at 150 MHz (seeds 1 and 3 end 2 and 5 tracks over) and seed 1 at 175 MHz
  (seeds 2 and 3 route as well). A change to either level, however small,
  must be routed on seeds 1, 2 and 3 again: a new ``ID`` value once moved
  both tops' routes 28 and 53 tracks over (record 22), and every change
  tried to the 150 MHz top's last spare pass moved it over or moved a cell
  far (records 24 and 26). The route stage stops on any track over.
* The strip's rows were about 81% full at the end of release 1.2.2's
  layout. A base-layer change that adds cells to the strip can make
  legalization move registers far from their place: in a study of the
  global route (record 15) registers moved 585 to 990 um and failed the
  clock slew limit. ``make flow-results`` fails on a move over 150 um after
  global placement, and the top's place stage legalizes within 50 um up or
  down (record 26).
* At 175 MHz the stricter antenna deck's worst ratio is not held to 5% below
  the limit (plan, Speed grade at 175 MHz).
* The IR-drop shares of the plan use the whole 3% inside the block. The share
  left to the chip's grid must be agreed with the chip team.
* Neither abstract carries antenna areas. Every gate behind an input pin of
  the block has a diode beside it, but the chip's own gates driven by the
  block's outputs must be protected by the chip (see Antennas).
