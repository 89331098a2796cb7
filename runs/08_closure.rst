Closure of both levels: flow against sign-off, scan links, budgets
=================================================================

These runs took the design from record 07 (partition signed off, top open
on ``equiv`` and ``rtl``, flat timing 0.076 ns short) to the layouts of the
release run (record 10). Each stage of both levels was run with
``THREADS=8``; sign-off runs judged only the groups named where they were
partial (``--only``).

Flow against sign-off
---------------------

The flow extracted at nominal capacitance with the platform's via values,
while sign-off extracts with the technology LEF's cut resistances and times
the slow corner at 1.12 and the fast corner at 0.88 of the capacitance. The
top's ECO therefore repaired setup against a 0.45 ns margin. The flow now
scales its estimates and its extractions as sign-off does, reads the
partition's clock latency from the partition's own views stage, and repairs
against the constraints' 200 ps and 50 ps alone.

.. list-table:: Worst slack, flow's last stage against sign-off (ns)
   :header-rows: 1

   * - level and layout
     - flow setup (slow)
     - sign-off setup
     - flow hold (fast)
     - sign-off hold
   * - partition, record 07
     - +0.772
     - +0.735
     - +0.117
     - +0.090
   * - partition, sign-off parasitics, 965 um outline
     - +0.825
     - +0.903
     - +0.124
     - +0.114
   * - top, record 07 (0.45 ns margin)
     - +0.380
     - +0.032
     - +0.121
     - +0.098
   * - top, sign-off parasitics, point copies, capture rows
     - +0.575
     - +0.742
     - +0.103
     - +0.102
   * - top, budgeted partition view, second ECO round
     - +0.168
     - see record 10
     - +0.044
     - see record 10

The flow now reads 0.04 to 0.17 ns more pessimistically than sign-off, where
it read up to 0.35 ns optimistically at the top before.

Top timing and electrical faults found on the way
-------------------------------------------------

- With sign-off's parasitics the routed top missed setup by 0.49 ns on the
  switching points: ``u_slot_timer.view_count_q`` reached 64 comparators
  along the strip, and on the worst path seven fan-out buffers took 2.75 of
  the 6.0 ns (a ``buf_1`` drove 255 fF in 1.40 ns). Fan-out dominated, not
  logic depth, so the slot timer now gives every eight carriers a kept copy
  of its view registers (52 flops). The ECO then ended at +0.586 ns.
- The gate schedule's output ``A_DOUT[32]`` drove 68 fF against its 64 fF
  limit (sign-off ``electrical``), because the placer put capture registers
  on the far side of the SRAM (384 um of wire). The capture registers are
  now packed beside each SRAM's pins before placement.
- The same run's flat timing found the top taking up to 3.75 ns from its
  registers to the partitions' sample inputs and 2.1 ns from their estimate
  outputs, against the partition constraint set's 1.5 ns each way. The
  partition's own timing view carries its short pin paths (setup about
  -0.7 ns at a sample input), so the top's repair had no reason to drive the
  1.3 mm links harder. The gap between the top alone and flat on the old
  path (0.108 ns) came from the flat script reading the kit's newer
  standard-cell Liberty; with the platform's, which the flow and sign-off
  read, both gave +0.0317 ns.

Partition budgets at the top
----------------------------

.. list-table:: Flat timing, worst partition port slack at the slow corner (ns)
   :header-rows: 1

   * - attempt
     - inputs
     - outputs
     - result
   * - no budget at the top
     - -2.612
     - -0.615
     - 103 pins over budget in each mode
   * - ``set_max_delay`` to the partition pins in a layout-only SDC
     -
     -
     - not usable: the check subtracts the view's setup arc at the pin
       (2.0 ns on ``rst_n``, from the test-mode bypass), so it judged the
       reset 1.24 ns short while flat timing met it
   * - budgeted slow view, constant arcs
     - -0.071
     - +0.021
     - 3 pins over; the first route left 92 shorts over the strip SRAMs
       until the global route took half of Metal5 and TopMetal1 there
   * - 0.2 ns kept back, outputs following load
     - -0.047
     - +0.624
     - 2 pins over
   * - 0.3 ns kept back on inputs
     - +0.377
     - +0.754
     - PASS in both modes at both corners

The partition links are held after placement, so only the placement stage
can mend them, and each attempt was a new run from synthesis. With the
budgeted view the top's own paths read -0.017 ns in the flow after the
ECO's reroute (register unit read multiplexer, a ``nor2_2`` driving
235 fF); a second repair round on the extracted wires brought it to
+0.168 ns.

Scan links and the pending list
-------------------------------

The RTL now places a lockup latch after each partition's segment, so the
partitions' ``scan_in`` pins connect the same way in RTL and layout. The
top's ``equiv`` and ``rtl`` pass, and the project's own equivalence run no
longer edits the netlist copy. The scan shift simulation passes through all
8 chains on the final netlists. ``signoff/pending`` is empty.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 211 s
   PASS  rtl          6 of 6 items passed, 480 s

Floorplan
---------

The partitions are 1,440 x 965 um (252 rows) and the strip 370 um, so the
partition starts at 62.0% against 63.5% before. The top's global route keeps
31 tracks of overflow at the route stage (64 with the 420 um strip before,
218 with the 370 um strip before the SRAM adjustment), and detailed routing
closes with no violation at both levels. A fresh review of the change gave
rows 24 to 31 of the design review table.

Estimates and mutants
---------------------

The bench now judges ``elapsed`` on every record. It found the partition
counting a record's ``elapsed`` from the next slot's first search when two
slots' searches ran back to back (96 cycles instead of over 3,300), and the
RTL was fixed. Four new checks catch five more drawn mutants: the partition
now catches 28 of 30 and the top 26 of 30 (its draw changed with the
lockup latch wrapper). The survivors and their reasons are in the
testbench notes.

Not run here
------------

- ``make ci`` was not run whole on these commits; its parts ran as named
  above and in record 10.
