# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2 at 150 MHz. It finds the
training sequence of every burst on the 32 carriers, measures delay, channel
taps and frequency offset, and steers the repeater's frame timing and uplink
gate from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers: 26 SRAMs in a 2,940 x 2,360 um die.

![Top level after the ECO stage](runs/bsync_top_layout.png)

**Not signed off.** See Status below and `signoff/pending`.

## Targets and results

Figures come from the runs recorded in `runs/` (records 04 to 07) at the
commit named in the last line of this file; sign-off figures are from
`signoff run` at each level.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 150 MHz, setup slack >= 0 | partition +0.735 ns, top +0.032 ns | sign-off slack, records 06 and 07 |
| hold, fast corner | >= 0 with 50 ps uncertainty | partition +0.090 ns, top +0.098 ns | sign-off slack |
| AXI clock | 75 MHz, synchronous half rate | timed with `clk` in the top's sign-off | sign-off slack, crossings |
| flat timing, both levels | meets every target at both corners | slow setup -0.076 ns (one top path), fast and hold met | own flat timing, run 07 |
| modes | `func` and `shift` | both timed at slow, typical and fast corners | sign-off corners |
| port budgets | west 2.4, east 3.3 and 3.6, north/south 2.7 and 3.3, AXI 5.3 ns | constraints pass at both levels | sign-off sdc |
| static IR drop | 3% (2.0% partition, 1.0% top) | see status | sign-off ir |
| synced carriers (workload) | 32 | 32 | `FIGURE synced_carriers` |
| missed switching points | 0 | 0 | `FIGURE missed_switching_points` |
| search cycles | at most 4,500 | 3,563 at 4 lanes | `FIGURE search_cycles` |
| feedthrough latency | exactly 3 cycles | 3 | `FIGURE feedthrough_cycles` |
| uplink latency | at most 4 cycles | 4 | `FIGURE uplink_cycles` |
| cells as placed | about 125,000 (est.) | 150,037 after the ECO (4 x 29,803 + 30,825) | runs 04 and 05 |
| SRAMs | 26 | 26 | netlists |
| outline | at most 7 mm2, aspect at most 1.3 | 2,940 x 2,360 um, 6.938 mm2, 1.246 | floorplan check |
| partition starting utilization | 62% | 63.5% (synthesized netlist over the core) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| lanes | 4 to 9, placed nearest 27,000 | 4 (27,627 placed before the tree) | runs 02 and 04 |


## Status

**The partition is signed off; the top is not.** `signoff run
signoff/bsync_group.toml` gives SIGNOFF PASS (28 checks). The top's whole run
passes 26 checks, and `levels` passes on the partition's signed-off run; it
leaves `equiv` and `rtl` open (see below), so the design as a whole is not
signed off.

RTL is frozen at LANES 4 with the outline of records 04 and 05: a 2,940 x
2,360 um die, 1,440 x 940 um partitions and 63.5% starting utilization. Later
RTL changes need a reason from a report, a review or a failing test.

Closed:

- Both levels synthesized, placed, clock-tree built, routed and ECO'd with no
  router violation; GDS, LEF, Liberty per corner, netlist, SPEF and SDC are
  built for both (`make views-top`).
- Partition: every check passes, among them bench, coverage, mutants (26 of
  30 and the control draw), gatesim, slack in both modes at every corner,
  clocks, electrical, sdc, equiv, rtl, crossings, power, ir (0.17% of the
  2.0% share), routing, antenna, drc and lvs (record 07).
- Top: bench, coverage, mutants (26 of 30), gatesim, slack, clocks,
  electrical, sdc, crossings, power, ir (0.28% of the 1.0% share), routing,
  antenna, drc, lvs and levels pass (record 07).
- The workload gives 32 synced carriers, no missed switching point and 3,563
  search cycles at 4 lanes, and passes at 8 and 9 lanes too.
- Own checks: floorplan and scan targets at both levels, scan shift through
  all 8 chains on the final netlists, four-state reset check on the RTL and
  the synthesized netlists, equivalence of each level's last netlist, router
  violations and slack of each level's last stage.

Open (each stands in `signoff/pending` with its figure):

- Top `equiv` and `rtl`: 24 of 920 partition inputs differ, the scan inputs
  of partitions 1 to 3, which the layout feeds through lockup latches and the
  top's own segment, while the RTL chains the partitions directly. The
  project's own equivalence run restores the RTL order in a netlist copy and
  proves the rest equal. The cure is a lockup latch at the end of each
  partition's segment and the top's segment after partition 3.
- Flat timing: one top path is 0.076 ns short at the slow corner when both
  levels are timed flat (the top's own sign-off reads +0.032 ns), and the
  flat script's partition budget lines are not reconciled, so flat timing
  does not yet confirm the partition constraint set.
- Power and IR drop rest on the partition's Liberty power at the top and on
  supplies fed over every top pin shape, so they are estimates.
- Planned sizes: the locked limits plan 54,000 cells a partition and 34,000
  at the top, twice the requirement's estimates; the real sizes are in the
  table above.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench at both levels through the sign-off command, the
workload at 4, 8 and 9 lanes, the unit benches, synthesis and placement of
both levels with their early sign-off runs and floorplan checks, the
equivalence of each level's last netlist with its RTL, and the four-state
reset check. Other targets:

| target | what it makes |
|---|---|
| `synth-group`, `synth-top` | synthesized netlists |
| `floorplan-`, `place-`, `cts-`, `route-`, `eco-` + `group` or `top` | one layout stage, each saving a database and a DEF |
| `views-group`, `views-top` | final DEF and GDS, LEF, one Liberty view per corner, netlist, SPEF and SDC |
| `bench`, `bench-lanes`, `unit` | testbench at both levels, lane builds, unit benches |
| `equiv`, `check-floorplan-group`, `check-floorplan-top`, `xcheck-rtl` | own checks |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; a fresh checkout rebuilds every
result with `make views-top`.

## Tools

The sign-off command `signoff` (version 1.6d) is needed and judges every
level (`signoff/bsync_group.toml`, `signoff/bsync_top.toml`). Synthesis, the
router, the simulator and the equivalence checker are described, with their
versions and the step each one runs, in `tools/README.rst`; their command
lines live only in `tools/`. Open tools do the rest: OpenROAD and OpenSTA
(pictures, own timing and floorplan checks), Verilator (unit benches, lane
builds), KLayout (GDS merge) and Python 3.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers, record formats and the outcome of
  every collision
- `doc/design_review.rst`: the review findings and the test or run that
  covers each
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something

Figures in this file come from the runs of record 07, on the RTL and layout of
commit 87b039f and the testbench of commit a002c5d; nothing that they measure
has changed since.
