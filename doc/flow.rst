=======================
Raycaster physical flow
=======================

The raycaster is built from its RTL to a GDS by ``make``, in stages that each run one
Yosys or OpenROAD script from ``flow/`` and leave a database in ``build/raycaster/``.
A stage reads the previous stage's database and its own scripts, and once its input
exists it can be rerun alone. Each OpenROAD stage sources ``flow/common.tcl`` for the
libraries, the cells the flow must never pick and the routing layers, and reads the
constraints through one procedure that stops the stage on any warning raised while the
SDC is read, because OpenSTA only warns about a constraint that matches nothing.

Stages
======

=============  =============  ==========================  ==================================
Stage          Target         Script                      Writes
=============  =============  ==========================  ==================================
1_synth        ``synth``      ``synth.tcl``               ``1_synth.v``
2_floorplan    ``floorplan``  ``floorplan.tcl``,          ``2_floorplan.odb``
                              ``macros.tcl``,
                              ``pins.tcl``, ``pdn.tcl``
2_scan         ``floorplan``  ``scan_swap.tcl``           ``2_scan.odb``
3_slices       ``place``      ``slices.tcl``              ``3_slices.odb``, ``3_slices.rpt``
3_global       ``place``      ``global_place.tcl``        ``3_global.odb``
3_stitch       ``place``      ``scan_stitch.tcl``         ``3_stitch.odb``,
                                                          ``3_stitch.chains``
3_placed       ``place``      ``detail_place.tcl``        ``3_placed.odb``, ``.def``, ``.png``
4_cts          ``cts``        ``clock_tree.tcl``,         ``4_cts_tree.odb``, ``4_cts.odb``
                              ``clock_build.tcl``
5_grt          ``route``      ``global_route.tcl``        ``5_grt.odb``
5_route        ``route``      ``detail_route.tcl``        ``5_route.odb``
5_eco          ``eco``        ``eco.tcl``,                ``5_eco.odb``, ``5_eco.spef``
                              ``eco_report.tcl``
5_eco2         ``eco``        ``eco_second.tcl``          ``5_eco2.odb``
5_eco3         ``eco``        ``eco_third.tcl``,          ``5_eco3.odb``,
                              ``eco_extract.tcl``         ``5_eco3_pass*.spef``
5_eco4         ``eco``        ``eco_balance.tcl``,        ``5_eco4.odb``, ``5_eco4.spef``,
                              ``eco_balance_plan.tcl``,   ``5_eco4_plan.txt``
                              ``eco_passes.tcl``
5_eco5         ``eco``        ``eco_trim.tcl``,           ``5_eco5.odb``,
                              ``eco_trim_plan.tcl``,      ``5_eco5_plan*.txt``,
                              ``eco_passes.tcl``          ``5_eco5_pass*.spef``
5_eco6         ``eco``        ``eco_slew.tcl``            ``5_eco6.odb``
6_final        ``final``      ``final.tcl``,              ``6_final.odb``, ``.def``, ``.v``,
                              ``routes_image.py``         ``.spef``, ``.png``, ``_routes.png``
6_final.gds    ``final``      KLayout ``def2stream.py``   ``6_final.gds``
=============  =============  ==========================  ==================================

Each stage reads the output of the row above it, and synthesis reads the RTL files
listed in ``design.json``. The stages from global placement on also read the
constraints (``flow/constraints/raycaster.sdc``). Each stage writes a log and its wall
time (``NAME.log``, ``NAME.time``) beside its database. From the clock tree on, the
stage report (``NAME.rpt``) gives setup and hold slack at the slow and the fast corner,
and the endpoint lists go to ``NAME_setup_CORNER.txt`` and ``NAME_hold_CORNER.txt``.

Synthesis
---------

Yosys maps the RTL at the slow corner against all three threshold flavours. Flops are
mapped from the LVT library and the tie cells are LVT, and the clock gates are the LVT
cells that the RTL names. Scan flops are barred in synthesis, and all flops come out
as plain ``DFFHQNx`` cells. Flops are renamed after the register they hold, so that the
equivalence check can match them.

