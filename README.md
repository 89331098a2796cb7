# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2 at 150 MHz. It finds the
training sequence of every burst on the 32 carriers, measures delay, channel
taps and frequency offset, and steers the repeater's frame timing and uplink
gate from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers.

![Top level: four partitions, the central strip and the clock channel](runs/bsync_top_layout.png)

## Release 1.3

Release 1.3 is made from commit 0fbdcb6. It is release 1.2.2 (design commit
180d01c) with one metal-only change on the top, ECO 1, which adds the
skipped-update flag `STATUS.UPDATE_SKIPPED` and `ID` 0x42530002 (plan, Metal
change ECO 1). The changed top `bsync_top_eco1` uses 13 spare cells and is
routed on Metal2 to Metal4, so six masks are new. The changed RTL and
testbench are patches in `eco/`, and earlier releases are described in
`runs/releases.rst`.

`make signoff` last ran whole on 0fbdcb6, in the release run of record 17.
The later commit 4006420 changes a make file, `eco/eco1.mk`, so that
`flat-timing-eco1` no longer depends on `signoff-eco1` and make's second pass
no longer repeats the three sign-off runs. No design file, layout script or
layout changed, and no whole `make signoff` has run since. Other later
commits add record 17, notes, sign-off figures, the 175 MHz speed grade's
locked limits, and a check in `make signoff` that the rebuilt netlists and
layouts equal the release run's (record 17).

## Targets and results

The figures come from the release run of record 17, with release 1.2.2's top
in parentheses where it differs.

| target | specification | release 1.3 | source |
|---|---|---|---|
| setup, slow corner | 150 MHz, slack >= 0 | partition +0.613 ns, top +0.366 ns (1.2.2 +0.404 ns), uplink outputs from +0.596 ns | sign-off slack |
| hold, fast corner | slack >= 0, 50 ps uncertainty | partition +0.129 ns, top +0.106 ns (1.2.2 +0.107 ns) | sign-off slack |
| modes | `func`, `shift` | both at slow, typical and fast corners | sign-off corners |
| ECO 1 paths | met at both corners and modes | +0.331 ns setup, +0.281 ns hold | ECO stage report |
| metal-only change | no cell added, removed, moved or resized, Via4 and up reused | 0 / 0 / 0 / 0, 36 nets rerouted, six masks new, 34 reused | sign-off frozen and goals, mask comparison |
| flat timing, four copies | pins within 1.5 ns budgets | setup / hold, in +0.639 / +0.109 ns, out +0.634 / +0.116 ns, inside +0.366 / +0.106 ns (1.2.2 out +0.638, inside +0.404 ns) | `make flat-timing-eco1` |
| clock spread / latest leaf, slow | partition 0.25 / 1.8 ns, top 0.30 / 3.0 ns, SRAM leads 0.5 to 0.8 ns | partition 0.130 / 1.605 ns, top 0.168 / 2.399 ns, leads 0.557 to 0.656 ns | `make clock-checks-eco1` |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.14%, 0.43% (est.) | sign-off ir |
| power, workload | reported | 36.0 mW a partition, 189.8 mW in all | sign-off power |
| workload | 32 synced carriers, 0 missed switching points, search at most 4,500 cycles | 32, 0, 3,563 cycles at 4 lanes as built (1,858 at 8, 1,849 at 9 in lane builds) | `FIGURE synced_carriers`, `missed_switching_points`, `search_cycles` |
| latency | feedthrough exactly 3 cycles, uplink at most 4 | 3, 4 | `FIGURE feedthrough_cycles`, `uplink_cycles` |
| skipped updates | equal to the model's | 1 and 1 | `FIGURE skipped_updates`, `model_skipped_updates` |
| mutants caught | at least 85% | partition 93.3%, top 86.7% (changed RTL 86.7%, control 95.0%) | sign-off mutants |
| cells as placed | about 125,000 (est.) | 155,159 (4 x 30,612 + 32,711, no fill or SRAMs) | final layouts |
| spare cells | 1 to 2% a level, every register within about 100 um of a group | partition 67 groups, 469 cells, top 72 groups, 491 of 504 left (1.56%), farthest register 98.7 and 99.9 um from a free gate | floorplan check |
| antennas, partition edge | within the kit's limit in the merged GDS | no marker, worst metal ratio 198.9 against 200 | `make tapein-antenna` |
| global route | within adjusted capacity, no area over 100% | 0 tracks, 100% at both levels (top on placement seed 2) | flow results |
| SRAMs, top cells per GDS | 26, 1 | 26, 1 and 1 | netlists, GDS, `make tapein` |
| floorplan | outline at most 7 mm2 and aspect 1.3, utilization 62%, channels at most 40 um | 2,940 x 2,360 um, 6.938 mm2, 1.246, 62.2% (1,440 x 965 um, 62.7% with spares), 39.84 um | floorplan check |
| pin order | as the floorplan states | 196 partition and 879 top pins | `make tapein` |

