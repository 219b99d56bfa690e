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

The final database of run r33 (the mended RTL), drawn by `flow/overview_image.py` from
`6_final.def` and reduced to 600 pixels wide and 64 colours with ImageMagick: the SRAM
macros dark (the two bank columns either side of the centre channel and the pyramid
pair east of them, one above the other, by their M4 obstruction), the standard-cell area grey, and the signal and clock wires of M4 and M5
(green) and M6 and M7 (orange) as outlines, with the power grid left out. The M5 to M7
picture of the same database is `doc/images/routed.png` (drawn by
`flow/routes_image.py`), and r33's placed picture (`3_placed.png`, drawn by
`flow/layout_image.py`) is `doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

**Main's layout of the mended RTL is signed off: run r33 (`runs/r33_mended_rtl_signoff.rst`)
gives SIGNOFF PASS** (29 checks passed, record 21 of 21, the lock compared; nothing to
judge for frozen, antenna, rebuilt, levels, faults) and every own check passes, at the
frozen outline, with every release 1.3 target held. The figures in this README are r33's
at commit 2023fee (`make signoff NUM_THREADS=8 ROUTE_THREADS=8` in a clean clone of
2023fee whose build folder held r33's stages; the RTL of 54976bf). Release 1.3 (tag
`v1.3`, 884fb6e) is the last tagged release, and its RTL (8ee22b7) has the two faults
mended below; no tag has been set on r33.

r33 was not one command from an empty folder at one commit: the flow's ECO clock pass
and clock trim were written while its first stages ran, so the build folder was taken
forward by `make route` (0e6eb37), `make signoff` (a6dba92, stopped after the ECO),
`make final` (38e527b), the record run and `make signoff` (2023fee). The stamps found
every earlier stage's inputs unchanged at each step, so `make signoff` at 2023fee from
an empty folder should build the same stages, but that has not been run. No release run
(`--release`), DRC window draws or integration figures were made on r33: the
integration notes' figures are still release 1.3's run r22.

### Mended RTL

Two faults were found in release 1.3's RTL and mended in commit 54976bf:

- **A token holder starved of the fill request port.** Behind a NoC port that accepts an
  address only with no burst outstanding, four of five rays never finished: the holder
  found the fill unit's request handshake busy (in the cycle after every request and
  while an address waited at `axi_arvalid`) each time it reached W, and the other rays
  took it first. The fill unit now queues every request and refuses one only with four
  bursts outstanding, so a free fill place is always an accepted request
  (specification, section Token and locks).
- **A fabric reset cut an AHB-Lite ERROR response** taken at the edge that enters reset
  after its first cycle. The reset now keeps the second cycle.

What shows it (the bench, coverage and mutants at commit e0226fc, the cycle model at
9c2f756, both on the RTL of 54976bf; and r33's sign-off):

| Check | Result |
|---|---|
| Bench, twelve runs | all pass (`signoff run --only lock,design,bench,coverage,mutants`), 279,112 cycles in `--only design,bench`; the new `holder_port` and `reset_error` runs fail on the RTL of d2d266b (four records missing after 30,000 cycles; ERROR ending with OKAY at edge 2); in r33's sign-off 16 of 16 bench items and 24 of 24 gate-level items pass |
| Coverage, mutants | pass; mutants 27 of 30 and 18 of 20, the same survivors as release 1.3 |
| Throughput | 1000 samples per 1,000 cycles on cache hits (`workload`) |
| Cycle model | `make -C model/murphi clean all`: no error in the three models (5 min 14 s); the copy with the old request handshake fails the holder's bound as expected |
| Layout | r33: SIGNOFF PASS, every own check passes (Targets below) |

The layout needed four flow changes, each shown on the runs of the mended RTL
(`runs/r30_mended_rtl.rst` for r30 to r32, `runs/r33_mended_rtl_signoff.rst`): the
early branch starts at the end of the port line beside the root gate, so that it
follows the tree from SS to FF (r32's branch from the pin was the tree's last register
at SS and 14 ps ahead of its first percentile at FF); trunk siblings are balanced by
their 99th percentile, not their mean; the tree stage's clock check estimates clock
wires on M6, where r32's routed tree came 0.9 ps from the estimate on average, against
19.7 ps on M5; and after the route the ECO runs a clock pass on the first extraction
(clones, stand-ins and the early branch balanced again with the extraction's offsets,
two clones split for clock pin slew), and a clock trim stage moves the clones whose
registers lie outside a window around the median. The views' Liberty fit now takes each
output table's own load points (`axi_rready` has a template of its own on the mended
netlist).

### Toward release 1.4

Release 1.4's power work was deferred until the mended RTL had a signed-off layout,
which r33 now gives; it has not started again.

The flow changes and studies below were made on release 1.3's RTL before the mend. The
flow on main ran from synthesis to the end on the mended RTL only (r32, whose tree
missed the clock limits, and r33, signed off). Run r28 (release 1.3's RTL) gave release
1.3's tree figures at its tree stage and first global route (skew 77.0 / 68.6 / 69.9 ps
at the tree stage, balanced spread 22.4 ps at SS) and was stopped in the second global
route's repair with a hold margin that has since been taken back; run r29 took the same
folder on to a detailed route with no violation and was cut off in the ECO.
Release 1.4's aim is standard-cell power at the workload at least 10% below release
1.3's, with every release 1.3 target held.

Where release 1.3's power goes. Run r24, a clean `make signoff` of release 1.3 on this
machine (synthesis 63 s, against r22's 71 s), repeated r22 figure for figure and gave
SIGNOFF PASS at 78.56 mW at the workload, of which 54.68 mW is the SRAMs' estimate.
Split by `flow/power_split.py` from sign-off's instance table
(`runs/r24_power_study.rst`):

| Group | Release 1.3 (r24, sign-off, typical corner) |
|---|---|
| Clock network | 6.99 mW: lift buffers 2.43 (1,316 cells), gates and clones 2.14 (1,291), trunk 1.47, stand-ins 0.54, others 0.38 |
| Sequential | 7.05 mW (16,688 LVT scan flops) |
| Combinational | 9.85 mW: logic 6.87, repair buffers 1.79, inverters 1.00, hold buffers 0.18 |
| Standard cells | **23.88 mW**, of which leakage 0.25 mW |

What main changes, and what each change showed:

- **Hold view.** The stages read the constraints before any parasitics, so the port
  budgets counted from another register than sign-off's. On r24's final database the
  ECO's view read +16.2 / +10.5 ps of hold at SS / FF where sign-off read +5.5 / +5.4,
  and read again after the parasitics it reads +4.9 / +6.7. Every stage from the clock
  tree on now reads the constraints again once its parasitics are in place, and the
  ECO times SS, TT and FF.
- **Threshold voltage recovery** on the ECO's first extraction: flops with 60 ps of
  setup slack to RVT and SLVT logic with 250 ps to LVT, in place (on r24's final
  database 17,631 cells, 16,612 of them flops; at the tree stage the same kind of swap
  saved 0.58 mW). The swaps took setup at SS from +42.7 to +4.8 ps, which the ECO's
  repair has to mend in a routed pass.
- **Global route repair** with data pins held to 300 ps, since r22's route came out with
  43 pins over the ECO's 310 ps, which cost a routed ECO pass. A hold margin of 20 ps
  there in place of 10 (run r28) found 14,496 endpoints under it and had added 4,145
  buffers when the run was stopped, so it stays at 10 ps.
- **Clock check** (`check/clock_tree.py`): register and SRAM clock pin slew at TT is
  judged (60 ps), and the gates' and buffers' own clock pins are reported.
- Power study scripts: `flow/power_study.sh` (instance power of any stage's database
  at the whole workload), `flow/power_split.py`, `flow/power_enables.py`.

Tried and taken out again (`runs/r25_clone_trials.rst`): gate clones of up to 64
registers within 56 um (660 gates in place of 1,290, 1.3 mW less at the tree stage, but
90 ps of register clock pin slew at TT behind the largest gate, run r26), lifted clones
sharing one buffer per leaf (624 lifts into 59 buffers, but the tree spread 71.6 ps at
SS, run r25), a slew limit on the sized clock cells (r25, r27), and the threshold
voltage recovery at the tree stage, where the repair after it raised the skew at SS to
80.6 ps (r27).

Still open for release 1.4:

- Power: r33's sign-off reads 78.45 mW at the workload (release 1.3's r22: 78.6 mW) on
  the mended RTL, with the threshold voltage recovery in its ECO; the standard-cell share
  has not been split for r33. The recovery is worth about 0.6 mW, so main alone is not
  expected to reach the 10% aim (21.5 mW). The clock network's
  lift buffers and clones (4.6 mW at the end of r24) are where the rest must come
  from, and the trials so far broke the skew or the clock pin slew.
- Hold of at least 8 ps at sign-off in both modes at every corner: shown by r33
  (+15.0 / +16.0 / +11.2 ps at SS / TT / FF).
- Skew aim of 74 ps at SS after the route (release 1.3: 76.0 ps; r33: 79.3 ps), the tree's own clock
  pins (up to 122.5 ps at TT on gate clock pins and on the early branch's cluster
  buffers, r24's tree stage), and the DRC window count on the release 1.4 GDS.
- Run time: r24's stages on this machine were `4_cts` 1,248 s, `5_balance` 682 s,
  `5_grt` 487 s, `5_route` 2,336 s (beside trials), ECO 1,738 s (one routed pass);
  a clean `make signoff` of 884fb6e on a slower machine of the same kind, where
  synthesis took 149 s, ran 4 h 55 min (17,670 s; `4_cts` 3,160 s, `5_route`
  3,455 s, ECO 2,987 s). The aim of 4 hours on that machine is not yet met.

What release 1.3 changed from release 1.2, each shown by r22:

- The core clock tree meets skew and insertion at its own stage and after the route
  with no clock change after the route: 77.0 / 68.6 / 69.9 ps of skew at the tree stage
  and 76.0 / 66.6 / 71.7 ps at the end (SS / TT / FF, limit 80 ps), from gate clones of
  even load sized toward one aim, lift buffers, a clock pin slew limit on each clone's
  registers, and a second balance on a first global route (specification, section
  Clock tree; flow description, sections Clock tree and Global route). Release 1.2
  needed three clock rounds after the route.
- One ECO stage in place of six rounds: one routed pass, 1,808 s (release 1.2: 11,251 s).
- Liberty models in a late and an early form per corner with the block's derates,
  within +1.12 / -0.68 ps at SS and +0.68 / -0.55 ps at FF of the derated flat block at
  every port, with no exception (integration notes, section Timing models).
- Assertions in the RTL for the three mutants that a bench bound inside the design
  caught; the synthesized netlist is byte-identical to release 1.2's (`tb/README.rst`).
- Integration notes whose every figure comes from r22's release run, generated by
  `make integration-figures`.
- A count of the DRC windows checked by 13 passing draws on the release GDS: 362 of 483 (`runs/drc_windows.rst`).

Figures below are from r33 at commit 2023fee, the RTL of 54976bf, unless a row names
release 1.3's run r22. "sign-off" is `make signoff`'s own sign-off run on r33's final
database (`signoff run signoff/raycaster.toml`, not a release run).

### RTL freeze

| Figure | Frozen RTL (synthesis of 8ee22b7) |
|---|---|
| Synthesized standard cells | 84,292 (16,688 flops, 244 clock gates) |
| Synthesized standard-cell area | 11,554.9 um2 before scan, 12,772.4 um2 with scan flops and tie cells |
| Macro area | 11,203.9 um2 (eight `fakeram_256x64`, two `fakeram7_256x256`) |
| Core outline at 54% starting utilization | 217.242 x 204.120 um, aspect ratio 1.064:1 (54.07%) |
| Die outline | 221.562 x 208.440 um, the core 2.16 um inside on every side |

The mended RTL of 54976bf synthesizes to 84,860 standard cells (16,737 registers) in
r33. Later RTL changes need a reason from a report, a review or a failing test.

### Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** in `make signoff`'s own sign-off run (29 checks passed, record 21 of 21 against the wire length recorded from r33's final database; nothing to judge for frozen, antenna, rebuilt, levels, faults); no release run on r33 | r33: `make signoff` |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | sign-off (`workload` bench) |
| Bench runs passing | all | 16 of 16 items (twelve runs) | sign-off |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 90%; of the five survivors, three break RTL assertions and fail the bench when made by hand (sign-off's mutant check simulates the RTL without assertions), and two are argued in `tb/README.rst` | sign-off; bench runs by hand |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 24 of 24 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 606 of 16,770 registers' next states were not proved and rest on 64 random runs of 20,000 cycles with no difference | sign-off |
| Setup WNS, `func` | 0 or better | +31.1 ps at SS, +142.1 ps at TT, +188.9 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +621.8 / +737.2 / +799.7 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +15.0 ps at SS, +16.0 ps at TT, +11.2 ps at FF, the same in both modes | sign-off |
| Clock pin slew at TT | 60 ps | 54.9 ps, no register or macro clock pin over | sign-off |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass; worst slew 299.4 ps at SS | sign-off |
| Routing | no violation | pass; the detailed router ended with 0 violations, and each reroute of the ECO and the trim too | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck runs on a draw of 97 of 483 windows; no further draw on r33's GDS; release 1.3's 13 draws on r22's GDS checked 362 of 483, `runs/drc_windows.rst`); LVS pass, SRAMs as black boxes | sign-off |
| Static IR drop | at most 3% per rail | 0.90% on VDD, 1.00% on VSS (7.01 mV), supplies ideal at the M9 pins; SRAM power is the estimate in the limits | sign-off |
| Power at the workload | (recorded) | 78.4 mW, 54.7 mW of it the SRAMs' estimate | sign-off |
| Cells | about 52,000 placed (estimate) | 84,860 synthesized, 93,246 placed standard cells (taps, fill and decap excluded), 330,450 instances with fill | r33 |
| SLVT share of cells | at most 25% | 17.53% (16,347 of 93,246) | `check/targets.tcl` on r33's `6_final.odb` |
| Clock-gated flops | at least 90% | 99.76% (16,696 of 16,737) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.33% at the start, 56.69% final | same |
| Core clock insertion delay | 350 ps at every corner | 346.4 ps at SS, 287.0 ps at TT, 259.9 ps at FF (tree stage, M6 estimate: 324.9 ps at SS) | `check/clock_tree.py` on r33's `6_final.odb` and SPEF; tree stage `4_cts_clock.rpt` |
| Core clock skew | 80 ps at every corner | **79.3 ps at SS, 74.5 ps at TT, 79.3 ps at FF** (tree stage: 70.7, 56.7, 57.7 ps), after the ECO's clock pass and the clock trim | same |
| Idle power against full load | at most 15% at TT | 2.41% at TT, 8.80% at SS | `check/idle_power.sh` on r33's final database |
| Scan chains flushed | all chains | 17 of 17 | `check/scan_shift.py` on r33's `6_final.v` |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on r33's `6_final.v` |
| Floorplan and chain check on the final database | pass | pass, 0 failures | `make check-floorplan-final` in r33 |
| Detailed route | aim: about 2 h at 8 threads, no marker | 1,923 s for the stage, 0 violations | r33 |
| Whole `make signoff` from a clean checkout | aim: within 3 hours at 8 threads | not measured on r33, which was built by several commands; its fourteen stages took 4 h 2 min (14,520 s) together, the tree check and the GDS merge not counted, on a machine shared with trial runs up to the route: `3_global` 1,043 s, `4_cts` 1,547 s, `5_route` 1,923 s, `5_eco` 6,399 s, `5_trim` 1,900 s | r33 |
| Hand-off views | built and each read back | all built by `make signoff` and read back; Liberty models within +1.19 / -0.88 ps (SS) and +0.70 / -0.75 ps (FF) of the derated flat block at every timed port, no exception | `make views` in r33's `make signoff` |
| CI | aim: under 20 minutes | 1,102 s at the last landing (CI's own figure) | CI |

Closed: the specification and its review tables, both Murphi models, the reference
model and its cases, the mended RTL of 54976bf (both faults of release 1.3's RTL, each
with a bench run that fails before the mend), the bench with mutants and coverage in
CI, the constraints for both modes, scan flops and chains with a buffer on every scan
input, placement, the core clock tree within its skew and insertion limits at its own
stage and after the route, the ECO with its clock pass and the clock trim, detailed
routing with no violation, GDS, DRC on the windows drawn, LVS, IR drop, setup and hold
in both modes at every corner, slew and clock pin slew, the hand-off views with Liberty
models fit for top-level setup and hold, the project's own checks (`check/`), each seen
to fail once on a bad input, and r33's `make signoff` with SIGNOFF PASS and every own
check passing.

Open:
- r33 was built by several commands in one build folder while the ECO's clock pass and
  the trim were written (section Status); one `make signoff` from an empty folder at one
  commit has not been run on the mended RTL, and its run time is not known.
- No release run, no tag, no DRC window draws beyond sign-off's own and no integration
  figures on r33: `doc/integration_figures.rst` and the integration notes' figures are
  still release 1.3's run r22.
- The clock limits hold by little: 0.7 ps of skew to spare at SS and FF, 3.6 ps of
  insertion at SS. The latest registers are the fill unit's lane gates (`ICGx4`, 10 to
  16 registers under leaves `clktree3_113` and `clktree3_114`), which no gate size
  takes earlier; the trim does not resize leaf buffers. A rerun elsewhere, where the
  route comes out a little differently, can miss.
- The routed tree still drifts from every estimate before the route: the ECO's first
  extraction spread r33's tree over 278.7 to 330.9 ps at SS, about 98 ps of skew in the
  check, and the clock pass and trim, with three reroutes, brought it back. The ECO took
  6,399 s, the trim 1,900 s.
- Hold has 11.2 ps of margin at FF (15.0 at SS, 16.0 at TT), on the fill unit's scan
  path and the ray port's inputs. Stages repeat figure for figure on one machine at a
  fixed thread count, not in general. The ECO's margins are held on the flow's own view,
  which leaves the scan ports without the tester's budgets.
- The clock tree's balance is sensitive to the tree stage's result (`runs/r21_balance_slew.rst`).
- The cell count is well over the specification's estimate of about 52,000
  (specification, section Sizes and margins, gives each unit's share).
- Five mutants survive sign-off's mutant check, which simulates the RTL without its
  assertions. Three of them break assertions in the RTL and fail the bench when made by
  hand, and the other two are argued in `tb/README.rst`.
- DRC runs on a draw of 97 of the die's 483 windows, and the draw favours windows with
  more signal wire, so the windows over the SRAM macros are rarely drawn; no further
  draw was made on r33's GDS.
- The Liberty models' input arcs are fitted to the flat block's own port slacks, so at
  the inputs the model check confirms the files rather than an independent model. The
  input arcs do not follow the input slew, and the models cover the functional mode
  only.
- Flat timing across a hierarchy does not apply: the block is flat.
- Release 1.4's power work (10% less standard-cell power at the workload) has not
  started again.

## Release 1.3

Release 1.3 is the tagged commit `v1.3`. It hands off run r22's final database: one
`make signoff` from a clean checkout, on which the release run gives SIGNOFF PASS and
every own check passes. The block is **signed off**.

| Item | Release 1.3 |
|---|---|
| Design, flow and sign-off configuration | those of commit 0784947, on which r22 and the release run ran; the RTL of 8ee22b7 |
| Database | r22: `make signoff NUM_THREADS=8 ROUTE_THREADS=8` in a clean clone of 0784947 with an empty build folder, 2 h 59 min, exit status 0 (`runs/r22_release_signoff.rst`) |
| Release run | `signoff run signoff/raycaster.toml --release` at commit 0784947: SIGNOFF PASS, 29 checks passed, record 21 of 21, the lock compared; nothing to judge for frozen, antenna, rebuilt, levels, faults |
| Own checks | all pass: clock tree (skew 76.0 / 66.6 / 71.7 ps, insertion 316.7 / 258.9 / 229.7 ps at SS / TT / FF), targets, idle power, scan shift, reset simulation, floorplan and chains |
| Views | built by `make views` inside r22's `make signoff`: GDS, LEF abstract, Liberty models (late and early) at SS and FF, netlists with and without physical cells, SPEF, and the SDC of each mode at SS and FF, each read back once (`doc/integration.rst`) |

Known limitations of the release: the typical-only SRAM view behind every SRAM path
figure (an estimate), DRC on draws of the die's windows, the thin hold margin on the
scan inputs, and the other open items above.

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
| `make eco` | the ECO stage on the routed database: a clock pass on the first extraction (clones, stand-ins and the early branch balanced again with the extraction's offsets, clones split for clock pin slew), then repair from extracted parasitics, reroute of what it touched and of the router's markers, extraction again, in passes while setup, hold or a data slew misses its floor; then the clock trim (`5_trim`), up to `FINAL_FROM` |
| `make final` | fill, final database, netlist, SPEF, layout pictures and GDS from `FINAL_FROM` (default `5_trim`, the clock trim on the ECO's database; `5_eco` skips the trim, `5_route` the ECO) |
| `make views` | GDS, LEF abstract, Liberty models at SS and FF, netlists, SPEF and SDC for integration, each read back (`VIEWS_FROM=DIR` builds them from another run's final files) |
| `make signoff` | everything above, then the whole `signoff run` in the background beside the project's own checks (`check/`) and the hand-off views |
| `make integration-figures RUN=NAME` | the figures of the integration notes (`doc/integration_figures.rst`) from one run's build folder (`RUN_BUILD`, default `build`) and sign-off output folder (`SIGNOFF_OUT`), with `RELEASE=1.3` for a release run (outside CI, about 4 minutes) |
| `make model` | both Murphi protocol models (outside CI, about 5 minutes) |
| `make clean` | removes `build/raycaster` |

`doc/flow.rst` describes the stages, the own checks and their limits.

Each stage is rebuilt when the content of its inputs changes, so `build/` can be kept
between checkouts. `build/` is not part of the repository.
