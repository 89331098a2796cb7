Integration notes
=================

These notes are for the chip team that takes ``bsync_top`` over. The design,
its ports and its registers are in the plan (doc/plan.rst) and the interface
note (doc/interface.rst).

Hand-off views
--------------

``make views-top`` builds both levels from a clean checkout and writes the
views of each level under ``build/<design>/``. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - view
     - partition ``bsync_group``
     - top ``bsync_top``
   * - GDS
     - ``final/bsync_group.gds``
     - ``final/bsync_top.gds``
   * - DEF
     - ``final/bsync_group.def``
     - ``final/bsync_top.def``
   * - LEF abstract
     - ``views/bsync_group.lef``
     - ``views/bsync_top.lef``
   * - Liberty, one per corner
     - ``views/bsync_group_{slow,typ,fast}.lib``
     - ``views/bsync_top_{slow,typ,fast}.lib``
   * - netlist
     - ``views/bsync_group.v``
     - ``views/bsync_top.v``
   * - SPEF
     - ``views/bsync_group.spef``
     - ``views/bsync_top.spef``
   * - SDC
     - ``views/bsync_group.sdc``
     - ``views/bsync_top.sdc``
   * - pin order
     - ``reports/floorplan_pins.txt``
     - ``reports/floorplan_pins.txt``

Each Liberty view is written in a session with only its own corner loaded,
from the constraints without the slow library's driving cells, so that the
fast view carries the fast clock-to-output.

Constraints and budgets
-----------------------

One constraint file a level (``constraints/bsync_top.sdc``,
``constraints/bsync_group.sdc``) serves the ``func`` and ``shift`` modes; the
mode is taken from ``SIGNOFF_MODE``. Without a mode the flow times the
functional clock with ``scan_en`` and ``test_mode`` free, so that repair also
sees the shift paths.

Every partition port is flop to flop with wire only through the top's
interface registers. The partition budget is 1.5 ns after the mean clock
arrival on inputs and 1.5 ns before the next edge on outputs, in both modes.
The top's own port budgets are the specification's and sit in the top's
constraints, counted from the mean clock arrival at the port registers.

Clocks
------

* ``clk`` enters on the south edge and runs up the 40 um channel between the
  partition columns. The partitions' clock pins are fed 1.46 to 1.50 ns ahead
  of the mean arrival at the top's registers, which is the partition's own
  insertion delay. That figure is typed into the top's settings from the
  partition's clock report, so it must follow any new partition layout.
* ``aclk`` is held back by delay cells to the mean arrival of the ``clk``
  registers (2.60 ns against 2.53 ns), so the crossings between the two clocks
  need no large hold repair.
* SRAM clock pins are taken from the tree 0.60 to 0.74 ns ahead of their
  capture registers at both levels.

Resets and test
---------------

``rst_n`` and ``aresetn`` are asynchronous and synchronized inside. In shift
mode ``test_mode`` passes both raw resets around their synchronizers, so the
tester must hold them released while shifting. The top has 8 scan chains from
``scan_in[i]`` to ``scan_out[i]``; chain ``i`` passes segment ``i`` of each
partition and then the top's own segment, with lockup latches where it changes
clock tree.

Power
-----

The partition's supply pins are on TopMetal1; the top adds TopMetal2 straps
over the whole die and joins them. The static IR-drop budget is 2.0% in the
partition and 1.0% in the top.

Open at hand-off
----------------

The README's status section and ``signoff/pending`` list every check that has
not passed, with its figure and reason.
