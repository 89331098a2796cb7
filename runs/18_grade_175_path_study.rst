Speed grade at 175 MHz: path study
==================================

We synthesized both levels of the grade from release 1.3's function (the
ECO 1 RTL) with constraints at 5.714 ns (``clk``) and 11.428 ns (``aclk``),
and placed them on release 1.3's floorplan with scan flops, clock gates,
5% OCV and 200 ps of setup uncertainty in. ``make path-study-LEVEL-STAGE``
prints the worst slow-corner setup slack of each path class from a saved
stage: after placement with ideal clocks, and after the clock tree with
propagated clocks. Placement here already includes its own repair; the
figures before repair come from the repair log.

The study found no class that needs a new pipeline stage. Every class but
the SRAM reads meets timing after placement repair, and the reads meet
once the tree gives the SRAM clock pins their lead. The RTL stays release
1.3's.

Partition
---------

Before repair the partition placed at -0.36 ns, all of it on SRAM reads.
With an ideal clock those reads cannot meet 5.714 ns, so timing-driven
placement and repair chased them, pulled the capture wires of the five
banks together under bank 0 and buffered them (416 repair buffers against
333 in release 1.3). The grade's placement now gives the SRAM clock pins
0.55 ns of ideal latency, the lower bound of the lead that the tree gives
them (355 repair buffers). The table is that placement. The path study
session itself reads the plain constraints, so its ideal-clock SRAM reads
show the full shortfall.

.. list-table::
   :header-rows: 1

   * - class
     - placed, before the lead at placement
     - placed
     - after the tree
   * - SRAM read (256x48 bank to its capture register)
     - -0.358
     - -0.358 (ideal clock)
     - +0.139
   * - SRAM write
     - +3.172
     - +2.917
     - +2.211
   * - Booth multiplier (frequency estimator)
     - +0.035
     - +0.296
     - +0.412
   * - frequency estimator angle (CORDIC)
     - -0.090
     - +0.180
     - +0.303
   * - lag correlator
     - +0.001
     - +0.324
     - +0.150
   * - peak picker
     - +0.017
     - +0.199
     - +0.265
   * - search control
     - +0.661
     - +0.930
     - +0.825
   * - input ports (1.5 ns budget)
     - +0.021
     - +0.228
     - +0.254
   * - output ports (1.5 ns budget)
     - +2.583
     - +2.433
     - +2.334
   * - register read (``cfg_rdata``)
     - +2.867
     - +2.886
     - +2.826

After the eco stage the partition's flow reads +0.160 ns setup and +0.131
ns hold, and the grade's partition sign-off +0.158 ns and +0.130 ns.

Top
---

Placed on release 1.3's outline (strip 386 um), the top started repair at
-0.865 ns with 251 failing endpoints, on the uplink gate's path from the
west input register through the gain table's 32-way select to the Booth
digit registers (``multiply_two_q``). Repair brought every class but the
SRAM reads to within 0.01 ns, with 946 buffers and 3,378 resized cells
(release 1.3: 462 buffers). Its global route then ended 93 tracks over the
adjusted capacity, in the strip's centre and west half. The second table
is the final grade top (record 19) on the same classes.

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - after the tree
   * - SRAM read (estimate store, gate schedule)
     - -0.241 (ideal clock)
     - +0.350
   * - SRAM write
     - +3.589
     - +2.839
   * - estimate queue to record arbiter
     - +0.023
     - +0.534
   * - uplink gate (gain select into the Booth digits)
     - +0.319
     - +0.381
   * - gain multiplier
     - +0.831
     - +0.771
   * - timing loop
     - +0.210
     - +0.361
   * - register unit read (``rsp_rdata_q``)
     - +0.685
     - +0.635
   * - partition outputs into the top
     - +0.045
     - -0.037
   * - partition inputs
     - +0.377
     - +0.248
   * - west ports
     - +0.839
     - +0.756
   * - east ports
     - -0.054
     - +0.429
   * - feedthrough in / out
     - +2.336 / +0.976
     - +1.501 / +0.823
   * - AXI in / out
     - +3.891 / +3.513
     - +3.926 / +3.941

The partition-output class after the tree is the path from a scan lockup
latch behind group 3's last chain register into the feedthrough's first
register. The flow times it at the functional period because it leaves scan
enable free; sign-off times it in shift mode at 40 ns, and its functional
constraints declare the chain links false. The eco stage's repair meets it.

Reading the classes
-------------------

* SRAM reads: the kit's Liberty gives 5.15 to 5.26 ns of clock to output at
  its smallest slew and load, and 5.20 to 5.31 ns at a 0.05 ns clock and
  10 fF. The tree's lead of 0.55 to 0.75 ns meets every read, with +0.139
  ns left in the partition and +0.350 ns at the top after the tree.
* Booth multiplier and CORDIC angle: met after the lead was given to
  placement, which stopped the placer spending its effort on the reads.
* Estimate queue to record arbiter: met by placement repair. The queue
  registers and the arbiter stand where release 1.3 put them.
* Uplink gate: met by placement repair, but the repair is what crowds the
  strip; record 19 takes it up.
* Ports: every port class keeps over 0.4 ns after the tree.
* Register reads: over 0.6 ns at the top and over 2.8 ns in the partition.

Not run: the study times the flow's mode (scan enable free) only. Shift
mode and the fast corner are judged by sign-off and flat timing (record 19).
