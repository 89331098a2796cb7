Tape-in package and view readback on the build before the final layouts
========================================================================

We built the tape-in package (``tests/tapein.mk``) from the build as it stood
before the final rebuild, and read every view in it back in a fresh session
of the tool a chip team would use. The sign-off runs in the build are the
partition's (SIGNOFF PASS, 29 checks) and the top's (SIGNOFF FAIL: mutants
failing, equiv, rtl and levels open), on the layouts whose final DEFs have the
digests ``a769c6f9...`` (partition) and ``8c77026c...`` (top). The whole
sign-off was not rerun.

The package was built with ``make -k -j2 -f Makefile -f tests/tapein.mk
tapein-package``, since ``tests/tapein.mk`` is not yet included by the
Makefile, and the readback with ``make ... tapein-readback``. The figures
below are from runs on the build before the partition's rebuild started.

Package
-------

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - GDS of both levels
     - built; ``bsync_top`` places 4 ``bsync_group`` and 26 SRAMs (20 of
       256x48, 4 of 64x64, 2 of 256x64), the partition 6; the merged
       partition equals ``bsync_group.gds`` in all 235 of its cells
   * - LEF, Liberty (3 corners), netlists with and without supplies, SPEF
       (3 corners)
     - built
   * - SDC per mode, both levels
     - built
   * - clock arrivals, 3 corners, both levels
     - built
   * - pin orders
     - built; 196 partition pins and 879 top pins in the stated order
   * - sign-off runs
     - failed: files that the runs judged have changed since
       (``rtl/top/bsync_top.sv``, ``designs/bsync_top.json``,
       ``tb/bsync_model.sv``, ``tb/bsync_tb.sv``)
   * - flat timing
     - failed: see below
   * - port budgets, manifest
     - not built, since they need the flat timing

Flat timing
-----------

The reports of ``make flat-timing`` in the build were written before both
sign-off runs exported the netlists and parasitics that the package holds,
and the package refuses them as stale. We ran the present
``scripts/flat_timing.tcl`` once more on the sign-off netlists and
parasitics, into a folder of the tape-in work area, and built the package
from that (``FLAT_TIMING_DIR``). Its reports give the worst paths across each
partition's boundary, but only endpoint lists for the design as a whole, so
the 40 classes of paths inside the top and inside each partition (setup and
hold, two modes, two corners) are missing and the flat timing part still
fails.

.. list-table::
   :header-rows: 1

   * - worst flat slack (ns)
     - reports in the build
     - rerun on the sign-off netlists
   * - setup, func, slow
     - -0.076
     - +0.355
   * - hold, func, slow
     - +0.311
     - +0.311
   * - setup, func, fast
     - +2.403
     - +2.319
   * - hold, func, fast
     - +0.076
     - +0.076
   * - boundary setup, func, slow (worst copy)
     - +2.922 (``u_group3`` inputs)
     - +1.943 (``u_group1`` inputs)
   * - boundary hold, func, fast (worst copy)
     - +0.148 (``u_group0`` inputs)
     - +0.173 (``u_group0`` inputs)

.. code-block:: text

   PASS  top   func  slow  setup            worst slack 0.355 ns
   PASS  top   func  slow  hold             worst slack 0.311 ns
   PASS  top   func  fast  hold             worst slack 0.076 ns
   FAIL  top   func  slow  u_group1 budget  outputs need 8.991 ns setup and -0.258 ns hold outside (budget 1.500 and 0.000) (reference 2.525 ns)

Most of the script's budget lines still fail, as in record 07, so the
partition constraint set is not confirmed.

Readback
--------

Each view was read in a session of its own (``build/tapein-readback/``):

.. code-block:: text

   PASS  readback bsync_top: corner slow, LEF macro bsync_top BLOCK, 2940.0 x 2360.0 um, 879 signal pins, supplies VDD, VSS, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   PASS  readback bsync_top: wrapper linked: 879 Liberty pins, 0 only in the LEF, 0 only in the Liberty
   PASS  readback bsync_top: corner slow: worst setup slack 2.499 ns at u_block/scan_en, hold 0.436 ns at u_block/s_axi_araddr[4]
   PASS  readback bsync_top: corner fast: worst setup slack 4.935 ns at u_block/scan_en, hold 0.180 ns at u_block/s_axi_araddr[4]
   PASS  readback bsync_group: wrapper linked: 196 Liberty pins, 0 only in the LEF, 0 only in the Liberty
   slow func: tapein views: bsync_top func slow worst setup slack 0.484 ns, hold 0.337 ns
   fast func: tapein views: bsync_top func fast worst setup slack 2.285 ns, hold 0.112 ns
   power netlist: tapein views: bsync_top linked from bsync_top.pg.v, 30537 instances, 881 ports, 61062 supply pin warnings
   PASS  readback build/tapein/gds/bsync_top.gds: 903 cells (698 under bsync_top, 111 top cells), 40 layers, bsync_top from (0.000, 0.000) to (2940.000, 2360.000) um, database unit 0.001 um

