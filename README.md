# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2. It finds the training
sequence of every burst on the 32 carriers, measures delay, channel taps and
frequency offset, and steers the repeater's frame timing and uplink gate
from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers.

The block comes in two speed grades of one function, built and signed off
from this tree:

- **Release 1.3** (design commit 0fbdcb6), `clk` at 150 MHz: release 1.2.2
  with the metal-only change ECO 1 (`STATUS.UPDATE_SKIPPED`, `ID`
  0x42530002), levels `bsync_group`, `bsync_top` and the changed top
  `bsync_top_eco1`.
- **Release 2.0** (design commit 352b4ce), `clk` at 175 MHz: release 1.3's
  function on new base layers, levels `bsync_group_175` and `bsync_top_175`
  (plan, Speed grade at 175 MHz). Its uplink gate's four cycles take 22.9 ns
  in place of 26.7 ns.

After release 1.3's design commit, commit 4006420 changed a make file
(`eco/eco1.mk`, so that make's second pass no longer repeats the sign-off
runs) and no design file, layout script or layout. `make signoff` last ran
whole on 352b4ce, in the release run of record 20, which rebuilt and signed
off release 1.3 beside release 2.0.

![Release 2.0's top: four partitions, the central strip with its two SRAMs, and the clock channel](runs/bsync_top_175_layout.png)

## Targets and results

Both grades' figures come from the release run of record 20: a clean clone
of 352b4ce with an empty build folder, `make tapein` and `signoff run ...
--release` at every level. Release 1.3's netlists and layouts come out of it
equal to those of its own release run (record 17).

| target | specification | release 1.3 | release 2.0 | source |
|---|---|---|---|---|
| setup, slow corner | slack >= 0 at the grade's clock | 150 MHz: partition +0.613 ns, top +0.366 ns | 175 MHz: partition +0.158 ns, top +0.234 ns | sign-off slack |
| hold, fast corner | slack >= 0, 50 ps uncertainty | partition +0.129 ns, top +0.106 ns | partition +0.130 ns, top +0.099 ns | sign-off slack |
| flat timing, four copies, both modes and corners | pins within 1.5 ns budgets | in +0.639 / +0.109 ns, out +0.634 / +0.116 ns (setup / hold) | in +0.811 / +0.111 ns, out +0.572 / +0.114 ns | `make flat-timing-eco1`, `flat-timing-175` |
| clock spread / latest leaf, slow | partition 0.25 / 1.8 ns, top 0.30 / 3.0 ns, SRAM leads 0.5 to 0.8 ns | 0.130 / 1.605 ns, 0.168 / 2.399 ns, leads 0.557 to 0.656 ns | 0.168 / 1.719 ns, 0.271 / 2.541 ns, leads 0.594 to 0.666 ns | clock checks |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.14%, 0.43% (est.) | 0.19%, 0.44% (est.) | sign-off ir |
| power, workload | reported | 36.0 mW a partition, 189.8 mW in all | 40.8 mW a partition, 217.5 mW in all | sign-off power |
| workload | 32 synced, 0 missed switching points, search at most 4,500 cycles | 32, 0, 3,563 cycles at 4 lanes | 32, 0, 3,563 | `FIGURE` lines of the bench |
| latency, skipped updates | feedthrough 3 cycles, uplink at most 4, skipped updates as the model | 3, 4, 1 and 1 | 3, 4, 1 and 1 | `FIGURE` lines of the bench |
| mutants caught | at least 85% | partition 93.3%, top 86.7% | partition 93.3%, top 86.7% | sign-off mutants |
| cells as placed | about 125,000 (est.) | 155,159 (4 x 30,612 + 32,711) | 158,006 (4 x 31,359 + 33,570) | sign-off size |
| spare cells | 1 to 2% a level, every register within about 100 um | partition 469 cells, top 1.56%, farthest 98.7 and 99.9 um | 1.63% partition, 1.89% top, farthest 99.9 and 97.9 um | floorplan checks |
| outline | at most 7 mm2, aspect at most 1.3, 2x2 partitions at 62%, channels at most 40 um | 2,940 x 2,360 um, 6.938 mm2, 1.246, 62.2%, 39.84 um | 2,940 x 2,380 um, 6.997 mm2, 1.235, 62.5%, 39.84 um | floorplan checks |
| global route | within adjusted capacity, no area over 100% | partition 0 tracks; top 0 on seed 2 only (18 and 7 over on seeds 1, 3) | partition 1 track over (open); top 0 on seeds 1, 2 and 3, 100% | flow results, record 19 |
| antennas in the merged top GDS | no marker on the stricter deck; grade: worst ratio at most 190 | no marker, worst 198.9 against 200 | no marker, worst 199.7 against 200 (190 open) | `make tapein` |
| tape-in package | one top cell a GDS, read back | pass | pass | `make tapein` |

## Closed

- Every level gives SIGNOFF PASS in record 20, also with `--release`:
  `bsync_group` (28 checks, 29 with `--release`), `bsync_top` (30, 31),
  `bsync_top_eco1` (31, 32), `bsync_group_175` (28, 29) and
  `bsync_top_175` (30, 31).
- Every own check passes on both grades' tops: flat timing, clock checks,
  scan shift, the four-state reset check, equivalence, floorplan and flow
  results (but the partition's one open track), and both tape-in packages
  with their antenna runs and readbacks.
- `make signoff` compares release 1.3's synthesized netlists and final
  layouts with digests of its release run (`runs/release_1_3_digests.txt`):
  12 of 12 files equal.
- The testbench is release 1.3's, unchanged, at both grades.

## Open

- Release 2.0: the partition's global route ends one track over on one
  gcell edge, listed in `signoff/pending` (record 19). The stricter antenna
  deck's worst ratio is not held 5% below the limit: diodes from a list of
  the deck's gates reach the partition's nets but not those into SRAM
  inputs, and they moved the top's route two tracks over on seed 2. The
  top's route is within capacity on three seeds with its tightest area at
  100%, so any change must be routed on three seeds again.
- Release 1.3: the worst setup path runs through ECO 1's new XOR; spare
  group 13 has no free flip-flop; the new register's clock, reset and scan
  enable nets are at the fanout limit of 8; scan chain 2 is one flip-flop
  longer; the ECO script finds nets by release 1.2.2's generated names;
  the top routes within capacity on seed 2 only and its worst antenna
  ratio is 198.9.
- Both grades: test patterns are not generated here, and the IR drop
  assumes ideal supplies at the block's pins (integration notes, Open at
  hand-off).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the testbenches, the workload at 4, 8 and 9 lanes, the unit
benches, the layout of both release 1.3 levels and the ECO stage with their
early sign-off runs and checks, equivalence, the four-state reset check, and
release 2.0's benches at both levels, synthesis and placed early sign-off.
It passed on a clean clone of 0793495 (release 2.0's records on 352b4ce) in
20 minutes, and on 352b4ce in 27 minutes beside the release run.

`make signoff` signs off all five levels and runs every own check; `make
tapein` then builds both packages (`build/tapein`, `build/tapein-175`).
A stage is redone when the content of its inputs changes, and `build/` may
be a link to a cache folder. Release history: `runs/releases.rst`.

| target | what it makes |
|---|---|
| `synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `eco-`, `views-` + `group`, `top`, `group175` or `top175` | one flow stage, or the hand-off views |
| `synth-eco1`, `eco1-sources`, `eco1-top`, `views-eco1` | the same for ECO 1, with the patched sources |
| `signoff`, `tapein`, `tapein-antenna`, `tapein-readback` | sign-off of every level with the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`), then the packages |
| `bench`, `bench-eco1`, `bench-175`, `bench-lanes`, `unit` | testbenches, lane builds, unit benches |
| `flat-timing`, `clock-checks`, `scan-shift`, `xcheck-rtl`, `xcheck-netlist`, `equiv`, `check-floorplan-*`, `flow-results`, each with `-eco1` or `-175` | own checks |
| `path-study-LEVEL-STAGE`, `check-release-digests`, `clock-checks-fault`, `equiv-fault`, `pictures` | path study, release 1.3 digests, checks on planted faults, pictures |

## Tools

The project's sign-off is the command `signoff` (version 1.6d), configured
for each level in `signoff/`. Only its SIGNOFF PASS counts as signed off.
Synthesis, the router, the simulator and the equivalence checker are
described, with their versions and steps, in `tools/README.rst`, and their
command lines stay in `tools/`. Open tools do the rest (OpenROAD, OpenSTA,
Verilator, KLayout and Python 3).
