Top clock tree: trunk sizing and balance on the routed tree
===========================================================

The release 1.0 layout (record 10) left the top's ``clk`` register leaves
spread over 0.418 ns at the slow corner (0.432 ns with the partitions'
leaves), against the timing plan's 0.30 ns, and its latest leaf at
3.064 ns, against 3.0 ns. The tree builder had balanced its own wire
estimate to 0.161 ns of skew; on the extracted tree, the branches behind
clock gates came out late (the gate sits at the leaf level of the main tree
and drives a branch of three levels) and a few short branches in the margins
early (the feedthrough registers at 2.63 ns).

Attempts, each judged on the flow's own extracted parasitics with the clock
checks script (the flow's slow-corner arrivals read 0.048 ns later than
sign-off's, with 0.012 ns of spread between the two for most registers;
the earliest leaves differ more, so attempts 4 and 5 were also read on
sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - top register spread
     - latest leaf
     - outcome
   * - 1
     - ECO: each out-of-window leaf group fed from the nearest tap of its
       branch with the right arrival, window around the moving mean
     - grew each round (0.49 to 1.23 ns, flow)
     - 4.03 ns (flow)
     - dropped: new wires to far taps, and the window followed the mean
   * - 2
     - ECO: late groups lifted one level, early ones given a buffer, window
       around the first round's mean
     - 0.208 ns (flow)
     - 3.112 ns (flow)
     - spread met, latest leaf missed
   * - 3
     - CTS: clock wires estimated at the routed clock nets' mean layer values
     - unchanged
     - unchanged
     - dropped: the tree builder does not read the wire values
   * - 4
     - CTS: clk tree buffers on nets over 300 um sized to the root cell
       (22 cells), with attempt 2
     - 0.285 ns (flow)
     - 2.913 ns (flow)
     - one SRAM data pin over the slew limit at sign-off
   * - 5
     - attempt 4 with a design-rule repair after the ECO's hold repair
     - 0.292 ns (sign-off)
     - 2.867 ns (sign-off)
     - spread 0.312 ns with the partitions; not taken, see below
   * - 6
     - attempt 5 with the early edge of the window at -0.10 ns, late groups
       taken latest first, and no lift onto a net that leads to registers
       already late
     - 0.228 ns (sign-off)
     - 2.869 ns (sign-off)
     - taken: spread 0.268 ns with the partitions (commit 060acf0)

Larger lift reach (300 um), a narrower window, and stepping late groups'
buffers up a size were also tried with attempt 4; each left the spread wider
(0.349 ns and more on the flow's parasitics), since the added load slowed the other children of the
net above, and none was kept.

The scripts of attempt 5 were kept as a patch against the release commit
ac7a842 until attempt 6 replaced it; attempt 6 is in the flow
(``flow/bsync_top/cts.tcl``, ``flow/bsync_top/balance.tcl``,
``flow/bsync_top/eco.tcl``).

Sign-off of the top on the layout of attempt 4 (``signoff run
signoff/bsync_top.toml -j 14``; stopped after ``mutants``, with ``drc`` and
``lvs`` not run; the partition's sign-off of record 10 stands, its layout
being identical):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 89 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_estimate_store.u_sram.u_sram/A_DIN[17] 0.7432 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_estimate_store.u_sram.u_sram/A_DIN[17] 0.7432 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          6 of 6 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 216 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  mutants      2 of 2 items passed, 752 s

The other 18 checks that ran passed as well. The own equivalence run of the
top (``make equiv-top``) passed on the same netlist.

Clock checks on that run's parasitics (the partition's from record 10):

.. code-block:: text

   FAIL  top   func  slow  clk insertion    min 2.553 mean 2.718 max 2.867 ns, skew 0.314 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  top   func  slow  clk top          min 2.553 mean 2.684 max 2.847 ns, skew 0.294 ns, mean +0.000 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk u_group0     min 2.659 mean 2.736 max 2.867 ns, skew 0.208 ns, mean +0.052 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.564 to 0.701 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  aclk crossings   aclk mean 2.650 ns, the 87 clk registers it meets 2.527 to 2.779 ns, mean 2.718 ns (-0.068 ns, limit 0.20 ns)
   PASS  top   func  fast  clk insertion    min 1.082 mean 1.172 max 1.250 ns, skew 0.168 ns over 28986 registers (limits 3.00 ns and 0.30 ns)

The shift mode read the same figures.

.. list-table:: Before and after, top, slow corner, sign-off parasitics
   :header-rows: 1

   * - figure
     - plan
     - release 1.0 (record 10)
     - attempt 4
   * - spread of all clk register leaves
     - 0.30 ns
     - 0.432 ns
     - 0.314 ns
   * - spread of the top's own registers
     - 
     - 0.418 ns
     - 0.294 ns
   * - latest leaf
     - 3.0 ns
     - 3.064 ns
     - 2.867 ns
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - FAIL (one SRAM data pin over the slew limit)

The slew miss of attempt 4 is a hold buffer (``sg13g2_buf_1``) that drives
0.087 pF of wire to the SRAM pin. Attempt 5 runs the design-rule repair after
the ECO's hold repair. On its layout ``signoff run ... --only
electrical,slack`` passed (19 of 19 and 42 of 42 items); the clock checks
read:

.. code-block:: text

   FAIL  top   func  slow  clk insertion    min 2.555 mean 2.718 max 2.867 ns, skew 0.312 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  top   func  fast  clk insertion    min 1.082 mean 1.172 max 1.250 ns, skew 0.168 ns over 28986 registers (limits 3.00 ns and 0.30 ns)

Outcome of attempt 5: it met the latest leaf and came within 0.012 ns of
the spread, with setup and slew passing, but had no full sign-off run and
still missed the spread, so the release 1.0 layout stayed.

Attempt 6
---------

A dump of every register's clock arrival on attempt 5's sign-off parasitics
(top: 2.555 to 2.847 ns, mean 2.684 ns; partitions: 2.650 to 2.867 ns) showed
where the spread was spent: the early edge was the window's own edge (the
groups of ``g_downlink[2].u_port`` at 2.555 ns, 0.13 ns before the mean),
and the late edge the partitions' leaves, which end 0.18 ns after the top's
mean and which the ECO does not move. Attempt 6 changes three things:

* The early edge of the window moves to -0.10 ns. An early group gets a
  buffer in front of its leaf cell, which leaves the net above with the same
  number of loads.
* Late groups are taken latest first, so that a free load of a net above
  goes to the group that needs it most.
* A lift is refused when a load of the net above leads to registers that are
  already late. The first run of attempt 6 without this rule brought the
  early edge to 2.667 ns (flow) but pushed the clock gate branch of
  ``u_time_stamps.g_stream[2].g_slot[7]`` to 2.979 ns: a lift in round 4 had
  hung a cell with 200 um of wire on the ``sg13g2_buf_4`` above that branch.

The ECO's rounds on the flow's parasitics (``reports/eco_leaf_balance.txt``;
the flow's ECO reads arrivals about 0.19 ns later than sign-off):

.. code-block:: text

   round 1: mean 2.898 ns, leaves 2.684 to 3.029 ns, ... gate groups: 35 late, 11 lifted, 2 early, 2 delayed, leaf groups: 189 late, 3 lifted, 47 early, 47 delayed, 126 nets changed
   round 5: mean 2.901 ns, leaves 2.800 to 3.029 ns, ... gate groups: 16 late, 0 lifted, 0 early, 0 delayed, leaf groups: 169 late, 2 lifted, 0 early, 0 delayed, 4 nets changed

``signoff run signoff/bsync_top.toml -j 4 --only electrical,slack`` on the
layout of attempt 6:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 81 s
   PASS  slack        42 of 42 items passed, 81 s
   figures: period_ns=6.666 setup_slack_ns=0.35514 hold_slack_ns=0.099939

The clock checks on that run's parasitics (the partition's from record 10)
pass in both modes at both corners; the slow corner reads:

.. code-block:: text

   PASS  top   func  slow  clk insertion    min 2.601 mean 2.726 max 2.869 ns, skew 0.268 ns over 28986 registers (limits 3.00 ns and 0.30 ns)
   PASS  top   func  slow  clk top          min 2.601 mean 2.708 max 2.829 ns, skew 0.228 ns, mean +0.000 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk u_group0     min 2.661 mean 2.738 max 2.869 ns, skew 0.208 ns, mean +0.030 ns on the top's registers (limit 0.10 ns)
   PASS  top   func  slow  clk SRAM lead    26 SRAMs 0.564 to 0.719 ns ahead of their tree's mean register, 0 outside 0.5 to 0.8 ns
   PASS  top   func  slow  aclk crossings   aclk mean 2.645 ns, the 87 clk registers it meets 2.541 to 2.780 ns, mean 2.724 ns (-0.079 ns, limit 0.20 ns)
   PASS  top   func  fast  clk insertion    min 1.097 mean 1.175 max 1.251 ns, skew 0.154 ns over 28986 registers (limits 3.00 ns and 0.30 ns)

.. list-table:: Before and after, top, slow corner, sign-off parasitics
   :header-rows: 1

   * - figure
     - plan
     - release 1.0 (record 10)
     - attempt 5
     - attempt 6
   * - spread of all clk register leaves
     - 0.30 ns
     - 0.432 ns
     - 0.312 ns
     - 0.268 ns
   * - spread of the top's own registers
     - 
     - 0.418 ns
     - 0.292 ns
     - 0.228 ns
   * - latest leaf
     - 3.0 ns
     - 3.064 ns
     - 2.867 ns
     - 2.869 ns
   * - setup slack, slow (ns)
     - 
     - +0.150
     - 
     - +0.355
   * - hold slack, fast (ns)
     - 
     - +0.097
     - 
     - +0.100

Attempt 6 is taken, and the row in ``signoff/pending`` is closed. The
release runs of record 12 then led to two more fixes outside the clock tree
(the west pin order and the partition outputs' hold budget), each of which
placed the top again from its floorplan with the same clock scripts; the
clock checks passed on each layout, and record 12 gives the figures of the
last.
