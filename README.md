# Greisen-RC raycaster

The raycaster marches camera rays through a 256-cubed TSDF volume for model prediction
in an XR headset SoC's SLAM accelerator, and returns for each ray the first surface
crossing with its refined depth, gradient and smallest voxel weight. It is one flat
ASAP7 hard macro, `raycaster`, built for 1.0 GHz at SS (0.63 V, 100 C): up to 18 rays
share one 16-stage march loop that takes one sample per cycle on cache hits, a 16-brick
volume cache in eight 256x64 SRAMs, an occupancy pyramid in two 256x256 SRAMs, a 128-bit
AXI4 read master for fills and a 32-bit AHB-Lite register port on a separate fabric
clock.

![Layout overview](doc/images/overview.png)

Run r34's final database, drawn by `flow/overview_image.py` from `6_final.def` and
reduced to 600 pixels wide and 64 colours with ImageMagick: the SRAM macros dark (the
two bank columns either side of the centre channel and the pyramid pair east of them,
one above the other, by their M4 obstruction), the standard-cell area grey, and the
signal and clock wires of M4 and M5 (green) and M6 and M7 (orange) as outlines, with the
power grid left out. `doc/images/routed.png` (M5 to M7, `flow/routes_image.py`) and
`doc/images/placed.png` (`3_placed.png`, `flow/layout_image.py`) are of the same run.

