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
     - best figure: spread 0.312 ns with the partitions; not taken, see below

Larger lift reach (300 um), a narrower window, and stepping late groups'
buffers up a size were also tried with attempt 4; each left the spread wider
(0.349 ns and more on the flow's parasitics), since the added load slowed the other children of the
net above, and none was kept.

The scripts of attempt 5 (with the settings ``trunk_span 300``,
``register_leaf_window {-0.15 0.05}``, ``clock_balance_rounds 5``,
``balance_reach 200``) are kept as ``runs/11_clock_balance.patch``, a diff of
``flow/`` against the release commit ac7a842; ``git apply`` takes it.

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

Outcome: attempt 5 meets the latest leaf and comes within 0.012 ns of the
spread, with setup and slew passing, but it has no full sign-off run (the
rest of the checks, drc and lvs included, did not fit into this session) and
still misses the spread. The release 1.0 layout, signed off, stays the
design; the spread stays open in ``signoff/pending``. What should close it:
a lift that weighs the load it adds to the net above (the early tail at
2.555 ns and the late gate branches are what is left), then a full sign-off
run.
