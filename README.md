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

The final database of run r22 (release 1.3), drawn by `flow/overview_image.py` from
`6_final.def` and reduced to 600 pixels wide and 64 colours with ImageMagick: the SRAM
macros dark (the two bank columns either side of the centre channel and the pyramid
pair east of them, one above the other, by their M4 obstruction), the standard-cell area grey, and the signal and clock wires of M4 and M5
(green) and M6 and M7 (orange) as outlines, with the power grid left out. The M5 to M7
picture of the same database is `doc/images/routed.png` (drawn by
`flow/routes_image.py`), and the placed picture of r12, whose placement r22 repeats
(the placement stages have not changed since), is `doc/images/placed.png`.

The design is described in `doc/`: the specification (`doc/specification.rst`), the
port and register interface (`doc/interface.rst`), the integration notes
(`doc/integration.rst`) and the design review table (`doc/design_review.rst`).

## Status

**Release 1.3 (tag `v1.3`) is the last signed-off hand-off, and its RTL (commit
8ee22b7) has two faults that main mends.** Main's RTL is verified in simulation but has
no signed-off layout yet (section Mended RTL below), so no layout on main matches its
RTL. Release 1.3's figures follow. Run r22 (`runs/r22_release_signoff.rst`) is one
`make signoff NUM_THREADS=8 ROUTE_THREADS=8` in a clean clone of commit 0784947 with an
empty build folder: it built every stage from synthesis to the GDS, ran the project's
own checks, built and read back the hand-off views, and ran the whole sign-off, in
**2 h 59 min (10,714 s)** on a machine of 15 cores and 48 GiB, with exit status 0. Its
sign-off run and the release run `signoff run signoff/raycaster.toml --release` on its
final database at the same commit both give **SIGNOFF PASS** (29 checks passed, record
21 of 21, the lock compared), and every own check passes. The pending list is empty.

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
9c2f756, both on the RTL of 54976bf):

| Check | Result |
|---|---|
| Bench, twelve runs | all pass (`signoff run --only lock,design,bench,coverage,mutants`), 279,112 cycles in `--only design,bench`; the new `holder_port` and `reset_error` runs fail on the RTL of d2d266b (four records missing after 30,000 cycles; ERROR ending with OKAY at edge 2) |
| Coverage, mutants | pass; mutants 27 of 30 and 18 of 20, the same survivors as release 1.3 |
| Throughput | 1000 samples per 1,000 cycles on cache hits (`workload`) |
| Cycle model | `make -C model/murphi clean all`: no error in the three models (5 min 14 s); the copy with the old request handshake fails the holder's bound as expected |
| Layout | **not signed off**: run r32's routed tree misses the clock check (below) |

Run r32 (`runs/r30_mended_rtl.rst`) laid the mended RTL out from synthesis with main's
flow at commit a29108c. It routed with no violation and the ECO ended with setup
+30.3 ps at SS and hold +12.1 ps at FF in the flow's view, but the project's clock
check on its final database reads **96.3 / 88.7 / 92.0 ps of skew at SS / TT / FF**
against 80 ps, 349.0 ps of insertion at SS, and 24 register clock pins over 60 ps of
slew at TT. Its sign-off run gives SIGNOFF FAIL on that clock pin slew and on the
recorded wire length (688,710 um against 656,570 um), with setup +30.3 ps and hold
+12.1 ps and every other check passing, and the views stopped in the Liberty fit of
`axi_rready`. Its tree stage had already missed by 2.4 ps of insertion at SS and 4.1 ps
of skew at FF through the early branch, and the run went on past that check under a
rule since taken back. Runs r30 and r31 stopped at the tree stage, and their two causes
(a second port line repeater and the early branch's cluster sizes) are mended in the
flow (a29108c, eb495e1).

Open for the mended RTL: an early branch whose delay follows the tree from corner to
corner, the routed tree's drift in the command control's region, the views' Liberty
fit on the mended netlist, then one clean
`make signoff` with SIGNOFF PASS and every own check passing, the release run, DRC
window draws and the integration figures on that database.

### Toward release 1.4

Release 1.4's power work waits for the mended RTL's layout.

Main is ahead of release 1.3 by the flow changes and studies below. They are not yet a
release: the flow on main ran from synthesis to the end only on the mended RTL (run
r32, whose tree missed the clock limits), and release 1.3 stays the last signed-off
hand-off. Its tree stage
and first global route gave release 1.3's figures in run r28 (skew 77.0 / 68.6 /
69.9 ps at the tree stage, balanced spread 22.4 ps at SS), which was stopped in the
second global route's repair with a hold margin that has since been taken back. Run
r29 took the same folder on from there with the landed flow: the global route at
-0.7 ps of setup at SS and +7.8 ps of hold at FF, and a detailed route with no
violation; it was cut off in the ECO by the end of the working session.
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

