# Greisen-RC raycaster

The raycaster marches camera rays through a 256-cubed TSDF volume for model prediction
in an XR headset SoC's SLAM accelerator, and returns for each ray the first surface
crossing with its refined depth, gradient and smallest voxel weight. It is one flat
ASAP7 hard macro, `raycaster`, built for 1.0 GHz at SS (0.63 V, 100 C): up to 18 rays
share one 16-stage march loop that takes one sample per cycle on cache hits, a
16-brick volume cache in eight 256x64 SRAMs, an occupancy pyramid in two 256x256 SRAMs,
a 128-bit AXI4 read master for fills and a 32-bit AHB-Lite register port on a separate
fabric clock.

![Routed layout](doc/images/routed.png)

The final database of run r13 (the frozen RTL, r12's route and three ECO rounds), M5 to
M7 only, drawn by `flow/routes_image.py` from `6_final.def` and reduced to 600 pixels wide
and 32 colours with ImageMagick: the power mesh and the horizontal M5 and vertical M6
signal wires. The placed picture of r12, whose placement r13 keeps, is
`doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 8ee22b7 and has not changed since. `signoff run
signoff/raycaster.toml --release` on the final database of run r13 gives **SIGNOFF
PASS**, but the block is **not signed off**: the project's own clock tree check misses
the specification's 80 ps core clock skew at every corner (98.3, 87.8 and 89.2 ps at
SS, TT and FF), and that row stays in `signoff/pending`.

Run r13 took the routed database of r12 (the fourth pass through the flow, rebuilt from
synthesis in an empty build folder at 8 threads) through a third ECO round, which sized
four gate clones and repaired hold in two routed and extracted passes
(`runs/r13_eco_rounds.rst`). The whole `signoff run --record` on its final database
passed every item of every check. Its only failures were the four pending rows of r12,
for hold at FF and clock pin slew at TT, under which nothing failed any more, and they
were removed. The release run on the same database with the pending list rewritten
(commit 3581634) gave SIGNOFF PASS: 29 checks passed, among them the record check with
21 of 21 figures, and five had nothing to judge (frozen, antenna, rebuilt, levels,
faults).

A fourth ECO round, which splits the latest gate clones and delays the earliest leaves,
estimated 73.8 ps of skew at SS and 75.1 ps at FF before routing. Its first routed
pass gave 95.3, 79.6 and 73.9 ps at SS, TT and FF (`check/clock_tree.py` on that
pass's database), so TT and FF came inside the limit and SS did not, and the latest
register at SS reached 353.2 ps. Hold at FF was -13.79 ps after that pass, and its
second pass was stopped, so the round has no final database and the release does not
use it.

Figures below are from r13: stages through the detailed route with the flow of fac75cc
(r12), the first two ECO rounds with that of c4eeb8d, the third round with that of
45be75f, the final stage with the same script since c4eeb8d, and the RTL of 8ee22b7.
"sign-off" is the whole `signoff run signoff/raycaster.toml --record` on r13's final
database and GDS (commit 45be75f, pending list of r12).

### RTL freeze

| Figure | Frozen RTL (synthesis of 8ee22b7) |
|---|---|
| Synthesized standard cells | 84,292 (16,688 flops, 244 clock gates) |
| Synthesized standard-cell area | 11,554.9 um2 before scan, 12,772.4 um2 with scan flops and tie cells |
| Macro area | 11,203.9 um2 (eight `fakeram_256x64`, two `fakeram7_256x256`) |
| Core outline at 54% starting utilization | 217.242 x 204.120 um, aspect ratio 1.064:1 (54.07%) |
| Die outline | 221.562 x 208.440 um, the core 2.16 um inside on every side |

Later RTL changes need a reason from a report, a review or a failing test.

### Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** in the release run (29 checks passed); the record run before it failed only on four pending rows of r12 under which nothing failed, since removed | release run, sign-off |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | sign-off (`workload` bench) |
| Bench runs passing | all | 14 of 14 items | sign-off |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 90%; five survivors argued in `tb/README.rst` | sign-off |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 20 of 20 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 599 of 51,423 compare points rest on 20,000 random cycles | sign-off |
| Setup WNS, `func` | 0 or better | +22.0 ps at SS, +140.4 ps at TT, +193.2 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +697.1 / +796.1 / +850.4 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +17.4 ps at SS, +9.6 ps at TT, +4.4 ps at FF, the same in both modes | sign-off |
| Clock pin slew at TT | 60 ps | 55.9 ps, no register or macro clock pin over | sign-off |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass | sign-off |
| Routing | no violation | pass; the detailed router ended with 0 violations, and each ECO pass's reroute too | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck ran on 97 of 483 windows, and on another draw of 97 with `--only drc --seed 1`, which passed too); LVS pass, SRAMs as black boxes | sign-off |
| Static IR drop | at most 3% per rail | 1.20% on VDD (8.37 mV), 1.13% on VSS, supplies ideal at the M9 pins; SRAM power is the estimate in the limits | sign-off |
| Power at the workload | (recorded) | 77.8 mW, 54.7 mW of it the SRAMs' estimate | sign-off |
| Cells | about 52,000 placed (estimate) | 84,292 synthesized, 91,775 placed standard cells (taps, fill and decap excluded), 326,535 instances with fill | r13 |
| SLVT share of cells | at most 25% | 17.44% (16,002 of 91,775) | `check/targets.tcl` on r13's `6_final.odb` |
| Clock-gated flops | at least 90% | 99.75% (16,647 of 16,688) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.07% at the start, 56.36% final | same |
| Core clock insertion delay | 350 ps at every corner | 346.2 ps at SS, 282.2 ps at TT, 250.5 ps at FF | `check/clock_tree.py` on r13's `6_final.odb` and SPEF |
| Core clock skew | 80 ps at every corner | **98.3 ps at SS, 87.8 ps at TT, 89.2 ps at FF** | same |
| Idle power against full load | at most 15% at TT | 2.74% at TT, 10.58% at SS | `check/idle_power.sh` on r13's final database |
| Scan chains flushed | all chains | 17 of 17 | `check/scan_shift.py` on r13's `6_final.v` |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on r13's `6_final.v` |
| Floorplan and chain check on the final database | pass | pass, 0 failures | `make check-floorplan-final` on r13 |
| Detailed route | aim: about 2 h at 8 threads, no marker | 1 h 03 min, 0 violations (3,918 s for the stage), peak 34.0 GB; each reroute of an ECO pass 30 to 60 min at up to 37.5 GB | r12, r13 |
| Hand-off views | built and each read back | all built and read back; Liberty models, written without the SDC's driving cells, within 6.4 ps (SS) and 2.5 ps (FF) of the flat block timed without derates at inputs and output setup, and up to 41.3 ps (SS) and 26.2 ps (FF) from the derated block, whose derates they leave out; no output hold delay; netlist with SPEF 0.000 ps from the database | `make views` on r13 |
| CI | aim: under 20 minutes | 1,415 s for a dry run of `.ci/run` in a fresh clone of 432b19e (empty `HOME`, idle machine); 1,599 s at the last landing | dry run, CI |

Closed: the specification and its review tables, both Murphi models, the reference
model and its cases, the RTL (frozen), the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains with a buffer on every scan input,
placement, the flow's own clock tree, detailed routing with no violation, three ECO
rounds, GDS, DRC, LVS, IR drop, setup and hold in both modes at every corner, slew and
clock pin slew, the hand-off views, and the project's own checks (`check/`) except the
clock tree's, each seen to fail once on a bad input.

Open:
- Clock skew over 80 ps at every corner (98.3, 87.8 and 89.2 ps at SS, TT and FF;
  insertion is within 350 ps). Three attempts have missed it: the tree builder's tree
  (r10, 188.5 ps at SS), the flow's own tree with gate clones (r12, 100.1 ps after
  the first ECO round), and clock driver sizing in the ECO rounds (r12 and r13), which
  cleared the clock pin slew and left 98.3 ps at SS. The spread is the gate clones' own
  delay, from about 22 ps with one register to 54 ps with 32 at SS. The fourth ECO round
  (`flow/eco_balance.tcl`) reached 95.3, 79.6 and 73.9 ps after its first routed pass,
  with 353.2 ps of insertion at SS from a clone on an already slow trunk net and hold
  at FF at -13.79 ps. Its plan must leave that trunk's load alone, and its hold passes
  must run to the end. It needs the machine to itself (about 37 GB).
- The cell count is well over the specification's estimate of about 52,000
  (specification, section Sizes and margins, gives each unit's share).
- CI ran 1,599 s at the last landing and 1,415 s in a dry run of 432b19e, over its
  20-minute aim. Global placement is its critical path: 954 s on an idle machine in r12.
- Five mutants survive, each argued in `tb/README.rst`. Checks bound inside the design
  caught three of them in a trial, but the bench must stay at the ports; assertions in
  the RTL are planned for the next RTL change.
- DRC ran on 97 of the die's 483 windows, as sign-off samples a die of this size, and on
  one more draw of 97 (`--seed 1`); most of the die has not been checked.
- The Liberty models leave out the block's derates and give no shortest clock-to-output
  delay, so top-level hold at the outputs must come from the netlist with SPEF.
- The ECO scripts repeat code: `flow/eco_third.tcl` keeps its own copy of the pass
  procedures that `flow/eco_passes.tcl` now holds, and `flow/eco.tcl` and
  `flow/eco_second.tcl` each keep the reroute loop. They are to be folded together when
  the rounds are next rerun, since any change to a round's script reruns it.
- Synthesis passes `-D 1000` to ABC, which has no effect with the script used, and its
  comment calls it a 1000 ps target. It is left until synthesis is next rerun.
- Gate clones' own clock pins, which sign-off does not count as clock pins, see up to
  92 ps of slew at SS on four trunk nets.
- Flat timing across a hierarchy does not apply: the block is flat.

## Release 1.0

Release 1.0 is the tagged commit `v1.0`. It hands off run r13's final database, which
is not signed off: the core clock skew misses its limit at every corner, as listed
above, after three attempts (the tree builder's tree, the flow's own tree with gate
clones, and clock driver sizing in the ECO rounds). A target missed after three
well-founded attempts stays listed with its best figure and cause, and the hand-off
goes on from the best routed database.

| Item | Release 1.0 |
|---|---|
| Design, flow and sign-off configuration | those of commit 3581634 (the tagged commit changes only documents, pictures and the wording of the pending row) |
| Database | r13: stages through the second ECO round from r12, the third round and the final stage as in `runs/r13_eco_rounds.rst`, by staged `make` commands in one build folder at 8 threads rather than one `make signoff` from a clean checkout |
| Release run | `signoff run signoff/raycaster.toml --release` at commit 3581634: SIGNOFF PASS, 29 checks passed, record 21 of 21 |
| Own checks | all pass except `check/clock_tree.py` (skew 98.3 / 87.8 / 89.2 ps against 80 ps; insertion 346.2 / 282.2 / 250.5 ps within 350 ps) |
| Views | `make views` on r13: GDS, LEF abstract, Liberty models at SS and FF, netlists with and without physical cells, SPEF, and the SDC of each mode at SS and FF, each read back once (netlist with SPEF 0.000 ps from the database) |

Known limitations of the release: the clock skew, the Liberty models' missing derates
and output hold delays, the cell count over the estimate, the typical-only SRAM view
behind every SRAM path figure (an estimate), DRC on two samples of 97 of 483 windows, and
the other open items above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `raycaster.sv` is the top |
| `sim/` | behavioural models of the two SRAM macros for simulation |
| `tb/` | self-checking top-level testbench (ten runs, see `tb/README.rst`) |
| `model/` | bit-exact reference model, scene generator, model self-check, Murphi protocol models |
| `tests/cases/` | generated test cases (volumes, pyramids, rays, expected records) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints in `flow/constraints/` |
| `check/` | the project's own sign-off scripts: scan shift, four-state reset, clock tree, physical targets, idle power |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of flow runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review, physical flow |

## Building and testing

Required tools: `signoff` (the sign-off command installed on the machine, which is the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `rumur`
(Debian package) is needed only for `make model`.

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's self-check, `signoff run signoff/raycaster.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement and the scan
stitch with their checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), sign-off's early checks on the stitched database and the
floorplan and chain check. `.ci/run` calls it as `make -j3 ci`, so that the function
checks run beside the flow (`doc/flow.rst`, section Continuous integration). Other
targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/raycaster/1_synth.v` |
| `make floorplan` | floorplan, macros, pins, taps, power grid and the scan flop swap |
| `make place` | slice placement, global placement, scan stitch, detailed placement, layout picture, floorplan check |
| `make cts` | the core clock tree from the floorplan, the fabric clock tree, slew, setup and hold repair |
| `make route` | global route with repair, detailed route |
| `make eco` | ECO rounds on the routed database up to `FINAL_FROM` (default `5_eco3`): timing and slew repair with a reroute of what it touched and of the router's markers, a slew and hold round from the extracted wires, and a clock gate and hold round checked by extraction after each routed pass; `FINAL_FROM=5_eco4` adds the clock balance round |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS from `FINAL_FROM` (`5_route` skips the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, the project's own checks (`check/`), the hand-off views and the whole `signoff run` |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
