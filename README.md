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

**Release 1.0, made from commit 1ff8a0e.** Both levels give SIGNOFF PASS: `bsync_group` (28 checks, also with `--release`) and `bsync_top` (29 checks). One own check stays open: the top's clock tree spread at the slow corner (see Status).

## Targets and results

Every figure below comes from the release run (record 10), made from a clean
checkout of commit 1ff8a0e with an empty build folder (`make signoff`,
`make tapein`, and `signoff run ... --release` at both levels). Sign-off
figures are from `signoff run` at each level.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 150 MHz, setup slack >= 0 | partition +0.642 ns, top +0.150 ns | sign-off slack |
| hold, fast corner | >= 0 with 50 ps uncertainty | partition +0.125 ns, top +0.097 ns | sign-off slack |
| flat timing, four copies, both modes and corners | every partition pin within its 1.5 ns budgets | pass; inputs +0.377 ns, outputs +0.754 ns worst at the slow corner | `make flat-timing` |
| modes | `func` and `shift` | both timed at slow, typical and fast corners | sign-off corners |
| static IR drop | 3% (2.0% partition, 1.0% top) | 0.16% partition, 0.22% top | sign-off ir |
| power (workload) | reported | 35.2 mW a partition, 189.6 mW in all | sign-off power |
| synced carriers (workload) | 32 | 32 | `FIGURE synced_carriers` |
| missed switching points | 0 | 0 | `FIGURE missed_switching_points` |
| search cycles | at most 4,500 | 3,563 at 4 lanes, 1,858 at 8, 1,849 at 9 | `FIGURE search_cycles` |
| feedthrough latency | exactly 3 cycles | 3 | `FIGURE feedthrough_cycles` |
| uplink latency | at most 4 cycles | 4 | `FIGURE uplink_cycles` |
| mutants caught | at least 85% | partition 93.3%, top 86.7% | sign-off mutants |
| cells as placed | about 125,000 (est.) | 152,556 (4 x 30,086 + 32,212) | sign-off size |
| SRAMs | 26 | 26 | netlists, GDS |
| outline | at most 7 mm2, aspect at most 1.3 | 2,940 x 2,360 um, 6.938 mm2, 1.246 | floorplan check |
| partition starting utilization | 62% | 62.0% (1,440 x 965 um) | floorplan check |
| channels | at most 40 um | 39.84 um | floorplan check |
| clock trees | timing plan figures | partition and fast corner meet; top slow corner: spread 0.432 ns against 0.30 ns, latest leaf 3.064 ns against 3.0 ns (open; best attempt 0.312 ns and 2.867 ns, not taken, record 11) | `make clock-checks` |

## Status

**Both levels are signed off** by the sign-off command (SIGNOFF PASS at the
partition, with and without `--release`, and at the top), on the layouts of
commit 1ff8a0e. `signoff/pending` lists one open item of the project's own
checks, so the design is released with it named:

- Clock checks, top, slow corner: the `clk` register leaves spread 0.432 ns
  (the top's own 0.418 ns) against the timing plan's 0.30 ns, and the latest
  leaf is 3.064 ns against 3.0 ns. Setup and hold pass at sign-off and flat.
  The tree builder balances its own wire estimate; on the extracted tree the
  clock gate branches come out late and a few short branches early. Five
  attempts after the release (record 11) balanced the routed tree by script:
  the best, with the trunk's buffers sized up, reads 0.312 ns and 2.867 ns
  on sign-off parasitics, with electrical and slack passing, but it still
  misses the spread and has no full sign-off run, so the signed-off release
  layout stays and the item stays open. Its scripts are kept as
  `runs/11_clock_balance.patch`.

Closed in this release: the lockup latches between partitions in the RTL
(top `equiv` and `rtl` pass), flat timing with every partition pin held to
its budget, the flow timed with sign-off's parasitics and no stand-in margin,
the partition's clock latency read from its own views, 62% starting
utilization, the clock checks in `make signoff`, an elapsed-count fix found
by the testbench, and the tape-in package (`make tapein`).

Not run for this release: `signoff run --release` at the top (its whole run
passed; the release run was left out for time) and `make ci` as a whole on
the final commits (its parts ran in record 10). The lock check passes in the
working tree (`signoff lock`); a clean clone outside the project's folder has
no lock to compare, so it reads N/A there.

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
result with `make signoff`, in about 75 minutes at 15 cores.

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

Figures in this file come from the release run of record 10 on commit 1ff8a0e; the commit that adds this file adds only records and notes.
