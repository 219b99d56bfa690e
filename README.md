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

The routed second pass on the frozen RTL (run r10), M5 to M7 only, drawn by
`flow/routes_image.py` from `6_final.def` and reduced to 600 pixels wide and 32 colours with
ImageMagick: the power mesh, the horizontal M5 and vertical M6 signal wires, and the
dense M6 bundle between the east bank column and the pyramids. The placed
picture of the same pass is `doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 8ee22b7 (the RTL has not changed since). The block is
**not signed off**. The second pass through the flow, on the frozen RTL, is routed to
the end (run r10): detailed routing left 4 spacing markers, the final stage wrote the
database, netlist, SPEF and GDS, and the first whole `signoff run` on it gave
**SIGNOFF FAIL: 24 checks passed, 4 failed** (routing, slack, clocks, electrical; 15
failing items), with frozen, antenna, rebuilt, levels, faults and record not
applicable. Every failing item now stands in `signoff/pending` with its figure and
cause. The ECO stage (`flow/eco.tcl`), which repairs setup, hold and slew on the routed
database and reroutes the nets under the router's markers, was written and tried on
the global-route database, but has not run on r10: the final stage took the routed
database straight (`FINAL_FROM=5_route`). Layout figures below come from r10: its stages
through global route are r09's (the flow at commit c04b066, RTL of 8ee22b7), and its
detailed route and final stage ran with the flow at commit 69645bd, whose detailed
route script is c04b066's; function figures come from the same whole run.
`runs/` has the records.

### RTL freeze

| Figure | Frozen RTL (synthesis of 8ee22b7, second pass) |
|---|---|
| Synthesized standard cells | 84,292 (16,688 flops, 244 clock gates) |
| Synthesized standard-cell area | 11,554.9 um2 before scan, 12,772.4 um2 with scan flops and tie cells |
| Macro area | 11,203.9 um2 (eight `fakeram_256x64`, two `fakeram7_256x256`) |
| Core outline at 54% starting utilization | 217.242 x 204.120 um, aspect ratio 1.064:1 (54.07%) |
| Die outline | 221.562 x 208.440 um, the core 2.16 um inside on every side |

Later RTL changes need a reason from a report, a review or a failing test.

### Targets

"r10" is the second pass routed to the end (stages through global route at c04b066,
detailed route and final stage at 69645bd, RTL of 8ee22b7, `FINAL_FROM=5_route`); "whole run" is `signoff run signoff/raycaster.toml --record` on
r10's final database and GDS, run with the tree at commit 69645bd. "function run" is
`signoff run signoff/raycaster.toml --only bench,mutants,coverage` with the bench of
commit f979ca3 (the RTL is the same).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: 24 checks pass, 4 fail (routing 1 item, slack 7, clocks 2, electrical 5), 6 not applicable; every failing item is in `signoff/pending` | whole run |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | whole run (`workload` bench) |
| Bench runs passing | all | 14 of 14 items; 28.8 s of simulation over the ten runs (262,149 core cycles), under the 40 s aim | function run |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | function run (the same in the whole run) |
| Mutants caught, all and control | 85% and 70% | 90% and 90%; five survivors argued unobservable in `tb/README.rst` | function run (the same in the whole run) |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 20 of 20 | whole run |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 596 of 51,423 compare points rest on 20,000 random cycles | whole run |
| Setup WNS, flow mode `func` | 0 or better | -37.0 ps at SS (5 endpoints, -0.076 ns), +134.3 ps at TT, +187.8 ps at FF | whole run |
| Setup WNS, shift mode | 0 or better | +430.6 / +603.7 / +695.6 ps at SS / TT / FF | whole run |
| Hold WNS, both modes | 0 or better | -20.2 / -18.2 / -20.0 ps at SS / TT / FF (4, 3 and 14 endpoints) | whole run |
| Clock pin slew at TT | 60 ps | 129.4 ps, 63 of 16,688 pins over | whole run |
| Slew and port buffers | SDC's 320 ps, a buffer at each port | 5 pins over at SS (345.8 ps), 13 at FF (322.9 ps); 5 `scan_in` ports unbuffered | whole run |
| Routing | no violation | 4 M4 spacing markers (the router's last four) | whole run |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck ran on 97 of 483 windows; 54,306 markers in the 15 rules that stock blocks break); LVS pass, SRAMs as black boxes | whole run |
| Static IR drop | at most 3% per rail | 1.03% (7.18 mV), supplies ideal at the M9 pins; SRAM power is the estimate in the limits | whole run |
| Power at the workload | (recorded) | 82.3 mW, 54.7 mW of it the SRAMs' estimate | whole run |
| Cells | about 52,000 placed (estimate) | 84,292 synthesized, 93,352 placed standard cells, 252,939 instances with fill | r10 |
| SLVT share of cells | at most 25% | 18.76% (17,514 of 93,352) | `check/targets.tcl` on r10's `6_final.odb` |
| Clock-gated flops | at least 90% | 99.75% (16,647 of 16,688) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.07% at the start, 57.21% final (sign-off counts 57.66%) | same |
| Core clock insertion delay | 350 ps at every corner | 455.7 ps at SS, 355.1 ps at TT, 311.7 ps at FF (extracted) | `check/clock_tree.py` on r10's `6_final.odb` and SPEF |
| Core clock skew | 80 ps at every corner | 188.5 ps at SS, 142.3 ps at TT, 128.7 ps at FF | same |
| Idle power against full load | at most 15% at TT | 3.07% at TT (1.129 of 36.773 mW), 12.61% at SS | `check/idle_power.sh` on r10's final database, netlist and SPEF |
| Scan chains flushed | all chains | 17 of 17 (953 or 954 flops on `clk_core`, 1,429 on `clk_fabric`) | `check/scan_shift.py` on `6_final.v` of r10 |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on `6_final.v` of r10 |
| Floorplan and chain check on the final database | pass | pass, 0 failures (its wire count first hung on this routed database and was fixed; see r10) | `make check-floorplan-final` on r10 |

Closed: the specification and its review table, both Murphi models, the reference
model and its cases, the RTL (frozen), the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains, placement, detailed routing to four
markers, GDS, DRC, LVS, IR drop, and the project's own checks (`check/`), each seen to
fail once on a bad input.

Open:
- The ECO stage has not run on the routed database. It is meant to repair the setup
  (-37.0 ps), hold (about -20 ps), slew and unbuffered-port items and reroute the four
  M4 markers; tried on the global-route database it reached +0.3 ps of setup and
  +5.2 ps of hold under the estimates.
- Clock skew and insertion delay are over the specification's 80 ps and 350 ps, and
  63 clock pins are over the 60 ps slew limit at TT. A tree of cloned second-level
  gates and an own trunk is being tried outside the main line, on a branch that is not
  part of this flow: `check/clock_tree.py --estimate` on the tree stage it built from the
  second pass's placement (branch commit 9fbb238, estimated wires) read 359.2 ps of
  insertion and 135.3 ps of skew at SS, about 60 ps of that skew being the SRAMs'
  planned lead.
- The detailed route takes 4 h 24 min at 8 threads (r10), most of it in the first
  three iterations.
- The cell count is well over the specification's estimate of about 52,000, and the
  locked limits plan twice that estimate (signoff/pending, row `locked-size`).
- CI misses its 20-minute aim. It starts from an empty build folder, and the flow
  through the scan stitch is its critical path: a fresh clone of commit 100f36c took
  1,660 s (synthesis 149 s, global placement 1,238 s, early checks 180 s), with the
  function checks run beside the flow by `make -j3 ci`. Global placement averaged about
  1.4 busy cores at 8 threads, so more threads are unlikely to help (not tried). The
  run shared the machine with placement, clock-tree and view jobs (load average 4 to 19).
- Five mutants survive. `tb/README.rst` argues for each that the ports cannot show it
  (a gate enable held open, which the idle window cannot show because the root gate
  stops the whole unit there, a redundant busy term, a test that is always true, and
  reset terms that the bench's resets of the specification's minimum 8 cycles do not
  expose); none of those arguments is a proof.
- DRC ran on 97 of the die's 483 windows, as sign-off samples a die of this size.
- The hand-off Liberty models (the r10 views run) are optimistic against the flat block, by
  up to 37 ps of setup and 53 ps of hold at the inputs and 40 ps at the outputs at SS. Its own
  figures at `ahb_hready` and a later trial on a placed database put most of it down to the
  derates, which `write_timing_model` leaves out of the arcs. The models give
  no shortest clock-to-output delay either, so top-level hold at the outputs must come
  from the netlist with SPEF.
- Flat timing across a hierarchy does not apply: the block is flat.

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
| `make cts` | clock tree, SRAM clock taps, setup and hold repair |
| `make route` | global route with repair, detailed route |
| `make eco` | timing and slew repair on the routed database, reroute of what it touched and of the router's markers, then a slew and hold round from the extracted wires |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS (`FINAL_FROM=5_route` skips the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, the project's own checks (`check/`), the hand-off views and the whole `signoff run` |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
