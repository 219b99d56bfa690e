# Greisen-RC raycaster

The raycaster marches camera rays through a 256-cubed TSDF volume for model prediction
in an XR headset SoC's SLAM accelerator, and returns for each ray the first surface
crossing with its refined depth, gradient and smallest voxel weight. It is one flat
ASAP7 hard macro, `raycaster`, built for 1.0 GHz at SS (0.63 V, 100 C): up to 18 rays
share one 16-stage march loop that takes one sample per cycle on cache hits, a
16-brick volume cache in eight 256x64 SRAMs, an occupancy pyramid in two 256x256 SRAMs,
a 128-bit AXI4 read master for fills and a 32-bit AHB-Lite register port on a separate
fabric clock.

![Placed layout](doc/images/placed.png)

The placed second pass on the frozen RTL (run r09, before the clock tree), drawn by
`flow/layout_image.py` and reduced to 600 pixels wide with ImageMagick: bank columns
either side of the spine, the two pyramid macros east of them, the hit unit in the east
strip. No routed picture exists yet.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

The RTL is frozen at commit 8ee22b7 (the RTL has not changed since). The block is
**not signed off**, and no run has routed it yet. The second pass through the flow, on
the frozen RTL (run r09), has reached global route with no overflow; its detailed route
was stopped after the router's first iteration, with 24,642 violations left, so there
is no GDS and no whole sign-off run yet. Function figures come from commit ba25799,
merged in b20523f, and layout figures from the run named in each row; `runs/` has the
records.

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | `workload` bench run of `signoff run --only lock,design,bench,coverage,mutants` at ba25799 (merged in b20523f) |
| Bench runs passing | all | 10 of 10, 403,299 core cycles; 49.1 s of simulation in that run, 56.7 s in `make ci-function` on a clean clone of 3ea3fd2 (39.4 s for 407,523 cycles in an earlier run) | same run |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | same run |
| Mutants caught, all and control | 85% and 70% | 90% (27 of 30) and 90% (18 of 20); the five survivors are argued unobservable in `tb/README.rst` | same run |
| Gate-level bench on the synthesized and the tree netlist | all runs pass | 20 of 20 | `signoff run --only gatesim` on r09's `4_cts.odb` |
| Cells | about 52,000 placed (estimate) | 84,292 synthesized, 100,176 instances after global route | r09 |
| SLVT share of cells | at most 25% | 18.76% (17,514 of 93,352 cells) | `check/targets.tcl` on r09's `5_grt.odb` |
| Clock-gated flops | at least 90% | 99.75% (16,647 of 16,688) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um after global route (not routed) | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.07% at the start, 57.21% after global route | same |
| Setup and hold after global route, estimated wires | no negative slack | setup -53.5 ps (TNS -0.12 ns) at SS, hold -17.6 ps (TNS -0.25 ns) at FF, flow mode | r09 (`5_grt.rpt`) |
| Core clock insertion delay | 350 ps at every corner | 481 ps at SS, 373 ps at TT, 324 ps at FF (placement parasitics) | `check/clock_tree.py --estimate` on r09's `5_grt.odb` |
| Core clock skew | 80 ps at every corner | 188 ps at SS, 144 ps at TT, 128 ps at FF | same |
| Idle power against full load | at most 15% at TT | 3.08% at TT (1.146 of 37.252 mW), 12.69% at SS, placement parasitics | `check/idle_power.sh` on r09's `5_grt.odb` |
| Scan chains flushed, no unknown control output after reset | all chains, none | 17 of 17 chains (953 or 954 flops on `clk_core`, 1,429 on `clk_fabric`); no unknown control output | `check/scan_shift.py` and `check/reset_xprop.py` on a netlist written from r09's `5_grt.odb` |
| Sign-off checks that need no routing | pass | size, structure, equiv, rtl, crossings, placement, macros and grid pass; `frozen` N/A. `rtl` is not a full proof: 596 of 51,423 compare points rest on 20,000 random cycles | `signoff run --only logic,placement,macros,grid -D odb=build/raycaster/5_grt.odb` on r09 |
| Static IR drop | at most 3% per rail | not measured | |
| `signoff run` (whole) | SIGNOFF PASS | not run: no routed database | |

Closed: the specification and its review table, both Murphi models, the reference
model and its cases, the RTL (frozen), the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains, placement, and the project's own
checks (`check/`), each seen to fail once on a bad input.

Open:
- Detailed routing: both passes leave about 25,000 violations after the router's first
  iteration, most of them on M2 at pin access, and an iteration takes over an hour.
  The GDS, extraction, the hand-off views and the whole sign-off run follow it.
- Clock skew and insertion delay are over the specification's 80 ps and 350 ps at SS
  and TT, and skew at FF too.
- Setup and hold are not yet met after global route (about -54 ps and -18 ps).
- The cell count is well over the specification's estimate of about 52,000, and the
  locked limits plan twice that estimate (signoff/pending, row `locked-size`).
- CI is over its 20-minute aim: a dry run of `.ci/run` in a fresh clone of c04b066
  passed in 2,899 s at low priority beside a detailed route (the previous landing's CI
  took 1,540 s). Global placement with timing-driven repair takes most of it.
- Five mutants survive. `tb/README.rst` argues for each that the ports cannot show it
  (a gate enable held open, a redundant busy term, a test that is always true, reset
  terms that only a reset shorter than the specification's could expose); none of
  those arguments is a proof.
- The bench runs took 49 to 57 s together in the last runs (39.4 s once), over the 40 s
  that keeps gate-level simulation and mutants quick; the spread with machine load is
  not understood.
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
floorplan and chain check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/raycaster/1_synth.v` |
| `make floorplan` | floorplan, macros, pins, taps, power grid and the scan flop swap |
| `make place` | slice placement, global placement, scan stitch, detailed placement, layout picture, floorplan check |
| `make cts` | clock tree, SRAM clock taps, setup and hold repair |
| `make route` | global route with repair, detailed route |
| `make final` | fill, final database, netlist, SPEF, layout picture and GDS |
| `make signoff` | everything above, the project's own checks (`check/`) and the whole `signoff run` |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
