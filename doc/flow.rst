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
4_cts          ``cts``        ``clock_tree.tcl``,         ``4_cts_tree.odb``, ``4_cts.odb``,
                              ``clock_build.tcl``,        ``4_cts_clock.rpt``
                              ``check/clock_tree.py``
5_balance      ``route``      ``clock_balance.tcl``,      ``5_balance.odb``
                              ``clock_build.tcl``
5_grt          ``route``      ``global_route.tcl``        ``5_grt.odb``
5_route        ``route``      ``detail_route.tcl``        ``5_route.odb``
5_eco          ``eco``        ``eco.tcl``,                ``5_eco.odb``, ``5_eco.spef``,
                              ``eco_passes.tcl``,         ``5_eco_pass*.spef``
                              ``eco_extract.tcl``
5_trim         ``eco``        ``clock_trim.tcl``,         ``5_trim.odb``, ``5_trim.spef``
                              ``eco_passes.tcl``,
                              ``eco_extract.tcl``
6_final        ``final``      ``final.tcl``,              ``6_final.odb``, ``.def``, ``.v``,
                              ``routes_image.py``,        ``.spef``, ``.png``, ``_routes.png``,
                              ``overview_image.py``       ``_overview.png``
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
second-level gates are cloned into parts of even load (at most 32 registers within
28 um), a four-way trunk split at the
median drives the clones and the stand-in buffers of the ungated registers and SRAMs,
the root gate moves to the trunk's top, and one BUFx24 beside the pin drives the
120 to 135 um line to the root gate (a repeater would come every 160 um). The fabric
clock's tree comes from OpenROAD's tree builder on ``clk_fabric`` alone. The constraints are then read again with propagated clocks, because the port
budgets follow the mean register arrival, which exists only once the tree does. The
trunk is balanced by size, each buffer against its siblings by the arrival that 99% of
its registers reach, the leaves by their latest
register, and the gate clones and stand-ins toward one aim (the 90th percentile at SS)
by size and by lift buffers, up to three of them for a clone and two for a stand-in.
The size
table's slew comes from one register of a few clones, so every clone's own
registers are then measured, a clone whose clock pin slew at SS is over 72 ps is
stepped up a size, which becomes its floor, and the clones are balanced again. The
same steps follow the balance on the global route, where each register's slew carries
its difference between the global route's and the placement estimate. The limit comes
from run r19, where the routed and extracted slew at TT was at most 0.834 times the
global route's estimate at SS (0.834 x 72 = 60 ps, sign-off's limit at TT). The flops
ahead of the root gate hang on a buffer beside the root gate, at the end of the port
line, and get delay buffers up to the 95th percentile at SS, short of it by at most half
a buffer. The log gives the
insertion range and its percentiles at both corners after each step (``clock built``,
``clock balanced``, ``clock gates``, ``clock tree``) and the gate table that the clones'
sizes come from. The database is saved as ``4_cts_tree.odb`` before repair, for
studying the tree without the repair buffers. The constraints are read once more, now
with the parasitics in place, as sign-off reads them (see below). Slew and capacitance
are repaired, then setup with a 15 ps margin, then hold at the slow and fast corners
with a 10 ps margin, which may cost setup. Both margins allow for the step from
placement estimates to extracted wires. Hold repair covers the shift paths too,
because the flow's constraints leave ``scan_en`` free.

The port budgets count from the register whose clock arrival lies nearest the mean,
which the constraints pick when they are read. Sign-off reads them after the
parasitics, so every stage from the clock tree on reads them again once its
parasitics are in place (``read_constraints`` in ``flow/common.tcl``). Read before
them, the budgets count from another register: on the tree stage of run r24 a view
read before the parasitics gave 2.8 ps of hold at FF where a session set up as
sign-off's gave 4.8 ps, and 5.0 against 9.9 ps on a scan input.

The tree is then judged by the project's clock check with placement estimates at SS,
TT and FF (``4_cts_clock.rpt``), clock wires estimated on M6, where run r32's routed
tree came out 0.9 ps from the estimate on average and 19.7 ps below the flow's own M5
estimate, register clock pin slew at TT included, and the
first global route starts only once it passes. A failing report is left as
``4_cts_clock.rpt.new``. The gates' and buffers' own clock pins are reported there
too, for information only: behind leaves that the balance sized down for delay and
behind the early branch's delay chain they reach 92.4 ps at TT, 38 of them over 60 ps,
on run r34's tree stage.