Floorplan
---------

The core is 756 rows high (204.12 um) and ``CORE_WIDTH`` wide, 2.16 um inside the die.
The derivation of both is in the Raycaster specification, section Sizes and margins.
The macros are fixed at their planned places with a hard blockage over each 2 um halo,
the pins are placed by interface, taps go in at 25 um spacing and the power grid is
built from the M1 and M2 rails up to the M8 and M9 mesh.

Scan swap
---------

Each ``DFFHQNx`` flop is replaced through OpenDB by the ``SDFHx`` flop of the same
drive and threshold, because synthesis maps to plain flops only. The swap comes before
placement so that the placer and the 54% starting utilization see the real cells. The
two asynchronous flops of each reset synchronizer and the two retiming flops behind
them stay plain. ``SE`` goes to ``scan_en``, and ``SI`` loops back from the flop's own
``QN`` until the chains are stitched.

Slices and global placement
---------------------------

The position, interpolation and step registers are fixed as ordered bit slices beside
the bank data pins before anything else is placed. ``3_slices.rpt`` lists each flop
with its site, and the targets check compares the final layout with it. Global
placement then buffers the ports and runs timing- and routability-driven at a target
density of 0.62. The stage fails on any of these:

* an unconstrained endpoint, a register with no clock or several, a loop or a
  generated clock (``check_setup``)
* a macro off the manufacturing grid, off the M4 track grid, not fixed or overlapping
  another
* a supply pin on no net, or a power grid fault (``check_power_grid``)

Scan stitch
-----------

The chains are stitched after global placement, when the flops have locations. The
flops of each clock are ordered by clock branch (one group for each net on a clock
pin, that is for each clock gate), then in serpentine order, and each synchronizer's
second stage follows its first. The 16 core chains and the fabric chain are written to
``3_stitch.chains`` with their lengths and inversion counts, which the scan shift check
reads. The Raycaster specification, section Test, gives the rules and their reasons.

Detailed placement
------------------

Slew, capacitance and fanout are repaired, and the cells are legalized with one free
site either side, as global placement planned, to give the router room on M2. The slices and
macros are FIRM, and neither the legalizer nor the repair moves them. ``make place``
stops here and runs the floorplan check on ``3_placed.odb``.

Clock tree
----------

From here on the stages time the slow and the fast corner. The core clock's tree is
the flow's own (the Raycaster specification, section Clock tree, gives its plan): the
second-level gates are cloned per cluster of registers, a four-way trunk split at the
median drives the clones and the stand-in buffers of the ungated registers and SRAMs,
the root gate moves to the trunk's top, and a repeated line carries the clock from
the pin. The fabric clock's tree comes from OpenROAD's tree builder on ``clk_fabric``
alone. The constraints are then read again with propagated clocks, because the port
budgets follow the mean register arrival, which exists only once the tree does. The
trunk is balanced by size, each buffer against its siblings, and the flops ahead of the
root gate get delay buffers up to the median. The log gives the insertion range and
its percentiles at both corners after each step (``clock built``, ``clock balanced``,
``clock tree``). The database is saved as ``4_cts_tree.odb`` before repair, for
studying the tree without the repair buffers. Slew and capacitance are repaired, then
setup with a 15 ps margin, then hold at the slow and fast corners with a 10 ps margin,
which may cost setup. Both margins allow for the step from placement estimates to
extracted wires. Hold repair covers the shift paths too, because the flow's
constraints leave ``scan_en`` free.

Global route
------------

The router works with reductions of 60% on M2, 50% on M3, 30% on M4, 20% on M5 and
15% on M6 and M7, which moves long wires up and leaves the lower tracks for pin access. After the first route the design is repaired
again against the routed wire estimates (setup margin 5 ps, hold margin 10 ps), and
each change is rerouted incrementally. The overflow is read from the last ``Total``
line of the router's congestion table, and a congestion report from the incremental
route counts as overflow too. Any overflow stops the stage, since the detailed router
would not converge.

Detailed route
--------------

