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

The routed fourth pass on the frozen RTL (run r12), M5 to M7 only, drawn by
`flow/routes_image.py` from `6_final.def` and reduced to 600 pixels wide and 32 colours with
ImageMagick: the power mesh and the horizontal M5 and vertical M6 signal wires. The placed
picture of the same pass is `doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 8ee22b7 and has not changed since. The block is **not
signed off**. The fourth pass through the flow (run r12) rebuilt the frozen RTL from
synthesis to GDS in an empty build folder at 8 threads: the flow's own clock tree with
gate clones of up to 32 registers under a four-level trunk, a detailed route that
ended with no violation in 1 h 03 min, and two ECO rounds on the routed database. The
whole `signoff run --record` on its final database gave **SIGNOFF FAIL**: every check
passed except that 13 hold endpoints at FF miss by up to 6.8 ps in both modes and 7
register clock pins are 0.7 ps over the 60 ps clock slew limit at TT, and the pending
rows of the second pass (r10), under which nothing fails any more, were still listed
when the run started (the list has since been rewritten). The project's own
checks all passed except the clock tree check, which misses the 80 ps skew at every
corner (98.3, 87.8 and 89.2 ps at SS, TT and FF); insertion delay is within 350 ps.
The same pass after its first ECO round (r12a) passed hold and missed slew on 16 pins at
SS and clock pin slew at TT instead; the second round fixed those and cost the hold and
the FF skew (`runs/r12_fourth_pass.rst` has both runs).

Figures below are from r12: stages through the detailed route with the flow of fac75cc,
the ECO rounds and the final stage with the flow of c4eeb8d, the RTL of 8ee22b7; the
flow has not changed since c4eeb8d except in documents. "sign-off" is the whole
`signoff run signoff/raycaster.toml --record` on r12's final database and GDS.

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
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF FAIL**: hold at FF -6.8 ps (13 endpoints, both modes) and clock pin slew at TT (7 pins, open); stale r10 rows listed; every other item passes | sign-off |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | sign-off (`workload` bench) |
| Bench runs passing | all | 14 of 14 items | sign-off |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 90%; five survivors argued in `tb/README.rst` | sign-off |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 20 of 20 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 599 of 51,423 compare points rest on 20,000 random cycles | sign-off |
| Setup WNS, `func` | 0 or better | +21.9 ps at SS, +140.3 ps at TT, +193.4 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +697.1 / +796.1 / +850.4 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +17.4 ps at SS, +9.6 ps at TT, **-6.8 ps at FF** (13 of 35,958 endpoints, -0.016 ns in all), the same in both modes | sign-off |
| Clock pin slew at TT | 60 ps | **60.7 ps**, 7 of 16,688 pins over by under 1 ps (one fill unit gate clone of 32 registers) | sign-off |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass | sign-off |
| Routing | no violation | pass; the detailed router ended with 0 violations, and each ECO round's reroute too | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck ran on 97 of 483 windows); LVS pass, SRAMs as black boxes | sign-off |
| Static IR drop | at most 3% per rail | 1.20% on VDD (8.37 mV), 1.13% on VSS, supplies ideal at the M9 pins; SRAM power is the estimate in the limits | sign-off |
| Power at the workload | (recorded) | 77.8 mW, 54.7 mW of it the SRAMs' estimate | sign-off |
| Cells | about 52,000 placed (estimate) | 84,292 synthesized, 91,676 placed standard cells (taps, fill and decap excluded), 326,322 instances with fill | r12 |
| SLVT share of cells | at most 25% | 17.45% (15,998 of 91,676) | `check/targets.tcl` on r12's `6_final.odb` |
| Clock-gated flops | at least 90% | 99.75% (16,647 of 16,688) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.07% at the start, 56.35% final | same |
| Core clock insertion delay | 350 ps at every corner | 346.2 ps at SS, 282.2 ps at TT, 250.5 ps at FF | `check/clock_tree.py` on r12's `6_final.odb` and SPEF |
| Core clock skew | 80 ps at every corner | **98.3 ps at SS, 87.8 ps at TT, 89.2 ps at FF** | same |
| Idle power against full load | at most 15% at TT | 2.74% at TT, 10.58% at SS | `check/idle_power.sh` on r12's final database |
| Scan chains flushed | all chains | 17 of 17 | `check/scan_shift.py` on r12's `6_final.v` |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on r12's `6_final.v` |
| Floorplan and chain check on the final database | pass | pass, 0 failures | `make check-floorplan-final` on r12 |
| Detailed route | aim: about 2 h at 8 threads, no marker | 1 h 03 min, 0 violations (3,918 s for the stage), peak 34.0 GB | r12 |
| Hand-off views | built and each read back | all built and read back; Liberty models against the flat block at most 33.3 ps (SS) and 23.0 ps (FF) apart at inputs and outputs, no output hold delay | `make views` on r12 |
| CI | aim: under 20 minutes | not measured on this commit; 1,732 s at the last landing | CI |

Closed: the specification and its review tables, both Murphi models, the reference
model and its cases, the RTL (frozen), the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains with a buffer on every scan input,
placement, the flow's own clock tree, detailed routing with no violation, two ECO
rounds, GDS, DRC, LVS, IR drop, setup in both modes at every corner, slew and clock pin
slew, the hand-off views, and the project's own checks (`check/`) except the clock
tree's, each seen to fail once on a bad input.

Open:
- Hold at FF: 13 endpoints miss by up to 6.8 ps (fill unit registers into the write
  data of pyramid 0 and bank 0, and into `beat_data`). The second ECO round sized clock
  buffers and repaired hold in one session, so the repair timed the resized clock nets
  without their extracted wires. A further hold round from this database's extraction
  is the next step.
- Clock skew over 80 ps at every corner (98.3, 87.8 and 89.2 ps). Two routed trees have
  missed it: the tree builder's (r10, 188.5 ps at SS) and this one (100.1 ps at SS
  after the first ECO round). What limits it now is the gate clones' own delay,
  from about 22 ps with one register to 54 ps with 32 at SS. A trial that sized the
  clones toward the median raised the earliest register by 9 ps under estimates (r12
  record), and is to go into the tree stage with small clusters merged first (design
  review, second tree review).
- The release run (`signoff run --release`) on this database: `signoff run signoff/raycaster.toml --release` gave SIGNOFF FAIL: 27 checks
  passed, slack and clocks failed on the open hold and clock slew items above (the
  release bars fail an open item), and the record check passed (21 of 21 figures).
- The cell count is well over the specification's estimate of about 52,000
  (specification, section Sizes and margins, gives each unit's share).
- CI missed its 20-minute aim at the last landing (1,732 s). Global placement is its
  critical path: 954 s on an idle machine in r12, 1,238 to 1,337 s beside other jobs.
- Five mutants survive, each argued in `tb/README.rst`. Checks bound inside the design
  caught three of them in a trial, but the bench must stay at the ports; assertions in
  the RTL are planned for the next RTL change.
- DRC ran on 97 of the die's 483 windows, as sign-off samples a die of this size.
- The Liberty models leave out the block's derates and give no shortest clock-to-output
  delay, so top-level hold at the outputs must come from the netlist with SPEF. Their
  input arcs include the SDC's driving cells (views record).
- Synthesis passes `-D 1000` to ABC, which has no effect with the script used, and its
  comment calls it a 1000 ps target. It is left until synthesis is next rerun.
- Flat timing across a hierarchy does not apply: the block is flat.

## Release 1.0

Release 1.0 is not made: the block is not signed off, so no `v1.0` tag is set. The
candidate is this commit's r12 database, built by the staged `make` commands in
`runs/r12_fourth_pass.rst` in one build folder rather than by one `make signoff` from a
clean checkout. `make views` built every view from it and read each back: GDS, LEF
abstract, Liberty models at SS and FF, netlists with and without physical cells, SPEF,
and the SDC of each mode at SS and FF. `signoff run signoff/raycaster.toml --release`
on it gave SIGNOFF FAIL (27 checks passed, slack and clocks failed on the open hold and
clock pin slew items). Its misses are those two items and the clock skew above.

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
| `make eco` | timing and slew repair on the routed database, reroute of what it touched and of the router's markers, then a slew and hold round from the extracted wires |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS (`FINAL_FROM=5_route` skips the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, the project's own checks (`check/`), the hand-off views and the whole `signoff run` |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