- Power: no change on main has yet been shown at sign-off. The threshold voltage
  recovery is worth about 0.6 mW, so main alone is not expected to reach the 10% aim
  (21.5 mW). The clock network's
  lift buffers and clones (4.6 mW at the end of r24) are where the rest must come
  from, and the trials so far broke the skew or the clock pin slew.
- Hold of at least 8 ps at sign-off in both modes at every corner: the flow now repairs
  in sign-off's view, but no run has shown the figure yet.
- Skew aim of 74 ps at SS after the route (release 1.3: 76.0 ps), the tree's own clock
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

Figures below are from r22 at commit 0784947 (the tag adds documents, the run records,
the generated figures and the `integration-figures` target; `flow/`, `check/`,
`signoff/`, `rtl/` and `tb/` are those of 0784947), the RTL of 8ee22b7. "sign-off" is
the release run on r22's final database.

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
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** in the release run and in `make signoff`'s own sign-off run (29 checks passed, record 21 of 21; nothing to judge for frozen, antenna, rebuilt, levels, faults) | r22: release run, `make signoff` |
| Samples per 1,000 cycles on cache hits | 1000 | 1000 | sign-off (`workload` bench) |
| Bench runs passing | all | 14 of 14 items | sign-off |
| RTL line and branch coverage | 90% each | 99.6% and 99.1% | sign-off |
| Mutants caught, all and control | 85% and 70% | 90% and 90%; of the five survivors, three break RTL assertions and fail the bench when made by hand (sign-off's mutant check simulates the RTL without assertions), and two are argued in `tb/README.rst` | sign-off; bench runs by hand |
| Gate-level bench on the synthesized and the final netlist | all runs pass | 20 of 20 | sign-off |
| Equivalence, structure, crossings, RTL against layout | pass | pass; `rtl` is not a full proof: 599 of 16,719 registers' next states were not proved and rest on 64 random runs of 20,000 cycles with no difference | sign-off |
| Setup WNS, `func` | 0 or better | +43.3 ps at SS, +146.1 ps at TT, +194.0 ps at FF | sign-off |
| Setup WNS, `shift` | 0 or better | +695.3 / +796.3 / +851.1 ps at SS / TT / FF | sign-off |
| Hold WNS, both modes | 0 or better | +5.5 ps at SS, +5.0 ps at TT, +5.4 ps at FF, the same in both modes (scan inputs into scan flops) | sign-off |
| Clock pin slew at TT | 60 ps | 56.3 ps, no register or macro clock pin over | sign-off |
| Slew, capacitance, port buffers | SDC's 320 ps, a buffer at each port | pass; worst slew 303.8 ps at SS, worst capacitance 18.1 of 23.0 fF | sign-off |
| Routing | no violation | pass; the detailed router ended with 0 violations, and the ECO pass's reroute too | sign-off |
| DRC, LVS | no marker beyond stock blocks', clean | pass (the deck runs on a draw of 97 of 483 windows; 13 passing draws on r22's GDS, the default and `--seed 1` to `--seed 12`, checked 362 of the 483 windows, 74.9%; the other 121 have not been checked (`runs/drc_windows.rst`)); LVS pass, SRAMs as black boxes | sign-off; `--only drc --seed N` on r22 |
| Static IR drop | at most 3% per rail | 1.03% on VDD (7.18 mV), 0.74% on VSS, supplies ideal at the M9 pins; SRAM power is the estimate in the limits | sign-off |
| Power at the workload | (recorded) | 78.6 mW, 54.7 mW of it the SRAMs' estimate | sign-off |
| Cells | about 52,000 placed (estimate) | 84,292 synthesized, 93,170 placed standard cells (taps, fill and decap excluded), 330,818 instances with fill | r22 |
| SLVT share of cells | at most 25% | 17.80% (16,581 of 93,170) | `check/targets.tcl` on r22's `6_final.odb` |
| Clock-gated flops | at least 90% | 99.75% (16,647 of 16,688) | same |
| Slice registers within 2 um of their sites | 2 um after routing | 0.000 um | same |
| Core outline | rectangle, at most 1.5:1, 54% start | 217.242 x 204.12 um, 1.064:1, 54.07% at the start, 56.45% final | same |
| Core clock insertion delay | 350 ps at every corner | 316.7 ps at SS, 258.9 ps at TT, 229.7 ps at FF (tree stage: 336.1, 272.8, 242.8 ps) | `check/clock_tree.py` on r22's `6_final.odb` and SPEF; tree stage `4_cts_clock.rpt` |
| Core clock skew | 80 ps at every corner | **76.0 ps at SS, 66.6 ps at TT, 71.7 ps at FF** (tree stage: 77.0, 68.6, 69.9 ps), no clock change after the route | same |
| Idle power against full load | at most 15% at TT | 2.55% at TT, 9.92% at SS | `check/idle_power.sh` on r22's final database |
| Scan chains flushed | all chains | 17 of 17 | `check/scan_shift.py` on r22's `6_final.v` |
| No unknown control output after reset | none | none | `check/reset_xprop.py` on r22's `6_final.v` |
| Floorplan and chain check on the final database | pass | pass, 0 failures | `make check-floorplan-final` in r22 |
| Detailed route | aim: about 2 h at 8 threads, no marker | 2,183 s for the stage, 0 violations; the ECO's one routed pass 1,808 s for the stage, 0 violations | r22 |
| Whole `make signoff` from a clean checkout | aim: within 3 hours at 8 threads | **2 h 59 min** (10,714 s), exit status 0, on a machine shared with trial runs for most of it (r19, alone: 2 h 15 min) | r22 |
| Hand-off views | built and each read back | all built by `make signoff` and read back; Liberty models within +1.12 / -0.68 ps (SS) and +0.68 / -0.55 ps (FF) of the derated flat block at every timed port, no exception | `make views` in r22's `make signoff` |
| CI | aim: under 20 minutes | 818 s at the landing of 0dc99d1 (CI's own figure) | CI |

Closed: the specification and its review tables, both Murphi models, the reference
model and its cases, release 1.3's RTL (frozen at 8ee22b7, with the two faults that
main mends), the bench with mutants and coverage in CI, the
constraints for both modes, scan flops and chains with a buffer on every scan input,
placement, the flow's own clock tree meeting skew and insertion at its own stage and
after the route, one ECO stage, detailed routing with no violation, GDS, DRC on the
windows drawn, LVS, IR drop, setup and hold in both modes at every corner, slew and
clock pin slew, the hand-off views with Liberty models fit for top-level setup and
hold, the project's own checks (`check/`), each seen to fail once on a bad input, and
one `make signoff` from a clean checkout (r22) with SIGNOFF PASS and every own check
passing.

