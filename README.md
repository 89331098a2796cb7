# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2 at 150 MHz. It finds the
training sequence of every burst on the 32 carriers, measures delay, channel
taps and frequency offset, and steers the repeater's frame timing and uplink
gate from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers: 26 SRAMs in a 2,940 x 2,360 um die.

**Release 1.3, made from commit 0fbdcb6.** Release 1.3 is release 1.2.2 (design commit 180d01c) with one metal-only change on the top, ECO 1: the skipped-update flag `STATUS.UPDATE_SKIPPED` and `ID` 0x42530002, made on 13 of the top's spare cells and routed on Metal2 to Metal4, so that six masks (Via1, Metal2, Via2, Metal3, Via3, Metal4) are new and every other layer is release 1.2.2's (plan, Metal change ECO 1; integration notes, Metal change ECO 1). The partitions, release 1.2.2's RTL and its layout scripts are unchanged; the changed RTL and testbench stand as patches in `eco/`. All three levels give SIGNOFF PASS, also with `--release`: `bsync_group` (28 checks, 29 with `--release`), release 1.2.2's `bsync_top` (30, 31) and the changed top `bsync_top_eco1` (31, 32). Every own check passes on both tops, and nothing is listed in `signoff/pending`. `make signoff` last ran whole at commit 0fbdcb6, in the release run of record 17. One later commit, 4006420, changes a make file, `eco/eco1.mk`: `flat-timing-eco1` no longer depends on `signoff-eco1`, so the second pass of make no longer runs the three sign-off runs again. It changes no design file, layout script or layout, and no whole `make signoff` has run on it yet. The other commits after 0fbdcb6 add record 17, the notes, the sign-off figures and the locked limits files of the 175 MHz speed grade. The releases, each named by its design commit (the repository holds no tags), are listed in `runs/releases.rst`.

