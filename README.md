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

The final database of run r16, one `make signoff` from a clean checkout of 7dbc800, M5
to M7 only, drawn by `flow/routes_image.py` from `6_final.def` and reduced to 600 pixels
wide and 32 colours with ImageMagick: the power mesh and the horizontal M5 and vertical
M6 signal wires. (The picture is the same, pixel for pixel, as the one drawn from r14's
database.) The placed picture of r12, whose placement r16 repeats, is
`doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 8ee22b7 and has not changed since. **The block is signed
off.** Run r16 (`runs/r16_clean_signoff.rst`) is one `make signoff NUM_THREADS=8
ROUTE_THREADS=8` in a clean clone of commit 7dbc800 with an empty build folder: it
built every stage from synthesis to the GDS, ran the project's own checks, built and
read back the hand-off views, and ran the whole sign-off, in 4 h 20 min on a machine of
15 cores and 48 GiB, with exit status 0. Its sign-off run and the release run
`signoff run signoff/raycaster.toml --release` on its final database at the same
commit both give **SIGNOFF PASS** (29 checks passed, record 21 of 21), and every own
check passes, the core clock skew among them (74.7, 69.8 and 70.7 ps at SS, TT and FF
against 80 ps). The pending list is empty.

r16 repeats r14's database: every stage gave the earlier runs' figures, from the
global route (setup -0.9 ps at SS, 98,514 instances) and the detailed route's violation
counts after each iteration (18,099, 1,657, 849, 16, 0) to the final stage's 328,055
instances and every sign-off figure. r14 had reached it by staged `make` commands over
three runs with one step by hand; r16 reached it from the committed files alone.

Figures below are from r16 at commit 7dbc800 (design, flow and sign-off configuration
of 5b7d832, with `make signoff` running the sign-off run beside the own checks and
views), the RTL of 8ee22b7. "sign-off" is the release run on r16's final database.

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
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** in the release run and in `make signoff`'s own sign-off run (29 checks passed, record 21 of 21; nothing to judge for frozen, antenna, rebuilt, levels, faults) | r16: release run, `make signoff` |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | sign-off (`workload` bench) |
| Bench runs passing | all | 14 of 14 items | sign-off |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 90%; five survivors argued in `tb/README.rst` | sign-off |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 20 of 20 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 599 of 16,719 registers' next states were not proved and rest on 64 random runs of 20,000 cycles with no difference | sign-off |
| Setup WNS, `func` | 0 or better | +25.0 ps at SS, +139.0 ps at TT, +191.9 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +668.6 / +778.2 / +838.0 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +14.3 ps at SS, +10.4 ps at TT, +5.4 ps at FF, the same in both modes | sign-off |
| Clock pin slew at TT | 60 ps | 55.8 ps, no register or macro clock pin over | sign-off |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass; worst slew 312.2 ps at SS (`balance_clone_177/SE`), worst capacitance 15.6 of 23.0 fF | sign-off |
| Routing | no violation | pass; the detailed router ended with 0 violations, and each ECO pass's reroute too | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck runs on a draw of 97 of 483 windows; on r16 the default draw and six more, `--only drc --seed 1` to `--seed 6`, passed, their overlap not counted); LVS pass, SRAMs as black boxes | sign-off; `--only drc --seed N` on r16 |
| Static IR drop | at most 3% per rail | 1.20% on VDD (8.37 mV), 1.13% on VSS, supplies ideal at the M9 pins; SRAM power is the estimate in the limits | sign-off |
| Power at the workload | (recorded) | 77.9 mW, 54.7 mW of it the SRAMs' estimate | sign-off |
| Cells | about 52,000 placed (estimate) | 84,292 synthesized, 92,365 placed standard cells (taps, fill and decap excluded), 328,055 instances with fill | r16 |
| SLVT share of cells | at most 25% | 17.32% (16,002 of 92,365) | `check/targets.tcl` on r16's `6_final.odb` |
| Clock-gated flops | at least 90% | 99.75% (16,647 of 16,688) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.07% at the start, 56.47% final | same |
| Core clock insertion delay | 350 ps at every corner | 336.8 ps at SS, 274.8 ps at TT, 244.3 ps at FF | `check/clock_tree.py` on r16's `6_final.odb` and SPEF |
| Core clock skew | 80 ps at every corner | **74.7 ps at SS, 69.8 ps at TT, 70.7 ps at FF** (r13: 98.3, 87.8, 89.2) | same |
| Idle power against full load | at most 15% at TT | 2.73% at TT, 10.50% at SS | `check/idle_power.sh` on r16's final database |
| Scan chains flushed | all chains | 17 of 17 | `check/scan_shift.py` on r16's `6_final.v` |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on r16's `6_final.v` |
| Floorplan and chain check on the final database | pass | pass, 0 failures | `make check-floorplan-final` on r16 |
| Detailed route | aim: about 2 h at 8 threads, no marker | 29 min in the router, 0 violations (1,825 s for the stage), peak 34.0 GB; each ECO round 20 to 52 min at up to 37.4 GB, each reroute ending with 0 violations (r12 on the earlier, slower machine: 3,918 s) | r16 |
| Whole `make signoff` from a clean checkout | one working session | **4 h 20 min** (15,581 s) at 8 threads, exit status 0, every stage with the earlier runs' figures | r16 |
| Hand-off views | built and each read back | all built by `make signoff` and read back; Liberty models, written without the SDC's driving cells, within 6.4 ps (SS) and 2.5 ps (FF) of the flat block timed without derates at inputs and output setup, and up to 41.3 ps (SS) and 26.2 ps (FF) from the derated block, whose derates they leave out; no output hold delay; netlist with SPEF 0.000 ps from the database | `make views` in r16's `make signoff` |
| CI | aim: under 20 minutes | 781 s for a dry run of `.ci/run` in a fresh clone of f42962b (empty `HOME`, on r16's machine, idle), which passed and wrote `1_synth.v` and `3_stitch.odb` byte for byte equal to r16's; 954 s at the landing of 8d289b2 (CI's own figure, on the machine of r15); 1,701 s at the landing before (d89d15f) and 1,416 s for a dry run of `.ci/run` in a fresh clone of 80ff163 on the earlier, slower machine | CI, dry run |

Closed: the specification and its review tables, both Murphi models, the reference
model and its cases, the RTL (frozen), the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains with a buffer on every scan input,
placement, the flow's own clock tree, detailed routing with no violation, six ECO
rounds, GDS, DRC, LVS, IR drop, setup and hold in both modes at every corner, slew and
clock pin slew, the core clock's skew and insertion delay at every corner, the hand-off
views, the project's own checks (`check/`), each seen to fail once on a bad input, and
one `make signoff` from a clean checkout (r16) with SIGNOFF PASS and every own check
passing.

Open:
- The six ECO rounds are not folded together. A clean `make signoff` takes 4 h 20 min
  on r16's machine, seven routed ECO passes of 20 to 30 minutes each, however few nets
  they reroute, about 2 h 50 min of it. That fits a working session, but on the earlier
  machine, about half as fast, it would not. Folding the rounds would change the
  database and needs a run of its own.
- The cell count is well over the specification's estimate of about 52,000
  (specification, section Sizes and margins, gives each unit's share).
- CI ran 954 s at the landing of 8d289b2, under its 20-minute aim, on a machine about
  twice as fast as the one before, where it ran 1,701 s (d89d15f). Global placement is
  its critical path, and a faster global placement would change every later stage, so
  on a machine of the earlier kind CI is over its aim.
- Five mutants survive sign-off's mutant check, which simulates the RTL without its
  assertions. Three of them break assertions in the RTL and fail the bench when made by
  hand, and the other two are argued in `tb/README.rst`.
- DRC runs on a draw of 97 of the die's 483 windows, as sign-off samples a die of this
  size. On r16's GDS the default draw and six more draws (`--seed 1` to `--seed 6`) passed; how far the draws
  overlap was not counted, so the share of the die checked is not known, and part of it
  has not been checked.
- The Liberty models leave out the block's derates and give no shortest clock-to-output
  delay, so top-level hold at the outputs must come from the netlist with SPEF.
- The ECO scripts repeat code: `flow/eco_third.tcl` keeps its own copy of the pass
  procedures that `flow/eco_passes.tcl` now holds, and `flow/eco.tcl` and
  `flow/eco_second.tcl` each keep the reroute loop. They are to be folded together when
  the rounds are next rerun, since any change to a round's script reruns it.
- Comments of `flow/eco_trim_plan.tcl` are out of date: its window is 73 ps wide
  (262 to 335 ps), not the 75.5 ps that its comment gives from a trial edge of 259.5 ps;
  one register's late and early arrival lie 42 to 50 ps apart at SS (median 46 ps), not
  "about 50"; and a trunk size is taken back only when a leaf below that trunk comes
  before the early edge. They are left until the script is next changed, since any
  change to it reruns the fifth round.
- Synthesis passes `-D 1000` to ABC, which has no effect with the script used, and its
  comment calls it a 1000 ps target. It is left until synthesis is next rerun.
- Gate clones' own clock pins, which sign-off does not count as clock pins, see up to
  about 96 ps of slew at SS on the trunk net `clktree3_116`.
- Flat timing across a hierarchy does not apply: the block is flat.

## Release 1.2

Release 1.2 is the tagged commit `v1.2` (f42962b). Tags `v1.0` (2f4ad53) and `v1.1` (80ff163) are on the commits that their sections name; where a copy of the repository carries no tags, those commits stand for them. It hands off run r16's final database: one
`make signoff` from a clean checkout, on which the release run gives SIGNOFF PASS and
every own check passes. The block is **signed off**.

| Item | Release 1.2 |
|---|---|
| Design, flow and sign-off configuration | those of commit 7dbc800, on which r16 and the release run ran (the tagged commit adds only documents and the run record); the RTL of 8ee22b7 |
| Database | r16: `make signoff NUM_THREADS=8 ROUTE_THREADS=8` in a clean clone of 7dbc800 with an empty build folder, 4 h 20 min, exit status 0 (`runs/r16_clean_signoff.rst`); the same database as r14's, figure for figure |
| Release run | `signoff run signoff/raycaster.toml --release` at commit 7dbc800: SIGNOFF PASS, 29 checks passed, record 21 of 21; nothing to judge for frozen, antenna, rebuilt, levels, faults |
| Own checks | all pass: clock tree (skew 74.7 / 69.8 / 70.7 ps, insertion 336.8 / 274.8 / 244.3 ps at SS / TT / FF), targets, idle power, scan shift, reset simulation, floorplan and chains |
| Views | built by `make views` inside r16's `make signoff`: GDS, LEF abstract, Liberty models at SS and FF, netlists with and without physical cells, SPEF, and the SDC of each mode at SS and FF, each read back once (`doc/integration.rst`) |

Known limitations of the release: the Liberty models' missing derates and output hold
delays, the cell count over the estimate, the typical-only SRAM view behind every SRAM
path figure (an estimate), DRC on samples of the die's windows, and the other open
items above.

Release 1.1 (tag `v1.1`, design of commit 5b7d832) handed off r14's database, the same
as r16's, built by staged `make` commands over three runs with one step by hand rather
than one `make signoff` from a clean checkout; its release run also gave SIGNOFF PASS.

Release 1.0 (tag `v1.0`, design of commit 3581634) handed off run r13's final
database, on which the release run also gave SIGNOFF PASS but the core clock skew
missed its limit at every corner (98.3, 87.8 and 89.2 ps), so it was not signed off.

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
| `make eco` | ECO rounds on the routed database up to `FINAL_FROM` (default `5_eco6`): timing and slew repair with a reroute of what it touched and of the router's markers, a slew and hold round from the extracted wires, a clock gate and hold round checked by extraction after each routed pass, a clock balance round (gate clones split, early leaves delayed) in one routed pass, a clock trim round (sizes and threshold voltages from the extracted wires) with hold repair, and a slew round (drivers of pins near the slew limit to SLVT, kept only where hold holds) with no route |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS from `FINAL_FROM` (`5_route` skips the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, then the whole `signoff run` in the background beside the project's own checks (`check/`) and the hand-off views |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