Global route
------------

Every global route works with reductions of 60% on M2, 50% on M3, 30% on M4, 20% on
M5 and 15% on M6 and M7, which moves long wires up and leaves the lower tracks for pin
access.

A first route serves only the core clock's balance (stage 5_balance). On the first
routed tree (run r18) the registers below each leaf came out between 21 ps earlier and
3 ps later than the placement estimates had them, through the trunk's long wires, whose
layers the placement estimate cannot know, and the skew at SS rose from 77.9 to
92.9 ps. The global route's estimates know the layers and follow that drift in part.
So each register's difference between the two estimates is added to its
placement-estimated arrival and to its clock pin slew, and the leaves, gate clones, stand-ins and the early
branch's cluster buffers are balanced again as at the tree stage, with the same
procedures, sizes and lift buffers. The sizes are tried against placement estimates,
which a resize leaves valid, where the global route's would need a new route each
time. The log gives the insertion range at both corners from placement estimates, from
the first route and with the offsets. The resizes estimate single nets, after which
repair in the same session stops with EST-0104, so the stage ends there.

Stage 5_grt routes the balanced database again, gives the tree's insertion range from
that route (``clock global route``), and repairs the design against its wire
estimates (setup margin 5 ps, hold margin 10 ps, data pins held to 300 ps of slew),
with each change rerouted incrementally. With the libraries' 320 ps, run r22's routed
database came out with 43 data pins over the ECO's 310 ps, which alone cost the ECO a
routed pass. The hold margin stays at 10 ps, since a margin of 20 ps (run r28) found
14,496 endpoints under it and had added 4,145 buffers before that run was stopped. The overflow is read from the last ``Total`` line of the router's
congestion table, and a congestion report from the incremental route counts as
overflow too. Any overflow stops the stage, since the detailed router would not
converge.

Detailed route
--------------

The detailed router writes its violations to ``5_route_drc.rpt`` and the stage stops
if any net is left unrouted. It does not judge the violation count, which is left to
sign-off's DRC. The antenna report is for information only, because the kit's
technology LEF has no antenna rules.

ECO
---

The ECO stage (``flow/eco.tcl``, with the procedures in ``flow/eco_passes.tcl``) repairs
the routed database from extracted parasitics and routes only what the repair changed.
It times the slow, typical and fast corners, as sign-off does, and reads the
constraints again after each extraction, so that the port budgets count from the
register that sign-off's view picks.