The design is described in `doc/`: the specification (`doc/specification.rst`), the port
and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`), the physical flow (`doc/flow.rst`) and the design review table
(`doc/design_review.rst`).

## Status

**The layout on main is signed off by run r35** (`runs/r35_bench_signoff.rst`), with
the bench of commit 9e5f4d6. In a clean clone with an empty build folder, `make final
NUM_THREADS=8 ROUTE_THREADS=8` built every stage at commit c9c7861, and `make signoff
NUM_THREADS=8 ROUTE_THREADS=8` then ran at 9e5f4d6, which changes only the bench and
documents, so no stage ran again. Its sign-off run gives **SIGNOFF PASS** (28 checks
passed, record 21 of 21; nothing to judge for frozen, antenna, rebuilt, levels, faults,
nor for the lock, which had no folder beside the clone and passed in `signoff run
signoff/raycaster.toml --only lock` in the same clone) in both modes at every corner,
every own check passes, and every release 1.3 target holds at the frozen outline. The
figures in this README are r35's, at commit 9e5f4d6 (the RTL of 54976bf), where not
named as r34's. Later commits change only documents and the run record.

r35's stages came out as those of run r34 (`runs/r34_clean_signoff.rst`), one `make
signoff` in a clean clone of 293b083 that ran for 4 h 4 min (14,664 s) with exit
status 0: the same tree, route and ECO figures, and layout pictures equal in every
pixel. The integration notes' figures are r34's.

The RTL of 54976bf mends two faults of release 1.3's RTL, each with a bench run that
fails before the mend: a token holder starved of the fill request port behind a NoC port
that takes one burst at a time (bench run `holder_port`; specification, section Token
and locks), and a fabric reset that cut an AHB-Lite ERROR response taken at its entry
edge (bench run `reset_error`; interface, section Resets at the ports).

The bench of 9e5f4d6 also checks, in the `axi_errors` run, that a core reset clears the
sticky fill-error bit: `STATUS` is read during the reset, after it and after a snapshot
has run the core clock again. The RTL did not change for it.

Release 1.3 (tag `v1.3`, 884fb6e) is the last tagged release. Neither r34 nor r35 has
a release run (`signoff run --release`) or a tag.

ECO scripts that the present layout no longer needs stay in the tree, outside the build
and CI: release 1.2's six ECO rounds, in `eco/release-1.2/`, run at commit 7dbc800,
whose `make signoff` rebuilds release 1.2's database (run r16). Releases 1.0 and 1.1 ran
earlier forms of the same rounds at their own commits (3581634, 5b7d832). Release 1.3's
ECO is the flow stage `flow/eco.tcl` of commit 0784947. No metal-change patch and no
ECO on a frozen database exists.

### Targets

"Sign-off" below is `make signoff`'s own sign-off run on r35's final database (`signoff
run signoff/raycaster.toml`).

| Target | Specification | Measured (r35) | Check |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**: 28 checks passed, record 21 of 21 (the wire length recorded in `runs/signoff.csv`); nothing to judge for frozen, antenna, rebuilt, levels, faults; the lock compared in a run of its own (PASS) | sign-off |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | sign-off (`workload` bench) |
| Bench runs passing | all | 16 of 16 items (twelve runs, `holder_port` and `reset_error` included) | sign-off |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 90% (27 of 30, 18 of 20); of the five survivors, three break RTL assertions and fail the bench when made by hand (sign-off's mutant check simulates the RTL without assertions), and two are argued in `tb/README.rst` | sign-off; bench runs by hand |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 24 of 24 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 606 of 16,770 registers' next states were not proved and rest on 64 random runs of 20,000 cycles with no difference | sign-off |
| Setup WNS, `func` | 0 or better | +31.1 ps at SS, +142.0 ps at TT, +188.9 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +621.8 / +737.2 / +799.7 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +15.0 ps at SS, +16.0 ps at TT, +11.2 ps at FF, the same in both modes | sign-off |
| Clock pin slew at TT | 60 ps | 54.9 ps, no register or macro clock pin over | `check/clock_tree.py` |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass; worst slew 299.4 ps at SS | sign-off |
| Routing | no violation | pass; 0 violations at the end of the detailed route, of each reroute in the ECO and of the clock trim | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass on the deck's draw of 97 of the die's 483 windows (no further draw on r34's or r35's GDS); LVS pass, SRAMs as black boxes | sign-off |
| Static IR drop | at most 3% per rail | 0.90% on VDD, 1.00% (7.01 mV) on VSS, supplies ideal at the M9 pins; SRAM power is the estimate in the limits | sign-off |
| Power at the workload | (recorded) | 78.4 mW, 54.7 mW of it the SRAMs' estimate | sign-off |
| Cells | about 52,000 placed (estimate) | 84,860 synthesized, 93,246 placed standard cells (taps, fill and decap excluded), 330,450 instances with fill | r35 |
| SLVT share of cells | at most 25% | 17.53% (16,347 of 93,246) | `check/targets.tcl` |
| Clock-gated flops | at least 90% | 99.76% (16,696 of 16,737) | `check/targets.tcl` |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | `check/targets.tcl` |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.33% at the start, 56.69% final | `check/targets.tcl` |
| Core clock insertion delay | 350 ps at every corner | 346.4 ps at SS, 287.0 ps at TT, 259.9 ps at FF (tree stage, M6 estimate: 324.9 ps at SS) | `check/clock_tree.py` on `6_final.odb` and its SPEF; tree stage `4_cts_clock.rpt` |
| Core clock skew | 80 ps at every corner | **79.3 ps at SS, 74.5 ps at TT, 79.3 ps at FF** (tree stage: 70.7, 56.7, 57.7 ps) | same |
| Idle power against full load | at most 15% at TT | 2.41% at TT, 8.80% at SS | `check/idle_power.sh` |
| Scan chains flushed | all chains | 17 of 17 | `check/scan_shift.py` on `6_final.v` |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on `6_final.v` |
| Floorplan and chain check on the final database | pass | pass, 0 failures | `make check-floorplan-final` |
| Detailed route | aim: about 2 h at 8 threads, no marker | 2,516 s for the stage, 0 violations (r35: 2,087 s) | r34 |
| Whole `make signoff` from a clean checkout | aim: within 3 hours at 8 threads | 14,664 s (4 h 4 min), exit status 0, with no other run on the machine; the aim is missed, mostly by the ECO (5,459 s) and the trim (1,534 s); r35's ECO took 7,499 s and its trim 2,049 s for the same passes | r34 |
| Hand-off views | built and each read back | all built by `make signoff` and read back; Liberty models within +1.19 / -0.88 ps (SS) and +0.70 / -0.75 ps (FF) of the derated flat block at every timed port, no exception | `make views` in r35's `make signoff` |
| CI | aim: under 20 minutes | 738 s at the last landing (CI's own figure); 946 s for `.ci/run` on a clean clone of 9e5f4d6 with an empty HOME, beside r35's tree stage | CI |

The frozen RTL (synthesis of 8ee22b7) had 84,292 standard cells (16,688 flops, 244 clock
gates), 12,772.4 um2 with scan flops and tie cells, and 11,203.9 um2 of macros (eight
`fakeram_256x64`, two `fakeram7_256x256`), which set the core at 217.242 x 204.120 um
for 54% starting utilization, inside a die of 221.562 x 208.440 um. The mended RTL of
54976bf synthesizes to 84,860 standard cells (16,737 registers). A later RTL change
needs a reason from a report, a review or a failing test.

### Closed

The specification and its review tables, both Murphi models, the reference model and its
cases, the mended RTL of 54976bf, the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains with a buffer on every scan input,
placement, the core clock tree within its skew and insertion limits at its own stage and
after the route, the ECO with its clock pass and the clock trim, detailed routing with
no violation, GDS, DRC on the windows drawn, LVS, IR drop, setup and hold in both modes
at every corner, slew and clock pin slew, the hand-off views with Liberty models fit for
top-level setup and hold, the integration notes' figures (generated from r34), the
project's own checks (`check/`), each seen to fail once on a bad input, one `make
signoff` from a clean checkout (r34) with SIGNOFF PASS and every own check passing, and
the sign-off of the same layout with the bench of 9e5f4d6 (r35).

### Open

- The clock limits hold by little: 0.7 ps of skew to spare at SS and FF, and 3.6 ps of
  insertion at SS. The latest registers sit behind the fill unit's lane gates (`ICGx4`,
  10 to 16 registers under leaves `clktree3_113` and `clktree3_114`), which no gate size
  takes earlier, and the trim does not resize leaf buffers. A run on another machine,
  where the route comes out a little differently, can miss.
- The routed tree drifts from every estimate before the route: on the ECO's first
  extraction r34's tree spread over 278.7 to 330.9 ps at SS, and the ECO's clock pass
  and the trim, with their reroutes, bring it back. They are most of the run's time (ECO
  5,459 s, trim 1,534 s).
- Whole `make signoff` took 4 h 4 min (14,664 s) against the aim of 3 hours.
- The tree's own clock pins (gates and buffers) are not judged: up to 110.4 ps
  (`u_root_gate.gate/CLK`, 115 pins over 60 ps) at TT on the final database.
- Hold has 11.2 ps of margin at FF, on the fill unit's scan path and the ray port's
  inputs. Stages repeat figure for figure at a fixed thread count on one machine (r34
  repeated r33's stages), not in general. The ECO's margins are held on the flow's own
  view, which leaves the scan ports without the tester's budgets.
- The cell count is well over the specification's estimate of about 52,000
  (specification, section Sizes and margins, gives each unit's share).
- `STATUS` bit 2 (rays in flight) is not read during a core reset that drops rays, nor
  before a later command runs the core clock. A `status_rays` flop without its reset
  passed all twelve bench runs when made by hand in a copy of the RTL
  (`tb/README.rst`, section Not seen at the ports).
- Five mutants survive sign-off's mutant check, which simulates the RTL without its
  assertions. Three of them break assertions in the RTL and fail the bench when made by
  hand, and the other two are argued in `tb/README.rst`.
- DRC runs on a draw of 97 of the die's 483 windows, weighted towards windows with more
  signal wire, so the windows over the SRAM macros are rarely drawn; no further draw was
  made on r34's GDS (release 1.3's 13 draws on r22's GDS checked 362 of 483,
  `runs/drc_windows.rst`).
- Every SRAM path figure rests on the macros' typical-only view, an estimate.
- The Liberty models' input arcs are fitted to the flat block's own port slacks, so at
  the inputs the model check confirms the files rather than an independent model. The
  input arcs do not follow the input slew, and the models cover the functional mode
  only.
- Flat timing across a hierarchy does not apply: the block is flat.
- No release run and no tag on r34 or r35.
- Release 1.4's power work is deferred: standard-cell power at the workload at least 10%
  below release 1.3's (23.88 mW in run r24's split, `runs/r24_power_study.rst`), with
  every release 1.3 target held. r34's standard-cell share has not been split.

## Releases

Each release hands off one run's final database. Where a copy of the repository carries
no tags, the commits named stand for them.

| Release | Tag, commit | Run | Verdict |
|---|---|---|---|
| 1.3 | `v1.3`, 884fb6e (design, flow and sign-off configuration of 0784947, RTL of 8ee22b7) | r22: `make signoff` from a clean checkout of 0784947, 2 h 59 min (`runs/r22_release_signoff.rst`) | release run SIGNOFF PASS, every own check passes: **signed off** |
| 1.2 | `v1.2`, f42962b (7dbc800, RTL of 8ee22b7) | r16: `make signoff` from a clean checkout of 7dbc800, 4 h 20 min (`runs/r16_clean_signoff.rst`) | release run SIGNOFF PASS, every own check passes: **signed off** |
| 1.1 | `v1.1`, 80ff163 (5b7d832) | r14, built by staged `make` commands over three runs with one step by hand | release run SIGNOFF PASS, not one `make signoff` from a clean checkout |
| 1.0 | `v1.0`, 2f4ad53 (3581634) | r13 | release run SIGNOFF PASS, but the core clock skew missed its limit at every corner (98.3, 87.8 and 89.2 ps): not signed off |

Release 1.3's known limitations were the typical-only SRAM view, DRC on draws of the
die's windows and the thin hold margin on the scan inputs; its RTL has the two faults
that 54976bf mends.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `raycaster.sv` is the top |
| `sim/` | behavioural models of the two SRAM macros for simulation |
| `tb/` | self-checking top-level testbench (twelve runs, see `tb/README.rst`) |
| `model/` | bit-exact reference model, scene generator, model self-check, Murphi protocol models |
| `tests/cases/` | generated test cases (volumes, pyramids, rays, expected records) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints in `flow/constraints/` |
| `eco/` | release 1.2's ECO round scripts, kept outside the build and CI; they run at commit 7dbc800 (`eco/release-1.2/README.rst`) |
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
| `make eco` | the ECO stage on the routed database: a clock pass on the first extraction (clones, stand-ins and the early branch balanced again with the extraction's offsets, clones split for clock pin slew), then repair from extracted parasitics, reroute of what it touched and of the router's markers, extraction again, in passes while setup, hold or a data slew misses its floor; then the clock trim (`5_trim`), up to `FINAL_FROM` |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS from `FINAL_FROM` (default `5_trim`, the clock trim on the ECO's database; `5_eco` skips the trim, `5_route` the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, then the whole `signoff run` in the background beside the project's own checks (`check/`) and the hand-off views |
| `make integration-figures RUN=NAME` | the figures of the integration notes (`doc/integration_figures.rst`) from one run's build folder (`RUN_BUILD`, default `build`) and sign-off output folder (`SIGNOFF_OUT`), with `RELEASE=1.3` for a release run (outside CI, about 3 minutes) |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
