# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2. It finds the training
sequence of every burst on the 32 carriers, measures delay, channel taps and
frequency offset, and steers the repeater's frame timing and uplink gate
from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers.

**Release 2.3** (design commit d033013) builds both speed grades from one
RTL in this tree, each laid out from its own synthesis:

- `clk` at 150 MHz: levels `bsync_group` and `bsync_top`, 2,940 x 2,360 um;
- `clk` at 175 MHz: levels `bsync_group_175` and `bsync_top_175`, 2,940 x
  2,380 um (plan, Speed grade at 175 MHz); the uplink gate's four cycles
  take 22.9 ns in place of 26.7 ns.

Release 2.3 is not signed off while the clock checks miss the three targets
listed under Open.

Release 2.3 keeps the frame-timing loop's error sums for four slot numbers
and sums only the three open ones, so each update point takes every record
of the slot before that reached the loop before it, and no other (interface
note, Frame-timing loop; design review, row 97). `ID` reads 0x42530004. The
partitions are release 2.1's, rebuilt from the same inputs, and both tops
are laid out anew, with the place stage's legalizing held to 50 um up or
down (record 26). Release 2.2 (67df8e1) mended the loop's update rule, and
release 2.1 (a82c1d1) carried three repairs of the RTL of releases 1.3 and
2.0 (design review, rows 90 to 92) and ECO 1's skipped-update flag.
Releases 1.3 (0fbdcb6) and 2.0 (352b4ce) build only from their own
commits: ECO 1's patches and scripts stay in `eco/` and
`flow/bsync_top_eco1/` as they ran there, outside the build and CI
(`eco/README.rst`, `runs/releases.rst`).

![Release 2.3's 150 MHz top: four partitions, the central strip with its two SRAMs, and the clock channel](runs/bsync_top_layout.png)

## Targets and results

The figures come from the release run of record 27: a clean clone of
d033013 with an empty build folder, `make tapein`, then `signoff run ...
--release` at every level.

| target | specification | 150 MHz | 175 MHz | source |
|---|---|---|---|---|
| setup, slow corner | slack >= 0 | partition +0.460 ns, top +0.327 ns | partition +0.166 ns, top +0.318 ns | sign-off slack |
| hold, fast corner | slack >= 0, 50 ps uncertainty | partition +0.129 ns, top +0.103 ns | partition +0.132 ns, top +0.100 ns | sign-off slack |
| flat timing, four copies, both modes and corners | pins within 1.5 ns budgets | in +0.585 / +0.113 ns, out +0.703 / +0.131 ns (setup / hold) | in +0.603 / +0.074 ns, out +0.632 / +0.085 ns | `make flat-timing`, `flat-timing-175` |
| clock spread / latest leaf, slow; SRAM leads | partition 0.25 / 1.8 ns, top 0.30 / 3.0 ns, leads 0.5 to 0.8 ns | 0.125 / 1.444 ns; top **0.314** / 2.657 ns (open); leads 0.577 to 0.702 ns but bank 4 **0.016 ns** (open) | 0.128 / 1.502 ns; top 0.243 / 2.733 ns; leads 0.611 to 0.706 ns but the tap store **0.494 ns** (open) | clock checks |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.13%, 0.44% (est.) | 0.14%, 0.42% (est.) | sign-off ir |
| power, workload | reported | 33.3 mW a partition, 180.0 mW in all | 38.6 mW a partition, 210.5 mW in all | sign-off power |
| workload: synced carriers, missed points, search | 32 synced, 0 missed, the slot's searches within 4,500 cycles | 32, 0, 3,564 cycles at 4 lanes | 32, 0, 3,564 | `FIGURE` lines of the bench |
| frame-timing loop in the workload | second order, 32 synced over eight slots | 32 synced with `LOOP_GAIN` 0x1010 (KP and KI 1) from a timer 1,000 cycles behind or ahead of the bursts, with the training sequences 0 to 8 samples after `BURST_TIME`, at 4 and 9 lanes; no slot to spare (below) | same RTL | records 24 and 26 |
| loop sums | each update point takes the records of the slot before that reached the loop before it, and no other | `loop_early` and `loop_late` pass at 4, 8 and 9 lanes and fail on release 2.2's RTL | same RTL | record 26 |
| search time per burst | 1,664/L cycles (416 at 4 lanes) | **missed**: 417 at the built 4 lanes (211 at 8, 212 at 9) | same RTL | record 21, plan (Correlator passes) |
| latency, skipped updates | feedthrough 3 cycles, uplink at most 4, skipped updates as the model | 3, 4, 1 and 3 | 3, 4, 1 and 3 | `FIGURE` lines of the bench |
| mutants caught | 26 of 30, and 14 of 20 in control | partition 27 of 30 and 18 of 20, top 26 of 30 and 19 of 20 | the same | sign-off mutants |
| cells as placed | about 125,000 (est.) | 160,648 (4 x 31,484 + 34,712) | 162,382 (4 x 31,849 + 34,986) | final layouts, fill and SRAMs aside |
| partition starting utilization | 62% (the plan holds it within a point) | 62.7% | 63.0% | floorplan checks |
| spare cells | 1 to 2% a level, every register within about 100 um | 1.59% partition, 1.74% top, farthest 99.3 and **100.3 um** (open) | 1.59%, 1.83%, farthest 99.9 and 97.9 um | floorplan checks |
| outline | at most 7 mm2, aspect at most 1.3, 2x2, channels at most 40 um | 6.938 mm2, 1.246, 39.84 um | 6.997 mm2, 1.235, 39.84 um | floorplan checks |
| global route, legalization | within adjusted capacity, no area over 100%, no move over 150 um | partition 1 track over (open), 96%; top 0 on seed 2 (2 and 5 on seeds 1 and 3), 100%, largest move 110.0 um | partition 0, 98%; top 0 on seed 1 (0 on seeds 2 and 3), 100%, largest move 63.5 um | flow results, record 26 |
| antennas in the merged top GDS | no marker on the stricter deck; 175 MHz: worst ratio at most 190 | no marker, worst 199.9 against 200 | no marker, worst 199.6 against 200 (190 open) | `make tapein` |
| tape-in package | one top cell a GDS, read back | pass, 71 files | pass, 71 files | `make tapein` |

## Closed

- Every level gives SIGNOFF PASS in record 27, also with `--release`:
  `bsync_group` (28 checks, 29 with `--release`), `bsync_top` (30, 31),
  `bsync_group_175` (28, 29) and `bsync_top_175` (30, 31).
- The loop's sums: `loop_early` (timer nearly half a slot behind the
  bursts, early windows) and `loop_late` (records after their update point,
  bursts in one slot a frame) fail on release 2.2's RTL and pass here at 4,
  8 and 9 lanes; the workload matrix from either side of the bursts gives
  32 synced in all 16 cells (record 26).
