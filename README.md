# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2 at 150 MHz. It finds the
training sequence of every burst on the 32 carriers, measures delay, channel
taps and frequency offset, and steers the repeater's frame timing and uplink
gate from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers: 26 SRAMs in a 2,940 x 2,360 um die.

![Top level after the ECO: four partitions with their SRAMs, the central strip with its two SRAMs on its south edge, and the clock channel](runs/bsync_top_layout.png)

**Release 1.2.2, made from commit 180d01c.** Both levels give SIGNOFF PASS, also with `--release` (`bsync_group` 28 checks, `bsync_top` 30; with `--release` 29 and 31), on layouts that carry spare cells for metal-only changes and antenna diodes on every net that crosses the partition edge, and every own check passes: nothing is listed in `signoff/pending`. The top's global route now ends within its adjusted capacity with its tightest area at 100% (4 tracks over and 110% in release 1.2.1), on placement seed 2; seeds 1 and 3 of the same scripts end 18 and 7 tracks over, and the route stage stops on any. The top's setup slack is +0.404 ns (+0.055 ns in release 1.2.1). The releases, each named by its design commit (the repository holds no tags), are listed in `runs/releases.rst`.

## Targets and results

Every figure below comes from the release run (record 16), made from a clean
checkout of commit 180d01c with an empty build folder: `make tapein` (which
runs `make signoff`, the stricter antenna run, builds the tape-in package and
reads it back) and `signoff run ... --release` at both levels. Sign-off
figures are from `signoff run` at each level.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 150 MHz, setup slack >= 0 | partition +0.613 ns, top +0.404 ns (estimate queue to record arbiter; uplink outputs from +0.598 ns) | sign-off slack |
| hold, fast corner | >= 0 with 50 ps uncertainty | partition +0.129 ns, top +0.107 ns | sign-off slack |
| flat timing, four copies, both modes and corners | every partition pin within its 1.5 ns budgets | pass; inputs +0.639 ns setup, +0.109 ns hold; outputs +0.638 ns, +0.116 ns; inside +0.404 ns, +0.107 ns | `make flat-timing` |
| modes | `func` and `shift` | both timed at slow, typical and fast corners | sign-off corners |
| clock trees, slow corner | spread 0.25 ns and latest leaf 1.8 ns (partition), 0.30 ns and 3.0 ns (top); SRAM leads 0.5 to 0.8 ns | partition 0.130 ns, 1.605 ns; top 0.168 ns over all registers, 2.399 ns; leads 0.557 to 0.656 ns | `make clock-checks` |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.14% partition, 0.43% top (est.) | sign-off ir |
| power (workload) | reported | 36.0 mW a partition, 189.8 mW in all | sign-off power |
| synced carriers (workload) | 32 | 32 | `FIGURE synced_carriers` |
| missed switching points | 0 | 0 | `FIGURE missed_switching_points` |
| search cycles | at most 4,500 | 3,563 at 4 lanes, 1,858 at 8, 1,849 at 9 | `FIGURE search_cycles` |
| feedthrough latency | exactly 3 cycles | 3 | `FIGURE feedthrough_cycles` |
| uplink latency | at most 4 cycles | 4 | `FIGURE uplink_cycles` |
| mutants caught | at least 85% | partition 93.3%, top 86.7% | sign-off mutants |
| cells as placed | about 125,000 (est.) | 155,159 (4 x 30,612 + 32,711; fill and SRAMs aside) | final layouts |
| spare cells | 1 to 2% of each level's cells, every register within about 100 um of a group | partition 67 groups, 469 cells (1.5%); top 72 groups, 504 cells (1.5%); farthest register 98.7 um and 99.9 um | floorplan check |
| antennas on nets across the partition edge | no ratio over the kit's limit in the merged top GDS | no marker; worst cumulative metal ratio 198.9 against 200, on a feedthrough wire of the top over a partition row | `make tapein-antenna` |
| global route | within the adjusted capacity, no area over 100% | partition 0 tracks, 100%; top 0 tracks, 100% (placement seed 2) | flow results |
| SRAMs | 26 | 26 | netlists, GDS |
| top cells in each tape-in GDS | 1 | 1 and 1 | `make tapein` |
| outline | at most 7 mm2, aspect at most 1.3 | 2,940 x 2,360 um, 6.938 mm2, 1.246 | floorplan check |
| partition starting utilization | 62% | 62.2% (1,440 x 965 um; 62.7% with the spares) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| pin order | as the floorplan states | 196 partition and 879 top pins in order | `make tapein` |

The search cycles at 8 and 9 lanes come from the lane builds of `make ci`
(`bench-lanes`), run on commit a02f04c with the same RTL, since the design
is built at 4 lanes.

## Status

**Signed off by the sign-off command; no own target open.** Both levels
give SIGNOFF PASS with and without `--release` on the layouts of commit
180d01c, and the project's own checks pass on them: flat timing in both
modes at both corners for all four partition copies, the clock checks of
both levels, scan shift through all 8 chains, the four-state reset check on
RTL and netlists, floorplan, scan and spare-cell targets, equivalence of
each level's last netlist, the flow results (global route within capacity
and no area over 100% at both levels, legalization moves, router
violations, the flow's slack), the stricter antenna run, and the tape-in
package with its readback. `signoff/pending` is empty.

Closed in release 1.2.2:

- The top's global route ends within its adjusted capacity, with its
  tightest area at 100% (4 tracks over and 110% in release 1.2.1, 355
  tracks and 125% in release 1.1), and its route stage stops on any track
  over or any area above 100%. The strip took 16 um from the edge margins
  (same outline), every second via stack between the top's TopMetal1 straps
  and the rails in the strip is left out, the global route keeps 0.35 of
  Metal3 and 0.3 of Metal5 for detailed routing, the AXI band leaves one
  gcell column free in four, the partition interface registers stand
  beside their pins, and the strip SRAMs two rows higher (record 16).
- The uplink outputs meet their budget by +0.598 ns or more (+0.055 ns in
  release 1.2.1), and the top's worst setup path has +0.404 ns.

Weaknesses: the global route is within capacity on placement seed 2; seeds
1 and 3 of the same scripts end 18 and 7 tracks over (record 16), so a
later change to the top's placement may need another seed, and the route
stage stops until it has one. The top's IR drop rose from 0.25% to 0.43%
of its 1.0% share with the thinned via stacks and narrower TopMetal2
straps. The top's farthest register stands 99.9 um from a spare group, at
the plan's reach of about 100 um, and the stricter antenna run's worst
ratio is 198.9 against 200. The strip's rows are 81% full; the flow
results fail on a legalization move over 150 um after global placement
(release 1.2.2: 53.9 um).

Closed in release 1.2.1:

- The partition's clock leaves spread 0.130 ns (0.291 ns at release 1.2)
  and the top's, partitions included, 0.198 ns (0.301 ns): each SRAM's
  clock chain now starts with a feed buffer beside its tap, so that its
  long wire holds no register back.
- The clock channel's foot and mouth no longer overflow: the channel's
  region adjustment, which the global route read as full rows there, is
  gone, and the AXI nets keep to Metal5 and TopMetal1.

Closed in release 1.2:

- Spare cells at both levels, for metal-only changes (plan, Spare cells;
  integration notes, Spare cells).
- An antenna diode beside every gate of a net that crosses the partition
  edge, and beside the first gate of every input of the block. Sign-off's
  antenna check reads the partition by its abstract, which carries no
  antenna areas, so it does not see these nets; the stricter antenna run on
  the merged top GDS (`make tapein-antenna`, records 13, 14 and 16) stands in
  for it.
- The partition's global route ends within capacity, and a global route
  over its limit stops its stage at both levels.
- Each tape-in GDS holds its design's hierarchy under one top cell.
- Releases are listed by design commit in `runs/releases.rst`.

Limits of what was run: power and IR drop at the top take each partition by
its Liberty power (est.); the IR drop assumes ideal supplies at every strap
end; the plan gives the whole 3% IR-drop budget to the block, so the chip's
share must be agreed (doc/integration.rst, Open at hand-off). `make ci`
(through `.ci/run`, with an empty HOME and a clean environment) passed from a
clean clone of commit a02f04c, which holds release 1.2.2's design files and
its record, in 21 minutes; the global route check (0 tracks, 100%) and the
legalization check (53.9 um) passed in it. The commits after a02f04c change
only text.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the testbench at both levels through the sign-off command, the
workload at 4, 8 and 9 lanes, the unit benches, synthesis and layout of both
levels with their early sign-off runs, floorplan checks and layout checks,
the equivalence of each level's last netlist with its RTL, and the
four-state reset check, in parallel lanes at pinned core counts. Other
targets:

| target | what it makes |
|---|---|
| `synth-group`, `synth-top` | synthesized netlists |
| `floorplan-`, `place-`, `cts-`, `route-`, `eco-` + `group` or `top` | one layout stage, each saving a database and a DEF |
| `views-group`, `views-top` | final DEF and GDS, LEF, one Liberty view and clock latency per corner, netlist, SPEF and SDC |
| `signoff` | both levels' sign-off runs and every own check on them (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `tapein` | the tape-in package in `build/tapein/` after `make signoff` and the stricter antenna run on the merged top GDS (`tapein-antenna`); `tapein-readback` loads each view in a fresh session |
| `bench`, `bench-lanes`, `unit` | testbench at both levels, lane builds, unit benches |
| `flat-timing`, `clock-checks`, `scan-shift`, `xcheck-rtl`, `xcheck-netlist`, `equiv`, `check-floorplan-group`, `check-floorplan-top`, `flow-results` | own checks |
| `clock-checks-fault`, `equiv-fault` | the own checks failing on a planted fault |
| `pictures` | the layout pictures under `runs/` |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; a fresh checkout rebuilds every
result with `make signoff`, in about 50 minutes at 15 cores (`make tapein`
adds the antenna run, the package and its readback: 71 minutes in record 16).

## Tools

The sign-off command `signoff` (version 1.6d) is needed and judges every
level (`signoff/bsync_group.toml`, `signoff/bsync_top.toml`); only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and
the equivalence checker are described, with their versions and the step each
one runs, in `tools/README.rst`; their command lines live only in `tools/`.
Open tools do the rest: OpenROAD and OpenSTA (own timing, clock and floorplan
checks, tape-in views), Verilator (unit benches, lane builds), KLayout (GDS
merge, pictures, GDS readback) and Python 3.

## Documents

- `doc/plan.rst`: the specification, with sizes, floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers, record formats and the outcome of
  every collision
- `doc/design_review.rst`: the review findings and the test or run that
  covers each
- `doc/integration.rst`: notes for chip integration and the tape-in package
- `tb/README.rst`: the testbench, its runs and the surviving mutants
- `runs/`: the run table, the release list and a record of each run that
  decided something

Figures in this file come from the release run of record 16 on commit 180d01c. The commits after 180d01c add the records, the notes and the layout picture of that run, and correct a comment in the top's settings; none changes a layout.
