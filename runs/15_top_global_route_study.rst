Top global route study: within capacity, not signed off, not kept
================================================================

Release 1.2.1 (record 14) leaves the top's global route 4 tracks over its
adjusted capacity on 4 gcell edges of the strip, with its tightest area at
110% of what detailed routing can fill. This record is a study of the strip
on that release's RTL and partition. Two layouts came out of it with no
track over capacity (commits 26675c9 and 47c1dc6), and neither passed
sign-off: with the strip's rows that full, legalization after repair, the
clock tree or the edge diodes moved registers hundreds of micrometres. The
design files went back to those of release 1.2.1 (commit ff105e8), which
stays the signed-off release, and the release run was repeated from a clean
clone on a new machine (below).

Every change was judged at global route, on up to three placement seeds,
by the tracks over the adjusted capacity and the tightest area.

What fills the strip
--------------------

* At the route stage, with the trees, repair, diodes and spares in, the
  strip's rows are about 80% full of cells: 78% over the west SRAM, 80%
  between the two SRAMs, 79% over the east one (measured on the layout of
  commit 26675c9). Registers take about 451,000 of its 700,000 um2 of
  cells; 7,116 of them are scan flip-flops with reset (``sg13g2_sdfrbpq_1``,
  62.3 um2 each).
* Only Metal3 and Metal5 run east to west for signals; Metal1 carries the
  rails and TopMetal2 the supply straps.
* Every TopMetal1 supply strap drops a via stack to the rails, which takes 3
  Metal5 tracks and 1 Metal3 track in each gcell it crosses. Every edge over
  capacity in record 14 lay in a strap column.
* Release 1.2.1's tightest area (110%, at (2160, 1195) um) is a carrier gain
  multiplexer of 89 ``a22oi`` and 21 ``nand4`` cells at 78% local fill; these
  cells have five or six pins on 2.88 or 3.84 um.
* Over the estimate store's inner end, 727 wires crossed one gcell column.
  290 of them ran between the estimate queues' own cells, which had drifted
  west with the store; 98 ran from downlink sample registers to the
  partitions and 116 from the uplink input pins to their first registers.
* The AXI band crosses the south partition row with one bit in each gcell
  column; one other wire in that band read 111%.
* The feedthrough's crossing bits also take one gcell column each, and
  about 160 columns on each side are usable. A rule that kept a column
  free after every few gave 78 of the 80 columns that one side needs, so
  the feedthrough has no gap columns.

Trials
------