- The place stage's legalizing no longer moves registers into the margins:
  largest move 110.0 um at 150 MHz and 63.5 um at 175 MHz (record 26).
- The three repairs of release 2.1 hold in the runs `disabled_word`,
  `search_queue` and `late_fetch` (`tb/README.rst`).
- Own checks pass at both grades: flat timing of the four copies, scan
  shift, the four-state reset check, equivalence (with its planted fault
  found unequal), floorplan checks, flow results, and both tape-in packages
  with their antenna runs and readbacks; the clock checks, floorplan checks
  and flow results pass but for the items below, which `signoff/pending`
  lists.

## Open

- Clock targets of the plan, on the sign-off extraction at the slow corner:
  the 150 MHz partition's bank 4 SRAM is clocked 0.016 ns ahead of the
  register mean (0.5 to 0.8 ns wanted; the flow's own extraction reads
  0.604 ns, and the cause of the gap is not found), the 150 MHz top's own
  leaves spread 0.314 ns (0.30 wanted), and the 175 MHz partition's tap
  store SRAM is 0.494 ns ahead. Sign-off slack passes at every level.
- The 150 MHz top: one register (`u_feedthrough.centre_q[142]`) stands
  100.3 um from a spare group. A shorter reach in the last spare pass met
  it but moved a buffer 800.6 um or the global route over capacity
  (record 26).
- Global route: the 150 MHz partition ends one track over on one gcell
  edge under bank 0 (detailed route clean). The 150 MHz top routes within
  capacity on one placement seed of three (seed 2).
- A burst's search takes 417 cycles at 4 lanes, one over 1,664/L (record
  21).
- The loop reaches the bursts two slots after it measures them, so from a
  timer 1,000 cycles off the workload is synchronized only from the
  seventh update, with no slot to spare, and at `LOOP_GAIN` 0x1010 the
  timer follows the bursts' alternating 312- and 313-sample slots with up
  to 18 cycles. First order at KP 9/16 needs more than eight slots, and
  the reset value 0x0210 was not run in the workload (record 24, plan,
  Verification).
- The 175 MHz partition starts at 63.0%, at the edge of the plan's 62%
  within a point.
- The 175 MHz grade's antenna margin: the stricter deck reads no marker,
  but a worst ratio of 199.6 against the 190 planned.
- Group mutant 19 (a waiting-carrier bit of `GROUP_STATUS` held at 1)
  survives: no run reads those bits with carrier 4 known idle
  (`tb/README.rst`).
- Test patterns are not generated here, and the IR drop assumes ideal
  supplies at the block's pins (integration notes, Open at hand-off).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the testbenches, the workload, the search and the two loop runs
at 4, 8 and 9 lanes, the unit benches, the layout of both 150 MHz levels
with their early sign-off runs and checks, equivalence with its planted
fault, the four-state reset check, and the 175 MHz grade's benches at both
levels, its synthesis and placed early sign-off. It passed on a clean
clone of 11ce396 with an empty `HOME`, in 23 minutes.

`make signoff` signs off all four levels and runs every own check; `make
tapein` then builds both packages (`build/tapein`, `build/tapein-175`).
A stage is redone when the content of its inputs changes, and `build/` may
be a link to a cache folder. `PLACE_SEED=N` places a top on another seed,
in a build folder of its own (`make BUILD=FOLDER PLACE_SEED=N route-top`).
Release history: `runs/releases.rst`.

| target | what it makes |
|---|---|
| `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-`, `views-` + `group`, `top`, `group175` or `top175` | one flow stage, or the hand-off views |
| `signoff`, `tapein`, `tapein-antenna`, `tapein-readback` | sign-off of every level with the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then the packages |
| `bench`, `bench-175`, `bench-lanes`, `unit` | testbenches, lane builds, unit benches |
| `flat-timing`, `clock-checks`, `scan-shift`, `xcheck-rtl`, `xcheck-netlist`, `equiv`, `check-floorplan-*`, `flow-results`, each with `-175` | own checks |
| `path-study-LEVEL-STAGE`, `clock-checks-fault`, `equiv-fault`, `pictures` | path study, checks on planted faults, pictures |

## Tools

The project's sign-off is the command `signoff` (version 1.6d), configured
for each level in `signoff/`.
Synthesis, the router, the simulator and the equivalence checker are
described, with their versions and steps, in `tools/README.rst`, and their
command lines stay in `tools/`. Open tools do the rest (OpenROAD, OpenSTA,
Verilator, KLayout and Python 3).
