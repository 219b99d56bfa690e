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

@@STATUS@@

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

@@TARGETS@@

@@CLOSEDOPEN@@

## Release 1.0

@@RELEASE@@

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