Its first pass is the clock's. The routed tree drifts from the placement estimates by
leaf (on run r32, 8 to 35 ps earlier at SS), which the global route's offsets foresaw
only in part, so on the first extraction each register's difference between the
extracted and the placement-estimated arrival and slew at SS is kept as an offset, as
the balance stage does with the global route's. A gate clone whose registers stay over
66 ps of clock pin slew at SS at the largest gate is split in two across its registers'
box, the copy on the same clock, enable and test enable nets with lift buffers of its
own; the limit is below the tree stage's 72 ps because wire-dominated slew falls only
about 13% from SS to TT (79.9 to 69.7 ps on r32's worst register). Then every clone
more than 8 ps from the median arrival is sized or lifted toward it, as are the
stand-ins, and the early branch's cluster buffers toward the 95th percentile. Only
clones far from the median move, because the check judges the extremes: aimed at the
90th percentile within 2 ps on r32's routed tree, the pass placed 1,023 cells anew and
rerouted 1,894 nets. The trunk and leaf buffers keep their sizes and wires. The
changed cells are legalized and their nets rerouted as in the timing passes below, and
the database is extracted again (``5_eco_pass0``).

On the extraction after the clock pass, before any timing repair, every
flop whose paths in and out keep 60 ps of setup slack at every corner moves to RVT and
every SLVT logic cell with 250 ps to LVT. A swap keeps the cell's layout and wires. The
slacks are read once, so paths with several swaps lose more: on run r24's final
database these margins took setup at SS from +42.7 to +4.8 ps and left 59 data pins
over 310 ps, which the first pass's repair then mends.
Each pass starts from the extraction of the database before it, made in a child session
(``eco_extract.tcl``), because a detailed route that followed ``extract_parasitics`` in
the same session started from about 900,000 markers on M3. A pass repairs slew and
capacitance, with the data pins held 10 ps inside the SDC's 320 ps limit, then setup
with a 30 ps margin and hold with a 12 ps margin at every corner. Nets that the repair adds
or changes are timed from placement estimates until they are routed, and every other
net keeps its extracted wires. Estimates from the global router stopped a second pass
in run r18 (RSZ-0074), because the first pass's reroute had left some nets without a
tree in the router's data. New and resized cells are legalized with every other cell
locked. A cell swapped to another threshold voltage keeps its layout, so it stays in
place with its wires. Every net whose pins changed or moved loses its wires and is
routed again, as are the nets under the detailed router's violation markers in the first
pass. The database is then extracted again. Another pass runs while setup at any corner is
under 20 ps, hold under 8 ps or a data pin over the reduced slew limit, at most three
passes. The stage writes ``5_eco.odb`` and the last pass's SPEF as ``5_eco.spef``, and
its report ``5_eco.rpt`` comes from that SPEF with the SDC's own slew limit.

The margins allow for a rerun on another machine of the same kind. One such rerun of
release 1.2 routed a little differently from the detailed route on and ended 3 ps lower
in hold at FF (+2.4 against +5.4 ps) and 6 ps lower in setup at SS (+19.2 against
+25.0 ps), so the floors leave more than that above zero. The timing passes change
no clock cell. Register and macro clock pins over 74 ps of slew at SS are counted in
each pass's figures and left to sign-off. A
routed ECO pass needs up to about 40 GB at 8 threads (40.3 GB peak in run r34), so it must not share the machine with a
sign-off run.

Clock trim
----------

The project's clock check reads the latest late arrival against the earliest early
one, so a few registers at either end decide the skew, while the ECO's clock pass
judges each clone by its mean arrival. The stage ``5_trim`` (``flow/clock_trim.tcl``)
reads the ECO's database and last SPEF, takes the median register arrival at SS, and
moves toward it every gate clone and stand-in that has a register more than 10 ps
below or 15 ps above it, by size and lift buffers with the extraction's offsets as in
the ECO's clock pass; a stand-in more than half a lift past the median loses a lift
first. The window is about 25 ps wide, which the check reads as about 75 ps at SS with
the derates. On run r33 the ECO left 287.9 to 321.3 ps around a median of 303.6 ps,
83.0 ps of skew at SS and 80.5 ps at FF in the check. The changed cells are legalized,
their nets rerouted and the database extracted (``5_trim_pass0``), and the ECO's timing
passes follow while a figure is under its floor. The stage writes ``5_trim.odb`` and
``5_trim.spef``, which the final stage takes.

``make final FINAL_FROM=5_eco`` takes the ECO's database past the trim, and
``FINAL_FROM=5_route`` the routed database past the ECO, for a first look.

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
Timing models          ``raycaster_ss_max.lib``,             ``views_liberty.tcl``,
                       ``raycaster_ss_min.lib``,             ``views_flat_ports.tcl``,
                       ``raycaster_ff_max.lib``,             ``views_liberty_fit.tcl``
                       ``raycaster_ff_min.lib``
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

Each corner gets a late (max) and an early (min) model from three sessions that load
that corner alone, because a session with several corners would give the fast model
the slow delays.

1. ``views_liberty.tcl`` runs ``write_timing_model`` on the flat block with the SPEF and
   the functional hand-off constraints, less the ``set_driving_cell`` lines of the data
   ports, since the tool counts a port's driving cell into every arc from that port.
   Its output serves as a template only: the pins with their input capacitance, setup
   and hold arcs at every timed input, setup alone at the reset pins, a clock-to-output
   arc at every timed output and the insertion delay of both clocks. ``VDD`` and
   ``VSS`` become ``pg_pin`` groups.
2. ``views_flat_ports.tcl`` times the flat block under the whole hand-off file, in a
   session of its own, because timing taken after ``write_timing_model`` in the same
   session differed from the netlist's by up to 13.5 ps at the outputs. It writes the
   port slacks, and at each of the template's seven load points every output's longest
   and shortest arrival and slew with the derates. OpenSTA keeps each net's reduced
   parasitics with the load of the first timing update, so the SPEF is read again
   after each new load.
3. ``views_liberty_fit.tcl`` times the template around a wrapper under the hand-off
   constraints, as a top would, and moves each setup and hold value by that slack less
   the flat block's own slack for the port and edge (under the block's constraints, from
   ``views_sdc_block.tcl``). The output tables take the measured arrivals and slews,
   the longest in the late model and the shortest in the early one, and the output
   pins lose the capacitance that the template gives them, since the arrivals contain
   the block's own output wire. Each file gets a header that names it late or early and
   marks the arcs through an SRAM as estimates (the macros have a typical view only).