![Top level: four partitions with their SRAMs, the central strip with its two SRAMs on its south edge, and the clock channel (release 1.2.2's base layers, which release 1.3 keeps)](runs/bsync_top_layout.png)

![Region of ECO 1 in the strip: the shapes that differ from release 1.2.2 (blue Metal2, red Metal3, green Metal4) over the old wires, the spare groups, and the taken cells in yellow](runs/bsync_top_eco1_change.png)

## Targets and results

Every figure below comes from the release run (record 17), made from a clean
checkout of commit 0fbdcb6 with an empty build folder: `make tapein` (which
runs `make signoff` on all three levels, the stricter antenna run and the
mask comparison on the changed top, builds the tape-in package from the
changed top and reads it back) and `signoff run ... --release` at each level.
`make tapein` ended with exit 0 in 148 minutes, of which about 50 went to
repeating the sign-off runs. Where the changed top differs from release
1.2.2's top, both are given.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 150 MHz, setup slack >= 0 | partition +0.613 ns; changed top +0.366 ns (a read of the gate schedule through the new XOR of response bit 0; release 1.2.2's top +0.404 ns); uplink outputs from +0.596 ns | sign-off slack |
| hold, fast corner | >= 0 with 50 ps uncertainty | partition +0.129 ns; changed top +0.106 ns (release 1.2.2 +0.107 ns) | sign-off slack |
| new paths of ECO 1 | setup and hold met at both corners in both modes, spare cells only | worst through the change +0.331 ns setup (slow), +0.281 ns hold (fast), at the flow's corners | ECO stage report |
| metal-only change | no cell added, removed, moved or resized; Via4 and above reused | 0 / 0 / 0 / 0 cells; 36 nets rerouted; six masks new (Via1 to Metal4), 34 layers reused | sign-off frozen and goals; `make tapein` mask comparison |
| flat timing, four copies, both modes and corners | every partition pin within its 1.5 ns budgets | pass; inputs +0.639 ns setup, +0.109 ns hold; outputs +0.634 ns, +0.116 ns; inside +0.366 ns, +0.106 ns (release 1.2.2's top: outputs +0.638 ns, inside +0.404 ns) | `make flat-timing-eco1` |
| modes | `func` and `shift` | both timed at slow, typical and fast corners | sign-off corners |
| clock trees, slow corner | spread 0.25 ns and latest leaf 1.8 ns (partition), 0.30 ns and 3.0 ns (top); SRAM leads 0.5 to 0.8 ns | partition 0.130 ns, 1.605 ns; changed top 0.168 ns over all registers, 2.399 ns (as release 1.2.2); leads 0.557 to 0.656 ns | `make clock-checks-eco1` |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.14% partition, 0.43% top (est.) | sign-off ir |
| power (workload) | reported | 36.0 mW a partition, 189.8 mW in all | sign-off power |
| synced carriers (workload) | 32 | 32 | `FIGURE synced_carriers` |
| missed switching points | 0 | 0 | `FIGURE missed_switching_points` |
| search cycles | at most 4,500 | 3,563 at 4 lanes, 1,858 at 8, 1,849 at 9 | `FIGURE search_cycles` |
| feedthrough latency | exactly 3 cycles | 3 | `FIGURE feedthrough_cycles` |
| uplink latency | at most 4 cycles | 4 | `FIGURE uplink_cycles` |
| skipped updates (workload of the changed top) | equal to the model's | 1 and 1 | `FIGURE skipped_updates`, `FIGURE model_skipped_updates` |
| mutants caught | at least 85% | partition 93.3%, top 86.7% (changed RTL: 86.7%, control 95.0%) | sign-off mutants |
| cells as placed | about 125,000 (est.) | 155,159 (4 x 30,612 + 32,711; fill and SRAMs aside), the same in release 1.3 | final layouts |
| spare cells | 1 to 2% of each level's cells, every register within about 100 um of a group | partition 67 groups, 469 cells; top 72 groups, 491 cells left of 504 (1.56%); farthest register 98.7 um and 99.9 um from a group with a free gate | floorplan check |
| antennas on nets across the partition edge | no ratio over the kit's limit in the merged top GDS | no marker in the changed top's merged GDS; worst cumulative metal ratio 198.9 against 200, on a feedthrough wire of the top over a partition row, as in release 1.2.2 | `make tapein-antenna` |
| global route | within the adjusted capacity, no area over 100% | partition 0 tracks, 100%; top 0 tracks, 100% (placement seed 2) | flow results |
| SRAMs | 26 | 26 | netlists, GDS |
| top cells in each tape-in GDS | 1 | 1 and 1 | `make tapein` |
| outline | at most 7 mm2, aspect at most 1.3 | 2,940 x 2,360 um, 6.938 mm2, 1.246 | floorplan check |
| partition starting utilization | 62% | 62.2% (1,440 x 965 um; 62.7% with the spares) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| pin order | as the floorplan states | 196 partition and 879 top pins in order | `make tapein` |

The search cycles at 8 and 9 lanes come from the lane builds of `make ci`
(`bench-lanes`), run on commit 0fbdcb6 with the same RTL, since the design
is built at 4 lanes. Release 1.2.2's top gives the same figures as in record
16 where the table names only the changed top's.

## Status

**Signed off by the sign-off command; no own target open.** All three
levels give SIGNOFF PASS with and without `--release` on the layouts of
commit 0fbdcb6, and the project's own checks pass on both tops: flat timing
in both modes at both corners for all four partition copies, the clock
checks, scan shift through all 8 chains, the four-state reset check on RTL
and netlists, floorplan, scan and spare-cell targets, equivalence of each
level's last netlist and of the changed top with the changed RTL, the flow
results, and the stricter antenna run and the mask comparison on the changed
top, and the tape-in package of the changed top with its readback (72
files, one top cell in each GDS). `signoff/pending` is empty. The release
run's second make repeated the three sign-off runs with the same results
(record 17), which a later commit stops.

Closed in release 1.3 (ECO 1):

- `STATUS.UPDATE_SKIPPED` shows an update point that started no update,
  and `ID` reads 0x42530002 (interface note, Skipped updates and
  Revisions). The changed RTL's testbench adds the cases of the change to
  its twelve runs, and its workload counts a real skipped update.
- The change is made on the routed top of release 1.2.2 with 13 spare
  cells of five groups and no cell added, removed, moved or resized. Every
  other wire stays as drawn: nets that lost a pin or are new (25) are
  routed again, and each existing net that only gains pins (11, with 14
  pins) keeps its wire and gets a branch. The route keeps to Metal2 to
  Metal4, so six masks are new; Metal1, Via4, Metal5, the top metals and
  the base layers are reused (integration notes, Metal change ECO 1).
- The new register joins scan chain 2 (927 top flip-flops) on its own clock
  leaf, and takes its reset from the core tree.

Weaknesses, listed in the design review and the integration notes: the
changed top's worst setup path, +0.366 ns, now runs through the new XOR in
front of response bit 0 (+0.404 ns in release 1.2.2). Group 13 has no free
flip-flop left, so the registers around it are up to 145 um from a group
with one (the reach to a group with a free gate is 99.9 um). The new
register's clock leaf, reset net and scan enable net are at the Liberty
fanout limit of 8. Test patterns must be made again for chain 2. The ECO
script names the reused nets by the generated names of release 1.2.2's
netlist, which a rebuild reproduces exactly; a changed base layout would
need them found again. The weaknesses of release 1.2.2 stand: the global
route is within capacity on placement seed 2 only (18 and 7 tracks over on
seeds 1 and 3), the top's IR drop is 0.43% of its 1.0% share, the stricter
antenna run's worst ratio on release 1.2.2 was 198.9 against 200, and the
strip's rows are 81% full.

Closed in release 1.2.2:

- The top's global route ends within its adjusted capacity, with its
  tightest area at 100% (4 tracks over and 110% in release 1.2.1), and its
  route stage stops on any track over or any area above 100% (record 16).
- The uplink outputs meet their budget by +0.598 ns or more (+0.055 ns in
  release 1.2.1).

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
share must be agreed (doc/integration.rst, Open at hand-off). No timing
simulation of the changed top was run beyond sign-off's zero-delay gate
runs, and no test patterns were generated. `make ci` (through `.ci/run`,
with an empty HOME and a clean environment) passed from a clean clone of
commit 0fbdcb6, release 1.3's design commit, in 22 minutes; it now also
applies the patches, runs the changed top's testbench, makes the ECO stage
on its own routed top and proves it equivalent to the changed RTL.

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
| `synth-group`, `synth-top`, `synth-eco1` | synthesized netlists (`synth-eco1`: the changed RTL of ECO 1, the reference of the metal change) |
| `floorplan-`, `place-`, `cts-`, `route-`, `eco-` + `group` or `top` | one layout stage, each saving a database and a DEF |
| `views-group`, `views-top` | final DEF and GDS, LEF, one Liberty view and clock latency per corner, netlist, SPEF and SDC |
| `eco1-sources`, `eco1-top`, `views-eco1` | ECO 1: the patched copy of `rtl/` and `tb/`, the metal change on release 1.2.2's routed top, and the changed top's views |
| `signoff` | the sign-off runs of `bsync_group`, `bsync_top` and `bsync_top_eco1`, and every own check on them (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `tapein` | the tape-in package of the changed top in `build/tapein/` after `make signoff`, the stricter antenna run on its merged GDS (`tapein-antenna`) and the comparison of its masks with release 1.2.2's; `tapein-readback` loads each view in a fresh session |
| `bench`, `bench-eco1`, `bench-lanes`, `unit` | testbench at both levels and on the changed top, lane builds, unit benches |
| `flat-timing`, `clock-checks`, `scan-shift`, `xcheck-rtl`, `xcheck-netlist`, `equiv`, `check-floorplan-group`, `check-floorplan-top`, `flow-results` | own checks |
| `flat-timing-eco1`, `clock-checks-eco1`, `scan-shift-eco1`, `xcheck-eco1`, `equiv-eco1`, `check-floorplan-eco1` | the same own checks on the changed top |
| `clock-checks-fault`, `equiv-fault` | the own checks failing on a planted fault |
| `pictures` | the layout pictures under `runs/`, the change's region among them |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; a fresh checkout rebuilds every
result with `make signoff` (all three levels and every own check), and
`make tapein` adds the antenna run, the mask comparison, the package and its
readback (record 17).

## Tools

The sign-off command `signoff` (version 1.6d) is needed and judges every
level (`signoff/bsync_group.toml`, `signoff/bsync_top.toml`,
`signoff/bsync_top_eco1.toml`); only its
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
- `tb/README.rst`: the testbench, its runs and the surviving mutants (release
  1.2.2's; the changed top's notes are in the patched copy that
  `eco/bsync_top_eco1_tb.patch` makes)
- `eco/`: the changed RTL and testbench of ECO 1, as patches on `rtl/` and
  `tb/`
- `runs/`: the run table, the release list and a record of each run that
  decided something

Figures in this file come from the release run of record 17 on commit 0fbdcb6.