.. list-table::
   :header-rows: 1

   * - view
     - tool
     - what it reports
   * - LEF and Liberty, each corner
     - openroad, with a wrapper around one instance
     - both load and link; LEF and Liberty agree pin for pin (196 and 879);
       the top's Liberty area is 6.557 mm2 against a 6.938 mm2 outline
   * - netlist, SPEF and written SDC
     - sta
     - both link; every net but the unread inputs is annotated (18 in the
       partition, ``cfg_wdata[31:15]`` and ``smp_data[31]``; 56 in the top, 8
       unread AXI bits and 12 unread ``est_data`` bits of each partition);
       the slack equals that of the session that wrote the SDC at the slow
       corner in both modes
   * - power netlist
     - sta
     - links; every cell's VDD and VSS pins are unknown to the kit's
       Liberty, as expected
   * - GDS
     - KLayout
     - loads; 34 layers in the partition, 40 in the top, outlines as in the
       LEF

The written SDC takes the budgets' reference register that the sign-off
helper picks at the slow corner. Read at the typical and fast corners, the
top's worst setup slack is 12 and 14 ps below that of a session with the
source constraints (1.916 against 1.928 ns, 2.285 against 2.299 ns).

Checks shown failing
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - pin order, top
     - DEF with ``dl0_data[3]`` and ``[4]``, and ``ft_in[10]`` and ``[11]``,
       swapped
     - FAIL, 4 strays; the package's table stayed as it was
   * - pin order, partition
     - DEF with ``smp_valid`` 30 um west of its place
     - FAIL, ``smp_valid: x = 1039.440, stated 1069.440``
   * - GDS contents
     - top GDS with one partition instance deleted
     - FAIL, 3 partitions and 20 SRAMs placed
   * - LEF against Liberty
     - partition LEF without the ``ready`` pin
     - FAIL, ``1 only in the Liberty (ready)``
   * - manifest
     - a changed file and an extra file
     - FAIL on both
   * - GDS contents
     - a later package run, after the partition's layout had been rebuilt
       and the top's had not
     - FAIL, ``bsync_group is not the layout of build/tapein/gds/bsync_group.gds``,
       and the sign-off sources check named the partition's new DEF, GDS and
       views
   * - sign-off sources, flat timing
     - the build itself
     - FAIL, as above

.. code-block:: text

   STRAY  feedthrough bit 10: in at x = 552.680, out at 549.400
   STRAY  feedthrough bit 11: in at x = 549.400, out at 552.680
   STRAY  feedthrough: ft_in[11] out of order after ft_in[10]
   STRAY  west dl0_*: dl0_data[4] out of order after dl0_data[3]
   FAIL  pin order bsync_top: 4 strays from the stated order (build/tapein-work/pins/bsync_top_pins.txt)

Open
----

* The package is not complete: the sign-off runs must be redone on the
  present sources, and the flat timing must give the worst paths inside the
  top and inside each partition. The port budgets and the manifest follow.
* The readback checked the manifest first and failed there, since no
  manifest was written. Every view was still read.
* The merged GDS files hold 110 (top) and 74 (partition) further top cells,
  the SRAM views' spare cells, which nothing places.
* The Liberty views' data arcs leave the clock tree out and carry it in
  clock tree arcs of their own, which a tool applies only to propagated
  clocks. The readback used ideal clocks, so its slacks are taken against
  the mean clock arrival inside, and like every figure of an abstract they
  are estimates.
* On the west edge ``dl0_*`` (Metal5) shares 6.7 um of the edge with the top
  bits of ``ul_in_*`` (Metal3). The check accepts this, since both ends of
  ``dl0_*`` lie above those of ``ul_in_*`` and the layers differ.
