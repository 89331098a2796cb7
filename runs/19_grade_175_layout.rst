Speed grade at 175 MHz: layout and closure
==========================================

This record follows the grade from the path study (record 18) to its first
sign-off runs. Every change was judged at placement or at the route stage's
global route, by tracks over the adjusted capacity and the tightest area
(the share of what detailed routing can fill), on placement seeds 1, 2 and
3 where the top is concerned. Seeds other than the committed one ran in
build folders of their own: ``make BUILD=FOLDER PLACE_SEED=N route-top175``.

Partition
---------

With release 1.3's settings and floorplan, the partition's global route at
5.714 ns ended one Metal3 track over on one gcell edge (23 wires against an
adjusted capacity of 22), at the east end of the broadcast registers under
bank 0, where the capture wires of the east banks run west along the band.
That area read 99% of what detailed routing can fill.

.. list-table::
   :header-rows: 1

   * - change
     - tracks over
     - tightest area
     - kept
   * - release 1.3's settings
     - 1
     - 99%
     - base
   * - Metal3 adjustment 0.1 everywhere
     - 1 (a vertical edge)
     - 101%
     - no
   * - Metal2 0.25 and Metal3 0.1 everywhere
     - 0
     - 101%
     - no, over 100%
   * - Metal3 at 0.1 over the lowest band only
     - 10
     - 96%
     - no
   * - soft blockage over the lowest band
     - 12
     - 96%
     - no; a partial one fails the placement check on the fixed SRAM registers
   * - SRAM clock lead of 0.55 ns at placement
     - 1
     - 99%
     - yes: 355 repair buffers in place of 416, every class faster (record 18)
   * - broadcast registers centred under the gap of the lowest row
     - not routed
     - 104% at placement, 108% at global route
     - no

The one track stands. The partition's flow allows it
(``global_route_overflow_limit 1`` in its grade settings), detailed routing
ends with no violation, and ``signoff/pending`` lists the flow check
``flow_route_overflow_bsync_group_175``.

Top
---

On release 1.3's outline the top's repair at 5.714 ns added 946 buffers
and resized 3,378 cells in a strip whose rows were already 93% full, and
the global route ended 93 tracks over. The 7 mm2 of the die plan leave 21
um of height. The table gives the tracks over on seeds 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - change
     - seed 1
     - seed 2
     - seed 3
     - kept
   * - release 1.3's outline (strip 386 um)
     -
     - 93
     -
     - base
   * - SRAM clock lead at placement, as in the partition
     -
     - 182
     -
     - no
   * - strip 406 um, edge margins 22 um
     - 33
     - 18
     - 14
     - no; every seed over in the north margin beside the feedthrough's first stage
   * - strip 400 um, edge margins 25 um
     - 1
     - 0 (102%)
     - 25
     - yes
   * - and one free site beside each ``a22oi_1`` and ``nand4_1``
     - 0
     - 0
     - 12
     - yes
   * - with two free sites
     - 11
     - 0
     - 3
     - no
   * - one site, spare groups 160 um apart on the lines
     - 0
     - 0
     - 0
     - yes
   * - channel 30 um, strip 409 um (with the partition's antenna diodes)
     - 41
     - 91
     - 3
     - no
   * - final, with the partition's antenna diodes
     - 0
     - 2
     - 0
     - no

The hottest area after the outline change was the uplink gate's gain table:
a 32-way select for each of four samples, 179 ``a22oi_1`` and 40
``nand4_1`` in about 120 x 180 um beside the switch points' gain registers,
which read 102%. One free site on each side of those cells spreads it.
With the taller strip the spare lines stand 133 um apart, and at a pitch of
170 um the registers at the strip's edges needed 18 groups of their own
(2.11% of the cells, against the plan's 2%). At 160 um the top has 75
groups and 525 cells (1.89%), the farthest register 97.9 um from a group,
and the global route ends within capacity, tightest area 100%, on all
three seeds. The outline is 2,940 x 2,380 um (6.997 mm2, aspect 1.235).

The route is close to its edge. The partition's antenna diodes (below)
changed its timing views by a few femtoseconds, and the top's global route
on seed 2 then ended two tracks over.

Antennas
--------

The stricter antenna deck on the grade's merged GDS, on the layout before
the padding and spare changes, found no marker, with a worst cumulative
metal ratio of 199.7 against 200 on a net inside the partition and 39
gates at 180 or over. ``scripts/antenna_gates.py`` turns such a run into a
list per level, and the eco stage puts a diode beside each listed gate. A
first attempt gave the partition's route a margin with the router's own
``repair_antennas -ratio_margin 10``, but the router counts the nets under
its limit and put four diodes. The list put 12 diodes in the partition.

The deck then ran on that partition under a top placed on seed 1 (the
padding and spare changes in). Every listed partition net fell below 180,
but two nets into SRAM inputs stayed at 196.2 and 192.5: the deck's marker
lies inside the SRAM, so the report names no pin, and the list cannot take
them. The top's own nets read up to 200.0 on that layout, which a top list
would take next. Since the partition's diodes also cost seed 2 of the top's
route (above), the grade is built without a list, and the 5% antenna
margin is open. Closing it needs the SRAM input nets named from the
layout, not from the deck's markers, and a top route with more room than
the 7 mm2 leave.

Sign-off before the release run
-------------------------------

Both levels were signed off on the committed layout (seed 2) before the
release run. Every check passed but ``record``, since ``runs/signoff.csv``
had no row for the grade yet, and the top's ``levels``, which reads the
partition's verdict.

.. code-block:: text

   bsync_group_175  setup +0.158 ns, hold +0.130 ns, power 40.8 mW, IR 0.19%
   bsync_top_175    setup +0.234 ns, hold +0.099 ns, power 217.5 mW
   PASS  drc          3 of 3 items passed, 1640 s
   PASS  slack        42 of 42 items passed, 79 s

Flat timing of the four copies with extracted parasitics (``make
flat-timing-175``) passed in both modes at both corners: inputs +0.811 ns
setup and +0.111 ns hold at the worst copy, outputs +0.572 ns and +0.114
ns, inside +0.158 ns and +0.099 ns.

The flow's own timing after the eco stage reads -0.106 ns on the partitions'
``cfg_rdata`` links into the top, because the top's layout times the
partition through its budgeted view, where each output leaves 1.5 ns before
the edge, and three hold buffers sit on those links. Sign-off and flat
timing read the partition's own views and pass.
