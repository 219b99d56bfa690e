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

The placed trial netlist (run r06, commit 2658ddc), drawn by `flow/layout_image.py` and
reduced to 600 pixels wide: bank columns either side of the spine, the two pyramid
macros east of them, the hit unit in the east strip.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

The trial netlist is complete: specification, review table, protocol models, reference
model, the whole RTL at full size, the testbench, constraints for both modes and the
flow through detailed placement at 1.0 GHz. Clock tree, routing, GDS and the whole
sign-off run come next, so the block is **not signed off**. The function figures come
from commit 4a3d991 and the layout figures from commit 2658ddc, which has the same RTL;
the run that made each is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | `workload` bench run of `signoff run --only lock,design,bench,coverage,mutants` at 4a3d991 |
| Bench runs passing | all | 10 of 10, 43 s of simulation in all | same run |
| RTL line and branch coverage | 90% each | 99.6% and 99.0% | same run |
| Mutants caught, all and control | 85% and 70% | 93.3% (28 of 30) and 75% (15 of 20) | same run |
| Cells | about 52,000 placed (estimate) | 83,930 synthesized, 91,132 placed instances (77,052 at the first synthesis, r01) | r06 (`make place`), r01 |
| Standard-cell area, synthesized | | 11,546 um2 before scan, 16,682 flops, 244 clock gates | r06 |
| SLVT share of cells | at most 25% | 21.1% synthesized | r06 |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.2 x 204.12 um core, 1.06:1, 54.0% at the start, 54.7% placed | r06 |
| Placed setup slack at SS, 1.0 GHz | trial netlist: no worse than -50 ps | -9.8 ps, TNS -0.125 ns, all on `scan_en` to scan-enable pins; +37.5 ps with `scan_en` held 0 as in `func` | r06 (`runs/r06_trial_netlist.rst`) |
| Clock skew and insertion | 80 ps and 350 ps | not measured (no clock tree yet) | |
| Idle power against full load, gated flops | at most 15%, at least 90% | not measured | |
| Slice registers within 2 um of their sites after routing | 2 um | not measured (fixed at their sites before placement) | |
| Static IR drop | at most 3% per rail | not measured | |
| `signoff run` (whole) | SIGNOFF PASS | not run yet | |

Closed: the specification and its review table (all 14 design review findings and the
5 second-review cases), both Murphi models (`make model`, no error; they found three
protocol faults that the specification now fixes), the bit-exact reference model and
its 12 generated cases, the RTL, the bench with mutants in CI, the constraints (the
early sign-off check passes in both modes at all corners), the placed trial netlist.

Open:
- Clock tree, routing, GDS, extraction and the whole sign-off run, with the project's
  own scripts for skew, insertion, SLVT share, gated flops, idle power, slice sites,
  scan shift and the four-state reset simulation.
- The cell count is well over the specification's estimate of about 52,000, and the
  locked limits plan twice that estimate (signoff/pending, row `locked-size`).
- CI takes about 30 to 40 minutes, over its 20-minute aim: global placement with
  timing-driven repair takes most of it.
- The issue path from the round-robin choice into the context read keeps only about
  35 to 50 ps of placed slack, which the clock tree may take.
- One mutant (the least-recently-used choice) survives: covering every slot pair needs
  a model of the tags in the bench. The bench runs take 43 s together, a little over
  the 40 s that keeps gate-level simulation and mutants quick.
- The bench sweeps for the two timing faults of the cycle model (runs `lostwake` and
  `ahb`) have not been run against a design with the fault put back.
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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of flow runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |

## Building and testing

Required tools: `signoff` (the sign-off command installed on the machine, which is the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, KLayout and Python 3
with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `rumur`
(Debian package) is needed only for `make model`.

The test command, which `.ci/run` calls:

    make ci

It runs the reference model's self-check, `signoff run signoff/raycaster.toml --only
lock,design,bench`, the flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, illegal macros, unconnected supplies), sign-off's
early checks on the placed database and the floorplan check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/raycaster/1_synth.v` |
| `make floorplan` | floorplan, macros, pins, taps, power grid and the scan flop swap |
| `make place` | slice placement, global and detailed placement, layout picture, floorplan check |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