The template falls short in three ways, which the fit makes good. Its arcs carry none of
the derates, so on the release 1.2 database (run r16) the fit raised the setup values by
16 to 42 ps and the hold values by 8 to 24 ps at SS (8 to 28 and 5 to 16 ps at FF). Each
output has one table, from its longest path, so an output's hold check at the top saw
the long path. On the reset pins, whose bound ignores clock latency, it takes the
capture clock's insertion delay off the recovery arc all the same, and the fit raised
those arcs by 294 ps on ``rst_core_n`` and 113 ps on ``rst_fabric_n`` at SS. The unread
inputs and constant outputs that the sign-off configuration allows, and ``scan_en`` and
``scan_mode``, which the functional mode holds, have no arc.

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
``views_model_check.tcl``      the late and early models of a corner with the
                               abstract in OpenROAD (``read_liberty -max`` and
                               ``-min``), around a wrapper with the block's
                               ports, under the functional hand-off constraints
                               with the instance kept out of the derates: the
                               arcs of every port, and the setup and hold slack
                               of every port at each edge against the flat
                               block under its own derated constraints, within
                               5 ps optimistic and 20 ps pessimistic unless the
                               port is an exception with its reason. A port
                               that cannot be compared fails. The shift
                               constraints are read too, to show that they name
                               only ports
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
most time and about 34 to 40 GB at 8 threads. ``ROUTE_THREADS`` defaults to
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

The figures of the integration notes come from one run and are generated by ``make
integration-figures RUN=NAME`` (``doc/integration_figures.py``), which reads that run's
build folder and sign-off output folder and times the final database with sign-off's
SPEF in one OpenROAD session per corner (``doc/integration_figures.tcl``). It fails on
any missing file or figure, and it is not part of CI.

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
       fast and typical corners, and the slew at every clock pin of both trees
     - Insertion 350 ps and skew 80 ps on ``clk_core`` at every corner, 60 ps of slew
       at TT on every register and SRAM clock pin (the tree's own clock pins are
       reported)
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

Stage times at 8 threads from each stage's ``NAME.time`` in run r34, one ``make
signoff NUM_THREADS=8 ROUTE_THREADS=8`` from a clean checkout of 293b083 on a machine
of 15 cores and 48 GiB with no other run beside it:

========================  ==========  ==============================================
Stages                    r34         Note
========================  ==========  ==============================================
``1_synth`` to            902 s       global placement 625 s, synthesis 55 s
``3_placed``
``4_cts``                 1,283 s     the tree and its repair
``5_balance``, ``5_grt``  1,092 s     the balance on a first global route, then the
                                      global route with repair
``5_route``               2,516 s     peak about 34 GB
``5_eco``                 5,459 s     the clock pass and two timing passes, each
                                      with a detailed reroute (peak about 40 GB)
``5_trim``                1,534 s     one reroute
``6_final``, GDS          2 min       the final stage 128 s, then the GDS merge
Sign-off run, own         1,641 s     the sign-off run beside the own checks, then
checks, views                         the views
Whole ``make signoff``    14,664 s    4 h 4 min, exit status 0
========================  ==========  ==============================================

The ECO and the trim are more than half of the run, since each reroute goes over the
whole die at least once, however few nets it has to route. Machines of the same kind
differ in speed, and synthesis's wall time is the gauge: a clean run of release 1.3's
flow on a slower machine of the kind, where synthesis took 149 s, took 4 h 55 min.

The flow repeats at a fixed thread count on one machine. r34 built from an empty
folder what run r33 had built in one folder by several commands at earlier commits,
and came out the same: ``1_synth.v`` to ``3_placed.odb`` byte for byte, every stage
report (``NAME.rpt``, session times and paths aside) and the clock lines of the
balance, ECO and trim logs, and ``6_final.v`` and ``6_final.def`` byte for byte (run
record "r34: the mended RTL from a clean checkout"). A rerun on another machine can
differ from the detailed route on (section ECO).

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
