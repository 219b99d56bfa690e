# Greisen-RC raycaster

The raycaster marches camera rays through a 256-cubed TSDF volume for model prediction
in an XR headset SoC's SLAM accelerator, and returns for each ray the first surface
crossing with its refined depth, gradient and smallest voxel weight. It is one flat
ASAP7 hard macro, `raycaster`, built for 1.0 GHz at SS (0.63 V, 100 C): up to 18 rays
share one 16-stage march loop that takes one sample per cycle on cache hits, a
16-brick volume cache in eight 256x64 SRAMs, an occupancy pyramid in two 256x256 SRAMs,
a 128-bit AXI4 read master for fills and a 32-bit AHB-Lite register port on a separate
fabric clock.

![Layout overview](doc/images/overview.png)

The final database of run r16 (release 1.2), drawn by `flow/overview_image.py` from
`6_final.def` and reduced to 600 pixels wide and 64 colours with ImageMagick: the SRAM
macros dark (the two bank columns and the pyramid pair between them, by their M4
obstruction), the standard-cell area grey, and the signal and clock wires of M4 and M5
(green) and M6 and M7 (orange) as outlines, with the power grid left out. The M5 to M7
picture of the same database is `doc/images/routed.png` (drawn by
`flow/routes_image.py`), and the placed picture of r12, whose placement r16 repeats, is
`doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

**Release 1.2 (tag `v1.2`) is the signed-off hand-off.** Main carries the work toward
release 1.3, which is not signed off yet. What main holds beyond release 1.2:

- A tree stage that balances the core clock by itself, and a second balance on a first
  global route (stage 5_balance), which adds each register's offset between the global
  route's and the placement estimates (specification, section Clock tree; flow
  description, section Global route). **Run r19, one clean-checkout `make signoff` at
  79db119 (8,130 s), met skew and insertion after the route with no clock change: 79.0,
  70.8 and 77.1 ps of skew and 327.7, 261.5 and 231.8 ps of insertion at SS, TT and FF**
  (r18's first routed attempt: 92.9, 78.0 and 85.2 ps). Every own check passed, but its
  sign-off run gave **SIGNOFF FAIL** on clock pin slew at TT (69.8 ps against 60 ps, 63
  pins behind nine small gate clones; `runs/r19_clean_signoff.rst`). Commit c150b7f
  steps such clones up a size at 75 ps at SS; its clean run r20 was still running at
  this landing, and its balance stage already read a wider spread (39.7 ps at SS on the
  global route against r19's 27.6 ps), because 75 ps at SS is stricter than the 60 ps
  at TT needs and the stepped clones could not be slowed back. Skew at SS has 1.0 ps of
  margin in r19. r20's routed tree (ECO's first extraction) misses at SS: 88.7, 72.5 and
  70.7 ps of skew at SS, TT and FF; the rest of r20 did not end before this landing.
- The ECO stage ended in one pass on release 1.2's routed database (3,009 s, setup
  +35.4 ps at SS, hold +8.9 ps at FF; run r17), against 11,251 s for the six rounds. On
  r18's route it took two passes, about 70 minutes, to setup +30.5 ps at SS and hold
  +8.6 ps at FF; its second pass first stopped on estimates from the global router and
  ran once that was mended (dba2029), restarted from the first pass's database.
- Liberty models in a late and an early form per corner with the block's derates,
  checked at every port against the derated flat block: within +1.03 / -0.63 ps at SS
  and +0.62 / -0.51 ps at FF on release 1.2's database (integration notes at tag `v1.2`).
- Assertions in the RTL for the three mutants that a bench bound inside the design
  caught; the synthesized netlist is byte-identical to release 1.2's (`tb/README.rst`).
- A count of the DRC windows checked: 21 passing draws on release 1.2's GDS cover 381
  of the 483 windows (`runs/drc_windows.rst`).

The rest of this section describes release 1.2.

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
| Mutants caught, all and control | 85% and 70% | 90% and 90%; of the five survivors, three break RTL assertions and fail the bench when made by hand (sign-off's mutant check simulates the RTL without assertions), and two are argued in `tb/README.rst` | sign-off; bench runs by hand at main |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 20 of 20 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 599 of 16,719 registers' next states were not proved and rest on 64 random runs of 20,000 cycles with no difference | sign-off |
| Setup WNS, `func` | 0 or better | +25.0 ps at SS, +139.0 ps at TT, +191.9 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +668.6 / +778.2 / +838.0 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +14.3 ps at SS, +10.4 ps at TT, +5.4 ps at FF, the same in both modes | sign-off |
| Clock pin slew at TT | 60 ps | 55.8 ps, no register or macro clock pin over | sign-off |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass; worst slew 312.2 ps at SS (`balance_clone_177/SE`), worst capacitance 15.6 of 23.0 fF | sign-off |
| Routing | no violation | pass; the detailed router ended with 0 violations, and each ECO pass's reroute too | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck runs on a draw of 97 of 483 windows; on r16's GDS 21 draws, the default and `--seed 1` to `--seed 20`, passed and together checked 381 of the 483 windows, 78.9%; 80 of the 102 never drawn lie over the SRAM macros); LVS pass, SRAMs as black boxes | sign-off; `--only drc --seed N` on r16, counted by `check/drc_windows.py` |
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
| Hand-off views | built and each read back | all built by `make signoff` and read back. At main the Liberty models come in a late and an early form per corner with the block's derates, and on r16's database they lie within +1.03 / -0.63 ps (SS) and +0.62 / -0.51 ps (FF) of the derated flat block at every timed port (release 1.2's own models: up to 41.3 ps from it, no output hold); netlist with SPEF 0.000 ps from the database | `make views` in r16's `make signoff`; `make views VIEWS_FROM=` r16's build at main |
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
- Release 1.3 is not signed off. r19 (79db119) met the clock tree limits after the route
  but failed sign-off's clock pin slew at TT; the fix of c150b7f is too strict and
  widens the tree's spread (r20: routed skew 88.7 ps at SS). The skew at SS has 1.0 ps of margin, and
  the early branch holds the earliest arrivals at FF. The release run, DRC draws on a
  release 1.3 GDS, the integration notes' figures (generated from r19 for now, by
  `make integration-figures`) and tag `v1.3` wait for a passing run. Release 1.2's six ECO rounds (at tag `v1.2`) remain the flow that is signed off.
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
  size, and the draw favours windows with more signal wire. On r16's GDS 21 passing
  draws checked 381 windows, and the 102 never drawn (80 of them over the SRAM macros)
  have not been checked. Each new draw adds only a few (3 or fewer from the 14th on), so
  the whole die is out of reach of the draws.
- The Liberty models' input arcs are fitted to the flat block's own port slacks, so at
  the inputs the model check confirms the files rather than an independent model. The
  input arcs do not follow the input slew (3.8 ps more pessimistic in setup and 3.3 ps
  more optimistic in hold at SS with a `BUFx12f` driver), and the models cover the
  functional mode only.
- A rerun of release 1.2 on another machine of the same kind repeated the figures
  through the global route and differed from the detailed route on (hold +2.4 ps at
  FF and setup +19.2 ps at SS, against r16's +5.4 and +25.0 ps). Stages repeat
  figure for figure on one machine at a fixed thread count, not in general. The new ECO
  stage's margins (setup 30 ps, hold 12 ps, floors 20 and 8 ps) allow for that.
- Gate clones' own clock pins, which sign-off does not count as clock pins, see up to
  about 96 ps of slew at SS on the trunk net `clktree3_116` of release 1.2.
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
| `doc/` | specification, interface, integration notes with their generated figures and the generator (`doc/integration_figures.py`), design review, physical flow |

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
| `make eco` | the ECO stage on the routed database (`FINAL_FROM`, default `5_eco`): repair from extracted parasitics, reroute of what it touched and of the router's markers, extraction again, in passes while setup, hold or a data slew misses its floor (release 1.2 ran six rounds here, `5_eco` to `5_eco6`) |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS from `FINAL_FROM` (`5_route` skips the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, then the whole `signoff run` in the background beside the project's own checks (`check/`) and the hand-off views |
| `make integration-figures RUN=NAME` | the figures of the integration notes (`doc/integration_figures.rst`) from one run's build folder (`RUN_BUILD`, default `build`) and sign-off output folder (`SIGNOFF_OUT`), with `RELEASE=1.3` for a release run (outside CI, about 4 minutes) |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