Tracks over the adjusted capacity and tightest area, one figure per seed.
"Padding" is one free site on each side of ``a22oi_1``, ``a221oi_1``,
``nand4_1`` and ``nor4_1``; "packing" puts the top's partition interface
registers (the top's side of every partition data port) in 12 rows of the
strip beside their pins, and the record arbiter at the strip's centre.

.. list-table::
   :header-rows: 1

   * - change
     - tracks
     - tightest area
   * - release 1.2.1 (record 14)
     - 4
     - 110%
   * - padding
     - 1 / 4 / 1
     - 103 / 107 / 108%
   * - padding, and every fourth gcell column of the AXI band left free
     - 2 / 2 / 2
     - 107 / 105 / 107%
   * - padding, interface registers packed
     - 4 / 3
     - 103 / 102%
   * - and the estimate queue entries packed too
     - 2 / 1
     - 108 / 108%
   * - a fence region in place of the packing
     - cells placed in the clock channel's rows
     - 320%
   * - padding, packing, AXI gap columns (commit 26675c9)
     - 0 / 0 / 0
     - 106 / 106 / 106%
   * - and the edge port registers packed beside their pins
     - 2 / 1
     - 106 / 111%
   * - and packing rows with a quarter of their sites free (commit 47c1dc6)
     - 0 / 1 / 0
     - 104 / 103 / 108%
   * - or with a quarter free in the south interface rows alone
     - 2
     - 107%, and legalization moved cells 986.6 um in the place stage and
       831.8 um in the route stage
   * - TopMetal1 strap pitch 151.2 um (fewer via stacks)
     - 0 / 0
     - 112 / 107%, and about four times the rail IR drop
   * - fewer strap vias over the SRAM bands
     - 2 / 1 / 2
     - 110 / 109 / 109%
   * - strip SRAMs 22 um further out
     - 1 / 0 / 0
     - 104 / 111 / 111%
   * - soft blockages at the strip SRAMs' inner corners
     - 0 / 0
     - 106 / 113%
   * - a 70% partial blockage over the tightest band
     - legalization failed
     - \-
   * - routability-driven placement, density cap 0.8 / 0.75
     - 2 / 2; 0 / 2
     - 107 / 105%; 108 / 106%
   * - routability-driven placement, RC target 0.85 / 0.7
     - 1 / 1; 0 / 0
     - 106 / 104%; 109 / 106%
   * - Metal5 adjustment over the strip SRAMs 0.3 (0.5 kept)
     - 5 / 3
     - 108 / 106%
   * - no TopMetal1 adjustment over the strip SRAMs
     - 1 / 0
     - 106 / 121%
   * - clock tree leaves on ``buf_2``
     - 1 / 15
     - 107 / 106%
   * - adjustments Metal3 0.3, Metal4 0.1, Metal5 0.25
     - 0 / 2 / 12
     - 101 / 101 / 101%

The padding and the packing removed the two causes above: the gain
multiplexer fell from 110% to 103%, and the estimate queues stayed between
the arbiter and the partition pins. The tightest area then moved to the
strip SRAMs' inner corners and the gate schedule, at 103 to 108% with the
seed. No trial brought it to 100%.

Why the 0-track layouts were not kept
-------------------------------------

Both were taken through a release run from a clean clone.

* Commit 26675c9: the spare-cell floorplan check failed (farthest register
  585.6 um from a spare group, plan 100 um). The configuration bus's
  ``g_group[3].valid_q`` had been legalized into the south margin after
  repair upsized cells in the fully packed interface rows. Sign-off's
  timing on this layout before that: setup +0.352 ns, hold +0.095 ns.
* Commit 47c1dc6 kept a quarter of each packing row free. The partition
  gave SIGNOFF PASS; the top's clock check failed on a clock slew of 244 ps
  at the typical corner (limit 150 ps) on ``u_feedthrough.centre_q[115]``:
  five of the feedthrough's centre registers had been moved about 990 um
  into the north margin by the clock-tree stage's legalization.
* Packing those centre registers into 7 rows with free sites moved no
  register at the clock tree, but the route stage ended 1 track over at
  108%, and the clock check failed again (slew 193.8 ps on
  ``g_downlink[2].u_port.align_data_q[14]``): the route stage's legalization
  after the edge diodes moved that register 859 um out of the pocket between
  the die's west edge and the west SRAM (x 10 to 65 um, y 1,000 to
  1,120 um), which the packing had filled. Release 1.2.1's largest move in
  that step is 80.5 um.

Every gain in routing space was paid for in legalization room, and the
tightest area moved with each change. Closing the area target needs more
strip area or fewer registers in it. The outline was fixed at RTL freeze
(2,940 x 2,360 um, 6.938 mm2 against a limit of 6.94 mm2), so the strip
cannot grow, and this base-layer release keeps the RTL frozen.

Weaknesses found
----------------

* No check held legalization moves: sign-off's clock slew check and the
  spare-cell floorplan check caught the far moves above, each only at the
  end of the run. ``make flow-results`` now reads the largest move of every
  legalization after global placement from each stage's log and fails over
  150 um (below).
* A feedthrough bit whose gcell column has no global-route capacity left is
  taken sideways by the global route, through the strip and the side
  margins: 35 to 50 nets a layout in the study, up to about 9 mm of wire.
  On release 1.2.1's layout the longest hop has 2,739 um of wire between
  registers 1,346 um apart (``scripts/feedthrough_wires.py`` on the final
  DEF of the repeated run below), and every hop passes sign-off timing.