## Closed

- All three levels give SIGNOFF PASS, also with `--release`: `bsync_group`
  (28 checks, 29), release 1.2.2's `bsync_top` (30, 31) and `bsync_top_eco1`
  (31, 32). `signoff/pending` is empty.
- Every own check passes on both tops, the tape-in package and its readback
  included.

## Open

- The changed top's worst setup path runs through the new XOR in front of
  response bit 0.
- Spare group 13 has no free flip-flop, so nearby registers are up to
  145 um from one.
- The new register's clock leaf, reset and scan enable nets are at the
  Liberty fanout limit of 8.
- Scan chain 2 is one flip-flop longer, so test patterns must be made
  again. None were made, and the changed top had no timing simulation.
- The ECO script finds nets by release 1.2.2's generated names. A rebuild
  reproduces them, a changed base layout would not.
- From release 1.2.2, the top's global route is within capacity on placement
  seed 2 only (18 and 7 tracks over on seeds 1 and 3). Its IR drop estimate
  is 0.43% of a 1.0% share, the worst antenna ratio 198.9 against 200, and
  the strip's rows are 81% full.
- IR drop assumes ideal supplies and the partitions' Liberty power. The
  chip's share of the 3% must be agreed (integration notes, Open at
  hand-off).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the testbenches, the workload at 4, 8 and 9 lanes, the unit benches,
the layout of both levels and the ECO stage with their early sign-off runs
and checks, equivalence and the four-state reset check. It passed on a clean
clone of 0fbdcb6 in 22 minutes.

A stage is redone when the content of its inputs changes, and `build/` may
be a link to a cache folder.

| target | what it makes |
|---|---|
| `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-`, `views-` + `group` or `top` | one flow stage, or the hand-off views |
| `synth-eco1`, `eco1-sources`, `eco1-top`, `views-eco1` | the same for ECO 1, with the patched sources |
| `signoff`, `tapein`, `tapein-antenna`, `tapein-readback` | every level from a fresh checkout through sign-off and own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then the changed top's package, antenna run and readback |
| `bench`, `bench-eco1`, `bench-lanes`, `unit` | testbenches, lane builds, unit benches |
| `flat-timing`, `clock-checks`, `scan-shift`, `xcheck-rtl`, `xcheck-netlist`, `equiv`, `check-floorplan-group`, `check-floorplan-top`, `flow-results` | own checks |
| `flat-timing-eco1`, `clock-checks-eco1`, `scan-shift-eco1`, `xcheck-eco1`, `equiv-eco1`, `check-floorplan-eco1` | on the changed top |
| `clock-checks-fault`, `equiv-fault`, `pictures` | checks on a planted fault, pictures |

## Tools

The project's sign-off is the command `signoff` (version 1.6d), configured
for each level in `signoff/`. Only its SIGNOFF PASS counts as signed off.
Synthesis, the router, the simulator and the equivalence checker are
described, with their versions and steps, in `tools/README.rst`, and their
command lines stay in `tools/`. Open tools do the rest (OpenROAD, OpenSTA,
Verilator, KLayout and Python 3).