The detailed router writes its violations to ``5_route_drc.rpt`` and the stage stops
if any net is left unrouted. It does not judge the violation count, which is left to
sign-off's DRC. The antenna report is for information only, because the kit's
technology LEF has no antenna rules.

ECO
---

The ECO stage repairs the routed database and routes only what the repair changed.
It first extracts the routed wires and reports their timing (``5_eco_before.rpt``).
The repair itself reads the global route's estimates, as the global-route stage does,
because the resizer has no estimate of an edited net from extracted wires: slew and
capacitance, then setup with no margin, then hold at the fast corner with a 5 ps
margin, without giving up setup. New and resized cells are legalized with every other
cell locked in place. The stage then removes the wires of each net whose pins changed
or moved, and of each net that the detailed router's last report names under a
violation marker, and routes them again, with the router's thread count. The timing
of the result is read from extracted parasitics in a session of its own
(``5_eco.rpt``), so that the estimates cannot mix with them.

A second round (``flow/eco_second.tcl``, ``5_eco2.odb``) reads that SPEF. It first sizes
up every buffer that drives a clock pin over 80 ps at SS (about the specification's
60 ps at TT), because the repair does not touch clock nets, and then repairs slew and
capacitance, then hold with a 3 ps margin. The estimates of the first round
can pass pins that extraction fails: in run r12, 16 pins over the 320 ps slew limit at
SS (scan inputs on long chain wires among them) and four context registers at -1.5 ps
of hold at FF in the flow's own report. This round sees them as sign-off does. Its few new buffers are legalized and routed
like the first round's.

The second round's repair timed the nets that it had touched with wire-load models
(EST-0027), since the session had extracted parasitics and no estimate. One buffered
slew miss there sped up a path into pyramid 0, and in run r12 13 endpoints at FF came
out of the route up to 6.8 ps short of hold. The third round (``flow/eco_third.tcl``,
``5_eco3.odb``) therefore checks its own result. It extracts its input, and then each
pass sizes up the clock gates and buffers that drive a register clock pin over 74 ps at
SS, reads the extracted wires back for those nets, repairs hold with a 5 ps margin
and no other repair, legalizes and routes the changes, and extracts again. It repeats
while an endpoint misses setup or hold at either corner or a clock pin stays over
74 ps, at most three times. The 74 ps stands for the specification's 60 ps at TT,
because on the gate clones' nets the slew at SS runs about 1.29 times that at TT (78.3
against 60.7 ps at the worst pin of r12). Each pass's database is extracted in a child
session (``eco_extract.tcl``): a detailed route that followed ``extract_parasitics``
in the same session started from about 900,000 markers on M3.

The fourth round (``flow/eco_balance.tcl``, ``5_eco4.odb``) balances the core clock at
its leaves, where most of the skew comes from (specification, section Clock tree). A
child session at SS (``eco_balance_plan.tcl``) times the registers of each leaf driver
and, step by step, splits each gate clone of eight registers or more whose latest
register arrives after 332 ps in two by position, and puts a ``BUFx2`` behind each
leaf driver whose earliest register arrives before 258 ps. It writes the plan to
``5_eco4_plan.txt``. The round applies the plan, gives the changed leaf nets a wire
load from their half perimeter until they are routed, repairs hold with an 8 ps
margin, routes and extracts once, and leaves the result with its SPEF
(``5_eco4.spef``). In r13 it planned 23 splits and 181 delays, inserted 350 hold
buffers and routed with no marker. The half-perimeter estimates missed the routed
clock nets by up to about 22 ps: the skew came to 95.3, 79.6 and 73.9 ps at SS, TT and
FF instead of the planned 73.8 ps at SS, the latest register at SS to 353.2 ps (under a
balance buffer that the plan had put behind one of its own new clones), and hold at FF
to -13.79 ps.

