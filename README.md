# mainz-bsync

mainz-bsync is the midamble-correlating burst synchronizer of a 32-carrier
GSM-R channel-selective repeater, in IHP SG13G2 at 150 MHz. It finds the
training sequence of every burst on the 32 carriers, measures delay, channel
taps and frequency offset, and steers the repeater's frame timing and uplink
gate from them. The top level `bsync_top` holds four instances of one hardened
partition `bsync_group` (eight carriers each, five burst-buffer SRAMs and a
tap store), the slot timer, the frame-timing loop, the uplink gate and the
AXI4-Lite registers: 26 SRAMs in a 2,940 x 2,360 um die.

![Top level after the ECO: four partitions with their SRAMs, the central strip with its two SRAMs, and the clock channel](runs/bsync_top_layout.png)

**Release 1.1, made from commit 99a74c3.** The design is signed off: both levels give SIGNOFF PASS, also with `--release` (`bsync_group` 28 checks, `bsync_top` 30), and every own check passes. Nothing is open in `signoff/pending`. Release 1.0 (commit 1ff8a0e, tag `v1.0`) left the top's clock tree spread open and its tape-in package unbuilt; release 1.1 closes both.

## Targets and results

Every figure below comes from the release run (record 12), made from a clean
checkout of commit 99a74c3 with an empty build folder: `make tapein` (which
runs `make signoff`, builds the tape-in package and reads it back) and then
`signoff run ... --release` at both levels. Sign-off figures are from
`signoff run` at each level.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 150 MHz, setup slack >= 0 | partition +0.642 ns, top +0.375 ns | sign-off slack |
| hold, fast corner | >= 0 with 50 ps uncertainty | partition +0.125 ns, top +0.103 ns | sign-off slack |
| flat timing, four copies, both modes and corners | every partition pin within its 1.5 ns budgets | pass; inputs +0.242 ns setup, +0.134 ns hold; outputs +0.677 ns, +0.111 ns; inside +0.358 ns, +0.102 ns | `make flat-timing` |
| modes | `func` and `shift` | both timed at slow, typical and fast corners | sign-off corners |
| clock trees, slow corner | spread 0.25 ns and latest leaf 1.8 ns (partition), 0.30 ns and 3.0 ns (top); SRAM leads 0.5 to 0.8 ns | partition 0.208 ns, 1.543 ns; top 0.239 ns, 2.370 ns; leads 0.564 to 0.697 ns | `make clock-checks` |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.16% partition, 0.27% top (est.) | sign-off ir |
| power (workload) | reported | 35.2 mW a partition, 189.2 mW in all | sign-off power |
| synced carriers (workload) | 32 | 32 | `FIGURE synced_carriers` |
| missed switching points | 0 | 0 | `FIGURE missed_switching_points` |
| search cycles | at most 4,500 | 3,563 at 4 lanes, 1,858 at 8, 1,849 at 9 | `FIGURE search_cycles` |
| feedthrough latency | exactly 3 cycles | 3 | `FIGURE feedthrough_cycles` |
| uplink latency | at most 4 cycles | 4 | `FIGURE uplink_cycles` |
| mutants caught | at least 85% | partition 93.3%, top 86.7% | sign-off mutants |
| cells as placed | about 125,000 (est.) | 151,971 (4 x 30,086 + 31,627) | sign-off size |
| SRAMs | 26 | 26 | netlists, GDS |
| outline | at most 7 mm2, aspect at most 1.3 | 2,940 x 2,360 um, 6.938 mm2, 1.246 | floorplan check |
| partition starting utilization | 62% | 62.2% (1,440 x 965 um) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| pin order | as the floorplan states | 196 partition and 879 top pins in order | `make tapein` |

The search cycles at 8 and 9 lanes come from the lane builds of `make ci`
(`bench-lanes`), run on commit 5566108 with the same RTL, since the design
is built at 4 lanes.

## Status

**Signed off.** Both levels give SIGNOFF PASS with and without `--release`,
on the layouts of commit 99a74c3, and the project's own checks pass on them:
flat timing in both modes at both corners for all four partition copies,
clock checks at both levels, scan shift through all 8 chains, the four-state
reset check on RTL and netlists, floorplan and scan targets, flow results,
equivalence of each level's last netlist, and the tape-in package with its
readback. `signoff/pending` is empty.

Closed in release 1.1:

- The top's clock tree spread (0.432 ns at release 1.0 against 0.30 ns):
  the trunk's buffers are sized up and the ECO balances the register leaves
  on the routed tree (record 11, attempt 6); 0.239 ns and 2.370 ns now.
- The west pin bands had shared one stretch of the edge, so the downlink
  streams 0 and 1 lay beside the uplink input and not above it, as the
  floorplan states; the tape-in pin order check found it (record 12).
- The flat timing found four partition outputs 5 ps short of their hold
  budget; the top's layout now reads a fast view budgeted like the slow one
  (record 12).
- The tape-in package is built and read back on the final layouts (record 12).

Limits of what was run: power and IR drop at the top take each partition by
its Liberty power (est.); the IR drop assumes ideal supplies at every strap
end; the plan gives the whole 3% IR-drop budget to the block, so the chip's
share must be agreed (doc/integration.rst, Open at hand-off). The lock check
passes in the working tree (`signoff lock`); a clean clone outside the
project's folder has no lock to compare, so it reads N/A there. `make ci`
(through `.ci/run`, with an empty HOME) passed from a clean clone of commit
9722674 in 23 minutes.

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
| `tapein` | the tape-in package in `build/tapein/` after `make signoff`; `tapein-readback` loads each view in a fresh session |
| `bench`, `bench-lanes`, `unit` | testbench at both levels, lane builds, unit benches |
| `flat-timing`, `clock-checks`, `scan-shift`, `xcheck-rtl`, `xcheck-netlist`, `equiv`, `check-floorplan-group`, `check-floorplan-top`, `flow-results` | own checks |
| `clock-checks-fault`, `equiv-fault` | the own checks failing on a planted fault |
| `pictures` | the layout pictures under `runs/` |

A stage is redone when the content of its inputs changes, not their dates.
`build/` may be a link to a cache folder; a fresh checkout rebuilds every
result with `make signoff`, in about 50 minutes at 15 cores (`make tapein`
adds the package and its readback: 56 minutes in record 12).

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
- `runs/`: the run table and a record of each run that decided something

Figures in this file come from the release run of record 12 on commit 99a74c3; the commit that adds this file adds only records, notes and the layout picture.
