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

FIGURES

## Status

STATUS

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