Open:
- The mended RTL of main has no signed-off layout (section Mended RTL): run r32's routed
  tree misses the skew limit at every corner.
- Hold has 5.0 ps of margin at TT (5.5 at SS, 5.4 at FF) on scan inputs into scan flops,
  and the skew at SS 4.0 ps. A rerun of release 1.2 on another machine of the same kind
  repeated the figures through the global route and differed from the detailed route
  on (hold +2.4 ps at FF and setup +19.2 ps at SS, against r16's +5.4 and +25.0 ps).
  Stages repeat figure for figure on one machine at a fixed thread count, not in
  general, so a rerun elsewhere can come closer to these limits. The ECO's margins
  (setup 30 ps, hold 12 ps, floors 20 and 8 ps) are held on the flow's own view, which
  leaves the scan ports without the tester's budgets.
- The whole run took 2 h 59 min on a shared machine, at its 3-hour aim; alone, r19 took
  2 h 15 min.
- The clock tree's balance is sensitive to the tree stage's result: r21 (4fa7b9f) and
  r23 (ecbfada) balanced to 39.0 and 27.7 ps of spread at SS where r22 reached 22.4 ps
  (`runs/r21_balance_slew.rst`). The gate clones' own clock pins, which sign-off does not
  count as clock pins, see up to 129.1 ps of slew at SS on the trunk net
  `clktree3_99_out`.
- The cell count is well over the specification's estimate of about 52,000
  (specification, section Sizes and margins, gives each unit's share).
- CI ran 818 s at the landing of 0dc99d1 (CI's own figure), under its 20-minute aim. On
  a machine of the earlier, slower kind it ran 1,701 s (d89d15f), over the aim; global
  placement is its critical path.
- Five mutants survive sign-off's mutant check, which simulates the RTL without its
  assertions. Three of them break assertions in the RTL and fail the bench when made by
  hand, and the other two are argued in `tb/README.rst`.
- DRC runs on a draw of 97 of the die's 483 windows, and the draw favours windows with
  more signal wire, so the windows over the SRAM macros are rarely drawn. 13 passing
  draws on r22's GDS checked 362 of the 483 windows, and the 121 never drawn have not
  been checked; the twelfth draw added only 3 (`runs/drc_windows.rst`).
- The Liberty models' input arcs are fitted to the flat block's own port slacks, so at
  the inputs the model check confirms the files rather than an independent model. The
  input arcs do not follow the input slew, and the models cover the functional mode
  only.
- Flat timing across a hierarchy does not apply: the block is flat.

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