The fifth round (``flow/eco_trim.tcl``, ``5_eco5.odb``) corrects that from the
extracted wires. Each pass plans in a child session at SS (``eco_trim_plan.tcl``,
``5_eco5_planN.txt``) from the last routed database and its SPEF, with a window of
262 to 335 ps at SS (73 ps, inside the 80 ps limit). One register's late and early
arrival already lie 42 to 50 ps apart at SS (median 46 ps over the 133 single-register
leaves of r13's fourth round), so the arrivals themselves must stay within about 30 ps
of each other. Each step sizes up by one size the driver of every leaf group whose latest register arrives after the late edge (the
leaf's buffer or gate, or the trunk buffer above a gate whose clock pin sees more than
60 ps of slew), takes out a balance buffer whose group stays inside the window without
it, sizes up the driver of any register clock pin over 74 ps at SS, and gives the
driver of every group whose earliest register arrives before the early edge the next
slower threshold voltage (SLVT, then LVT, then RVT). The three flavours of a cell share
one layout but for the implant, so such a swap moves no pin: the cell stays where it is
and its nets keep their wires, and every sized cell keeps its nets' extracted wires, so
the plan is timed on the routed parasitics. A trunk size that brings a leaf below it
before the early edge, and an early leaf's swap that takes its group past the late
edge, are taken back. The round applies the plan, repairs hold with a 6 ps margin,
legalizes the cells whose layout changed, reroutes only the nets whose pins moved, and
extracts; it repeats while the plan is not empty or setup, hold or the clock slew aim
is missed, at most three times. A routed ECO pass needs about 35 GB at 8 threads, so
it must not share the machine with a sign-off run.

The sixth round (``flow/eco_slew.tcl``, ``5_eco6.odb``) mends pins near the 320 ps
slew limit (the library's, which sign-off applies) by their drivers' threshold voltage
alone. The fourth round's clones joined the enable and test-enable nets of the gates
that they were split from, and in r14 two such nets came out over the limit at SS (14
pins, up to 340.1 ps), which none of the clock rounds checks. The round extracts its
input in a child session, lowers the limit by a 10 ps margin for its own session, and
swaps the driver of each pin over that to SLVT, a net at a time; a swap that takes the
worst hold at SS or FF below zero or below where it stood is taken back. It reports the
pins left within the margin, those over the limit itself, and setup and hold at SS and
FF. A swap keeps the layout and the wires, so the round needs no route (about 5 min in
r14). A pin that a swap cannot mend is left to sign-off. The margin came after the
first form of the round, which mended only pins over the limit: its release run passed
with one pin 0.05 ps under it. The final stage takes this round's database (``FINAL_FROM=5_eco6``, the
default).

``make final FINAL_FROM=5_route`` takes the routed database past the ECO, for a first
look at a route.

Final
-----

All rows are filled, decaps first, to keep the wells and rails unbroken. The stage
writes the final database and DEF, a netlist without the physical-only cells and a
SPEF extracted with the kit's rules, which serves both corners. The GDS is then merged
by KLayout from the DEF and the kit's cell GDS. The fakeram macros have no layout in
the kit. They stay empty cells, and sign-off treats them as black boxes.

Hand-off views
==============

``make views`` writes the views that chip integration takes into
``build/raycaster/views/``, from the final stage's database, SPEF, DEF and GDS. With
``VIEWS_FROM=DIR`` they are built from those four files in another folder, and no stage
of the flow runs, for example ``make views VIEWS_FROM=/path/to/run BUILD_DIR=/tmp/out``.
``make signoff`` builds them as well.

=====================  ====================================  ============================
View                   File in ``views/``                    Script
=====================  ====================================  ============================
Layout                 ``raycaster.gds``                     copy of ``6_final.gds``
Abstract               ``raycaster.lef``                     ``views_lef.tcl``
Timing models          ``raycaster_ss.lib``,                 ``views_liberty.tcl``
                       ``raycaster_ff.lib``
Netlists               ``raycaster.v``,                      ``views_netlist.tcl``
                       ``raycaster_physical.v``
Parasitics             ``raycaster.spef``                    copy of ``6_final.spef``
Constraints            ``raycaster_MODE_CORNER.sdc``, for    ``views_sdc_block.tcl``,
                       ``func`` and ``shift`` at ``ss`` and  ``views_sdc.tcl``
                       ``ff``
=====================  ====================================  ============================

The kit has one set of extraction rules, so the one SPEF serves both corners.
``raycaster_physical.v`` keeps the tap, fill and decap cells and the supply
connections, and ``raycaster.v`` is the netlist without them, as the final stage writes
it.

Abstract
--------

``write_abstract_lef`` gives the outline, every signal pin with its shape and layer
(M4 on the west and east edges, M5 on the north and south edges) and the ``VDD`` and
``VSS`` pins on the M9 straps. For obstructions it offers two forms. With
``-bloat_occupied_layers`` every layer in use is covered over the whole outline, M8, M9
and the threshold implant layers included, which would keep the top's power mesh off
the block. Without it every drawn shape is written (5.4 MB). The abstract takes the
pins and the M1 to M7 cover from the first form and the M8 and M9 mesh shapes from the
second, and leaves the implant layers out. It still lacks the following:

* no pin on M8, since the mesh meets the top on M9 only
* the signal pins lie inside the M4 and M5 cover and are reached from the edge only
* no antenna figures, because the kit's technology LEF has no antenna rules

Constraints
-----------

``views_sdc_block.tcl`` reads the block's constraints as sign-off does, one session for
each mode and corner with the SPEF read first, and writes them out with ``write_sdc``.
The port budgets come out as delays from one register near the mean clock arrival
(``-reference_pin``). ``views_sdc.tcl`` takes the driving cell off the clock ports and
replaces each reference with that register's clock arrival at the corner, measured
without the driver: the budget plus the early (``-min``) or late (``-max``) arrival for
an input, the budget less it for an output. That is how OpenSTA reads a reference pin,
so the hand-off file times the flat block as the reference form does. Because the
arrival differs between corners, there is one file for each mode and corner. Every
exception and case analysis gets its reason as a comment, and a constraint without a
written reason stops the script. The files source nothing, and the script stops if one
still names a reference pin, ``at_mean_arrival`` or a file of the sign-off
installation.

Timing models
-------------

``write_timing_model`` runs in one session for each corner, on the flat block with the
SPEF and the functional hand-off constraints of that corner, and the script stops if
the session holds more than that corner's libraries. A session that loads several
corners would give the fast model the slow delays. The tool counts a port's driving
cell into every arc from that port, and the top then drives the model's pin again. The
hand-off constraints already have no driver on the clock ports, and the model is
written with the ``set_driving_cell`` lines of the data ports left out as well. The
flat block's port slacks, with and without the derates, come from a session of their
own (``views_flat_ports.tcl``) under the whole hand-off file, because timing taken
after ``write_timing_model`` in the same session differed from the netlist's by up to
13.5 ps at the outputs. The tool also leaves the derates out of every arc, so the top must add its own margin for
them. The script then adds a header that marks the models as estimates wherever an
SRAM is on the path (the macros have a typical view only) and turns ``VDD`` and
``VSS`` into ``pg_pin`` groups. The models carry the insertion delay of both clocks,
setup and hold at every timed input, setup alone at the reset pins and a
clock-to-output delay at every timed output. The unread inputs and constant outputs
that the sign-off configuration allows, and ``scan_en`` and ``scan_mode``, which the
functional mode holds, have no arc.

Note that the models are optimistic against the derated flat block by about 5% of the
clock insertion delay and of the path inside, which is the derate they lack. Each
output has one delay table, from its longest path, so an output's hold check at the
top sees the long path. The reset pins' bound ignores clock latency in the block,
which the model cannot express.

Read-back
---------

Each view is read once in the tool that uses it, and each script stops ``make views``
on a failure. The reports are in ``views/check/``.

=============================  ==================================================
Script                         Reads and compares
=============================  ==================================================
``views_lef_check.tcl``        the abstract in OpenROAD: outline, one pin for
                               every port with its direction and edge, ``VDD``
                               and ``VSS`` on M9, the M1 to M7 cover, the mesh
                               shapes on M8 and M9
``views_model_check.tcl``      each model with the abstract in OpenROAD, around
                               a wrapper with the block's ports, under the
                               functional constraints without the derates: arcs
                               of every port, and the worst setup and hold slack
                               of every port against the flat block's, timed
                               without the derates and, for the margin they
                               take, with them. The shift constraints are read
                               too, to show that they name only ports
``views_netlist_check.tcl``    ``raycaster.v`` with the SPEF at SS and FF, and
                               ``raycaster_physical.v`` at SS: instance counts,
                               and port slacks equal to the final database's
``views_gds.py``               the GDS in KLayout: one top cell, its placed cells
                               against the DEF's components, the extent against
                               the die, no empty cell but the SRAMs
=============================  ==================================================

Rebuilds
========

Each stage depends on a stamp file that holds a hash of its inputs' contents and of
its settings. The stamp is rewritten only when that hash changes. A stage therefore
reruns when the content of an input changes, not its date. A fresh checkout rebuilds
nothing whose inputs are unchanged. For example, a changed comment in
``flow/clock_tree.tcl`` reruns the clock tree and then every later stage whose input
database has changed, while a ``1_synth.v`` that comes out identical stops the rebuild
at synthesis.

The settings in the stamps are ``CORE_WIDTH`` for the floorplan, so ``make place
CORE_WIDTH=220`` reruns from the floorplan on, and ``ROUTE_THREADS`` and
``ROUTE_END_ITERATION`` for the detailed route, and ``ROUTE_THREADS`` for each ECO
round. Nothing else from the environment is hashed. After a change of ``FLOW_HOME`` or of the kit,
run ``make clean`` first.

A stage that fails keeps its log and reports, but ``make`` deletes its database
(``.DELETE_ON_ERROR``), and the next ``make`` runs the stage again. To look at such a
database, rerun the stage's OpenROAD command by hand.

Threads
=======

``NUM_THREADS`` (8 unless set) goes to each OpenROAD stage, and ``ROUTE_THREADS``
(``NUM_THREADS`` unless set) to the detailed route and the ECO rounds, which need the
most time and about 33 to 37.5 GB at 8 threads. ``ROUTE_THREADS`` defaults to
``NUM_THREADS``, so a ``make`` of a later target in a build that was routed at 8
threads must pass ``ROUTE_THREADS=8`` even when it sets ``NUM_THREADS`` lower, or the
route reruns. Placement and routing results can change with the thread count. A
run is therefore repeated at the count it was made with, and each run record names it.
A changed ``NUM_THREADS`` does not rerun placement by itself, so a run at another count
starts from ``make clean``; a changed ``ROUTE_THREADS`` reruns the detailed route and the
ECO rounds. CI
runs with 8 threads. ``ROUTE_END_ITERATION`` is the last router iteration to run,
counted from 0, which gives a first database with violations left in it (0 stops after
the first iteration). The own checks that run OpenROAD or Verilator use 4 threads whatever
``NUM_THREADS`` is.

Sign-off
========

``make signoff`` builds the GDS, then starts the whole
``signoff run signoff/raycaster.toml`` into ``build/signoff/raycaster/`` in the
background, with its output in ``build/raycaster/checks/signoff_run.log``, and beside
it runs the project's own checks one after another, each leaving its report in
``build/raycaster/checks/``, and then ``make views``. The sign-off run reads only the
final stage's files, which neither the checks nor the views write, so running them side
by side changes no figure; it shortens the end of the target from the sum of the three
to about the longest. Its output is printed when it ends. Each check runs even when
another one fails, and the target fails if any of them failed, listing them. Note that ``signoff`` exits 0 with ``SIGNOFF OPEN``, when all that
failed is on the pending list, and ``make signoff`` passes then. The block is signed
off only with ``SIGNOFF PASS`` and all own checks passing.

Sign-off reads ``1_synth.v``, ``6_final.odb`` and ``6_final.gds`` and writes its own
final netlist and parasitics. The flow's ``6_final.v`` and ``6_final.spef`` serve the
own checks.

Own checks
==========

Each check fails when it cannot run, for example on a missing tool, file or report
section, an unparsed line, a crash or a time-out.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 20 22

   * - Check
     - Target and script
     - Measures
     - Limit
     - Also fails on
   * - Floorplan and scan
     - ``check-floorplan``, ``check-floorplan-final``, ``flow/check_floorplan.tcl``
     - Core aspect, starting utilization on ``2_scan.odb``, macro places, grids and
       halos, taps, pin edges and layers, routing layers, plain flops, chains
     - Aspect 1.5, start 54% within 0.5 points, no cell or row in a 2 um halo, every
       row point within 25 um of a tap, nothing above M7 but power, 17 chains
     - A plain flop outside the reset synchronizers, a broken or mixed-clock chain, a
       synchronizer first stage not followed by its second or ending a chain
   * - Scan shift
     - ``check-scan-shift``, ``check/scan_shift.py``
     - Each chain of ``6_final.v`` against ``3_stitch.chains``, then a pattern shifted
       through all 17 chains (Icarus, 10 ns period)
     - Each scan output bit as expected from the chain's length and parity
     - Any link, clock or inversion count that differs from the chain file
   * - Reset simulation
     - ``check-reset-xprop``, ``check/reset_xprop.py``
     - Control outputs of ``6_final.v`` after a four-state reset with idle inputs
       (Icarus, every flop and SRAM word unknown at the start)
     - ``ray_ready``, ``hit_valid``, ``axi_arvalid``, ``axi_rready``,
       ``ahb_hreadyout`` and ``ahb_hresp`` known from 16 fabric cycles after the
       release until 100 core cycles later
     - A missing value of any output at either sample time
   * - Clock tree
     - ``check-clock-tree``, ``check/clock_tree.py``
     - Arrival at each clock sink in ``func`` mode with ``6_final.spef``, at the slow,
       fast and typical corners
     - Insertion 350 ps and skew 80 ps on ``clk_core`` at every corner
     - A clock net without parasitics, a sink without an arrival, a clock load that is
       neither sink, buffer nor gate
   * - Targets
     - ``check-targets``, ``check/targets.tcl``
     - SLVT share, gated flops, slice sites, starting utilization, outline
     - SLVT 25% of cells, 90% of flops gated, slice registers within 2 um of their
       sites, start 54% within 0.5 points, aspect 1.5
     - A flop not reached from a clock port
   * - Idle power
     - ``check-idle-power``, ``check/idle_power.sh``
     - Standard-cell power of the busy and idle windows of the gate-level
       ``workload`` run, at the typical and slow corners
     - Idle 15% of busy at the typical corner
     - Under 95% of pins annotated in a window, a bench run that does not pass

Skew and insertion are judged over the flop and SRAM clock pins, with the clock gates
reported beside them, as the Raycaster specification, section Clocking and clock
gating, defines. ``clk_fabric`` is reported for information. The targets check counts
standard cells without taps, fill and decap, and a flop counts as gated when at least
one clock gate stands between its clock pin and the port. The idle power check builds
the gate-level model with Verilator, records each window in its own run and computes
power with OpenSTA on the final database and SPEF.

The floorplan check also runs earlier on partial databases. On a database whose cells
are not yet on rows it leaves the halo test open, and before the stitch it leaves the
chains open, saying so in its output.

DRC windows
-----------

Sign-off's DRC does not check the whole die. It splits the die into windows of about
10 um (23 columns by 21 rows of 9.633 by 9.926 um, 483 windows) and runs the deck on
97 of them, drawn again with each ``--seed`` and weighted towards windows with more
signal wire. ``check/drc_windows.py`` counts which windows a set of draws has checked.
It is run by hand on the draws' output folders, each given with a label (its seed):

.. code-block:: sh

    python3 check/drc_windows.py default=DIR0 1=DIR1 2=DIR2 --wires --json union.json

Each draw leaves one ``drc/windowK.gds`` for every window it took. The file holds every
shape that touches the window grown by 0.6 um, whole, so long wires and cells stick out
of it. The script places a file from its vias (V1 to V9), because these belong to no
cell: each via must touch the grown window, and exactly one square of the grid may
satisfy that. Taking the square that holds most of the file's vias instead misplaces
windows that lie mostly over an SRAM macro, since the dense edge of the neighbouring
square inside the margin can hold more vias. The script prints the new squares of each
draw, the union and the squares never drawn with their boxes, and with ``--wires`` the
routed signal wire of each from the draw's ``final.def``. It fails on a missing
``report.json``, ``final.def``, window file or marker database, on a window that fits
no single square, on a draw whose drc status is not pass, and on a count of windows
that differs from the note in ``report.json`` or repeats a square. Once a draw has been
counted its window files can be deleted: ``--earlier union.json`` then takes the draw
from that JSON, as long as its ``report.json`` is unchanged.

Run time
========

Stage times at 8 threads from each stage's ``NAME.time`` in run r16, one
``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` from a clean checkout of 7dbc800 on a
machine of 15 cores and 48 GiB, against the build of r14 on the earlier machine of the
same size, which ran the flow about half as fast (stages through the detailed route
from r12, the ECO rounds from r12 to r14):

========================  ==========  ==========  ======================================
Stages                    r16         r12 to r14  Note
========================  ==========  ==========  ======================================
``1_synth`` to            636 s       1,135 s     global placement 537 s (r12: 954 s)
``3_stitch``
``3_placed``, ``4_cts``,  1,339 s     2,561 s     the tree and its repair 871 s in r16
``5_grt``
``5_route``               1,825 s     3,918 s     peak 34.0 GB
``5_eco`` to ``5_eco3``   4,640 s     12,111 s    four routed passes
``5_eco4``                1,396 s     about 1 h   one routed pass
``5_eco5``                3,096 s     6,765 s     two routed passes, peak 37.1 GB
``5_eco6``                119 s       304 s       no route
``6_final``, GDS          about 3     about 6     131 s (r14: 354 s) and the GDS merge
                          min         min
Sign-off run, own         about 36    about 2.3   r16: the sign-off run (about 18 min)
checks, views             min         h           beside the own checks (18 min), then
                                                  the views (18 min); r14: the three one
                                                  after another
Whole ``make signoff``    15,581 s    --          4 h 20 min; r14 was built by staged
                                                  commands
========================  ==========  ==========  ======================================

The seven routed ECO passes take about 2 h 50 min of the run. Six of them reroute 6 to
161 nets (the fourth round's pass 1,126), yet each takes 20 to 30 minutes here, because
the detailed router goes over the whole die at least once whatever it has to route.
Folding the rounds into one or two routed passes (clock sizing and trimming, slew and
setup repair, then hold, from the route's own extraction) would save about an hour, but
it changes the database and needs a run of its own; it has not been done. On the
earlier, slower machine the whole run would take about 8 to 9 hours, more than a working
session.

The flow repeats at a fixed thread count: r15 (to the third ECO round) and r16 (to the
end), each from an empty build folder, gave r12's to r14's figures at every stage, and runs of
``.ci/run`` on fresh clones of commits 432b19e and 80ff163 wrote ``1_synth.v`` through
``3_stitch.odb`` byte for byte equal to the build's of that time.

Continuous integration
======================

``make ci`` runs three parts:

* the reference model's self-check (``model/check_model.py``) and
  ``signoff run --only lock,design,bench,coverage,mutants``
* the flow from synthesis through the scan stitch, with the global placement checks
  above, and the floorplan check on ``3_stitch.odb``
* sign-off's early checks (``signoff run --early``) on ``3_stitch.odb``, which judge the
  constraints and the taps in every mode and corner with ideal clocks

The function checks need nothing from the flow, so ``.ci/run`` calls ``make -j3 ci``
and they run beside it, with 8 threads for the flow and 4 cores for sign-off's
simulations (``CI_JOBS``). The floorplan check and the early checks then run side by
side on the stitched database. Sign-off's reports go to ``build/ci/function`` and
``build/ci/early``. The clock tree, routing and the checks of the final layout are left
to ``make signoff``.

CI starts from an empty ``build`` folder, so it always runs the flow from synthesis,
and global placement takes most of its time.