Both are listed (design review, row 57; integration notes, Open at
hand-off).

Legalization check
------------------

On the repeated release run below (the same build, after the run), and on
the layout of the trial with free sites in the south interface rows alone:

.. code-block:: text

   PASS  flow_legalization_move_bsync_group largest legalization move 21.2 um, in the cts stage (at most 150 um)
   PASS  flow_legalization_move_bsync_top   largest legalization move 135.0 um, in the eco stage (at most 150 um)
   flow results: 0 failed

   FAIL  flow_legalization_move_bsync_top largest legalization move 986.6 um, in the place stage (at most 150 um)
   flow results: 1 failed

Release 1.2.1's largest moves by stage are 36.9, 22.6, 80.5 and 135.0 um at
the top (place, clock tree, route, ECO) and 9.5, 21.2, 20.5 and 20.9 um in
the partition. The 135.0 um move is an edge diode in the top's ECO, which
the stricter antenna run passes. The place stage's first legalization, of
the global placement's cells (159.3 um at the top), is left out.

Release run repeated
--------------------

A clean clone of commit ff105e8, whose design files are those of release
1.2.1 (``git diff 577825e ff105e8`` is empty), was built on a new machine
with an empty build folder: ``make -j 2 tapein SIGNOFF_JOBS=10`` (without
``--record``, so ``runs/signoff.csv`` keeps record 14's rows). It ended
without a make error in 80 minutes, and every figure below is the same as in
record 14: sign-off figures, the own checks, flat timing, the stricter
antenna run and the package.

.. code-block:: text

   figures: ... synth_cells=23771 ... cell_area_um2=5.9106e+05 ... power_mw=36.032 period_ns=6.666 setup_slack_ns=0.61329 hold_slack_ns=0.12938 ...
   SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: ... synth_cells=21732 ... cell_area_um2=7.5306e+05 ... power_mw=191.18 period_ns=6.666 setup_slack_ns=0.055068 hold_slack_ns=0.11063 ...
   SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  flow_setup_bsync_top             +0.006 ns in the views of the eco database
   PASS  flow_hold_bsync_top              +0.046 ns in the views of the eco database
   PASS  flow_router_drc_bsync_top        0 violations after eco
   OPEN  flow_route_overflow_bsync_top    4 tracks over the adjusted capacity after global route (listed in signoff/pending)
   OPEN  flow_route_area_bsync_top        tightest area at 110% of what detailed routing can fill (at most 100%) (listed in signoff/pending)
   PASS  top   func  slow  clk insertion    min 2.386 mean 2.475 max 2.583 ns, skew 0.198 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   flat timing: PASS
   worst cumulative metal ratio: 198.7 against 200, clknet_0__00708_
   PASS  antenna: no marker in 31 categories
   build/tapein/gds/bsync_top.gds: top cell bsync_top, 551 cells, 40 layers, bounding box (0.000, 0.000) to (2940.000, 2360.000) um, 0 other top cells
   PASS  tapein manifest: 71 files match MANIFEST.txt

The lines count 29 and 31 checks where record 14 has 28 and 30. Without
``--record`` the ``record`` check runs, and passed at both levels; with it,
as in record 14, that check is not applicable.
``signoff run ... --release`` ran at both levels on the same build, each with
its own ``--out``:

.. code-block:: text

   SIGNOFF PASS bsync_group: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bsync_top: 31 passed; not applicable: frozen, rebuilt, faults

Not run
-------

* No trial of the study went on to sign-off beyond the two commits named
  above and the centre-register packing, and the trial with free sites in
  the south interface rows alone went no further than the layout views.
* ``make ci`` ran afterwards, on commit 43ab9e5 and, with the legalization
  check, on commit c49003f; see the README.

Later
-----

Record 16 took 16 um of strip from the edge margins, which were about 30%
full, within the same outline, and with the other changes listed there the
top's global route of release 1.2.2 ends within capacity at 100%.
