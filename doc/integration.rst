=============================
Raycaster integration notes
=============================

.. include:: integration_figures.rst
   :end-before: .. end substitutions

The raycaster is one flat ASAP7 hard macro, ``raycaster``, with two asynchronous
clocks. The die is |die|, and the core (|core|) sits |core_inset| inside it on every
side. The ray producer is its neighbour to the west, the vertex-map writer to the east,
and the NoC port lies across the cluster to the north. The AHB-Lite fabric comes in on
the lower west edge, and the clock, reset and test pins on the south edge. The ports
and registers themselves are given in the Raycaster interface document.

Every figure in these notes comes from one run, |figures_run|. The tables and the
figures in the text are generated from that run's build folder and sign-off output
folder by ``make integration-figures``, which also times the final database with
OpenSTA where a figure needs it. On this run the sign-off command and the project's own
checks give:

.. include:: integration_figures.rst
   :start-after: .. begin checks
   :end-before: .. end checks

Pins
====

Every signal pin is a 0.2 um deep, 0.024 um wide rectangle on the die edge, centred on
a routing track of its layer. The west and east pins are on M4 and the north and south
pins on M5. Positions are pin centres in um along the edge, from the die's south-west
corner, as placed in the run's final DEF. The supply pins are given in section Power.

.. include:: integration_figures.rst
   :start-after: .. begin pins
   :end-before: .. end pins

Within each group the pins run from the low end of the span in the order of the
patterns in ``flow/pins.tcl``, each pattern's ports in dictionary order. For example
``ray_valid`` and ``ray_ready`` are the two lowest ray pins and ``ray_data[171]`` the
highest. The core clock enters below the spine between the two bank columns, and the
clock tree climbs the spine from there. ``flow/pins.tcl`` places the pins by interface
and fails if a group does not fit its span.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh over the whole
core. No SoC wiring over the block was planned or checked.

Clocks
======

================  =========  =====================================================
Clock             Frequency  Serves
================  =========  =====================================================
``clk_core``      1.0 GHz    Ray and hit streams, AXI4, the march loop, fills, hit
                             unit, command control
``clk_fabric``    500 MHz    AHB-Lite and the software registers
================  =========  =====================================================

The two clocks are asynchronous, so the SoC may take them from any sources. Each clock
may run at any frequency up to its rated one, and no ratio between them is required.
In scan shift mode both run at 100 MHz. The setup uncertainty is 30 ps on ``clk_core``
and 60 ps on ``clk_fabric``, and the hold uncertainty is 8 ps on both.

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's registers, so the
SoC must deliver ``clk_core`` to the block's pin earlier than to the neighbours'
registers by that mean arrival. The mean arrival is sign-off's figure, the mean over
the flop clock pins of each clock (|core_flops| on ``clk_core``, |fabric_flops| on
``clk_fabric``) with sign-off's own extraction. The earliest and latest arrivals over
the flop and SRAM clock pins, the skew and the root gate's early arrival come from the
project's clock tree check on the same database with the flow's SPEF. Every arrival
counts from the clock pin.

.. include:: integration_figures.rst
   :start-after: .. begin clock_core
   :end-before: .. end clock_core

The specification limits the insertion delay to 350 ps and the skew to 80 ps at every
corner, and the clock tree check judges both. The SoC tree should be balanced against
the block's Liberty model from this hand-off. Note that the mean arrival moves by
|core_mean_swing| between SS and FF, so the SoC tree must be balanced at each corner,
not with one fixed delay.

.. include:: integration_figures.rst
   :start-after: .. begin clock_fabric
   :end-before: .. end clock_fabric

The fabric clock has no insertion or skew limit of its own, and the check reports it
for information.

Root gate
---------

From its pin, ``clk_core`` runs up the spine through a port line of repeaters, the
first beside the pin. The line ends at the root clock gate ``u_root_gate``, behind the
``clock_gate`` wrapper, which is placed beside the trunk's top buffer and drives only
that buffer. Below it a trunk of buffer levels feeds the gate clones, copies of the
second-level gates that each drive at most 32 registers, and the stand-in buffers of
the SRAM clock pins. Places are cell origins in um.

.. include:: integration_figures.rst
   :start-after: .. begin clock_tree
   :end-before: .. end clock_tree

Every core register is behind the root gate except the flops of the early branch
(``clock_running``, the command and snapshot request synchronizers and the core reset
synchronizer). These take ``clk_core`` through an early branch of their own from the
end of the port line, a buffer beside the root gate followed by delay and cluster
buffers that bring them to the tree's 95th percentile at SS. The gate's enable is a plain OR of flop outputs and the ``ray_valid``
port:

* the core reset, the synchronized command and snapshot requests
* the busy flags of the command control and the hit unit
* rays in flight, the march loop not idle and the fill unit not idle
* ``ray_valid``

Because the gate's clock pin sees each edge |root_gate_lead| (at SS) before the mean
register arrival, the ``ray_valid`` path into the gate's enable has less of the cycle
than the other ray inputs. Its setup slack against the 400 ps budget is:

.. include:: integration_figures.rst
   :start-after: .. begin root_gate_enable
   :end-before: .. end root_gate_enable

The Raycaster specification, section Clocking and clock gating, gives the reasons for
the enable's form.

Crossings
=========

Every crossing between the clocks is a ``sync_bit`` two-flop synchronizer, or data held
still under a synchronized handshake. Eight synchronizers and the two reset
synchronizers make 24 flops. The constraints bound each crossing path, and each reset
pin to its synchronizer, to one core period (1000 ps, clock latency ignored) and take
no hold check across the clocks. Sign-off's crossing check |crossings_check|.

=====================================================  ==============  ======================================
Signal                                                 Direction       Scheme
=====================================================  ==============  ======================================
Command request                                        fabric to core  ``sync_bit``
Shadow copy of the configuration and command code      fabric to core  Held while the request is high
Command acknowledge                                    core to fabric  ``sync_bit``
Status bits (frame valid, rays in flight, fill error)  core to fabric  ``sync_bit`` each
Snapshot request and acknowledge                       both ways       ``sync_bit`` each
Counter snapshot                                       core to fabric  Held while the acknowledge is high
Core in reset (``STATUS`` bit 4)                       core to fabric  ``sync_bit``
=====================================================  ==============  ======================================

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at any time,
asynchronously to their clocks. Each is released inside the block through its own
``reset_sync``. The logic enters reset on the second clock edge after the pin falls and
leaves it on the fourth edge after the pin rises, one edge later when the rise lands
near an edge. A pulse must last at least 8 cycles of its own clock (8 ns for the core,
16 ns for the fabric), and the clock must run during it. ``ray_ready`` is low from the
second edge after ``rst_core_n`` falls, and ``hit_valid``, ``axi_arvalid`` and
``axi_rready`` from the third, so a record, an address or a beat can still complete
at the third edge.

The two resets are independent and may be released in either order. At power-up we
assert both, release both, and then let software program the registers and start a
frame. The NoC port must be reset together with the core, or hold ``axi_arready`` low
with no read outstanding from before ``rst_core_n`` falls until it rises, because the
core reset makes the block forget its outstanding reads and the address it presents,
and a beat that arrived afterwards would be taken as part of a later burst.

=======================  ==========================================================
Reset alone              What the other side sees
=======================  ==========================================================
Core reset               ``ray_ready``, ``hit_valid``, ``axi_arvalid`` and
                         ``axi_rready`` low, from the edges given above. Rays in
                         flight are dropped without a record. The fabric side
                         keeps running, ``STATUS`` shows
                         core in reset while it lasts and frame valid clear
                         afterwards, and ``ray_ready`` stays low until software
                         completes a new frame start
Fabric reset             The registers return to their reset values. A response
                         to a transfer taken before the reset completes, and
                         ``ahb_hreadyout`` then stays high. Transfers during the
                         reset have no effect and read 0. The core and its streams
                         keep running, and a running frame finishes with its
                         captured configuration. Software must program the
                         registers again before the next command
=======================  ==========================================================

``scan_mode`` = 1 holds both resets inactive, so the SoC must tie it to 0 outside test.

Port timing
===========

Each budget is the delay allowed outside the block, counted from the mean clock
arrival at the block's registers. The block takes the rest of the period less the
setup uncertainty. The minimum delay outside is 0 in both directions, so an input must
hold until the mean arrival and an output changes no earlier than it. The block is
timed with a ``BUFx4_ASAP7_75t_L`` driving every input and 4 fF on every output, so the
SoC must drive each input at least as strongly and load each output no more.

===============  ==========  =======  ==========  ====================================
Interface        Clock       Outside  Inside      Neighbour
===============  ==========  =======  ==========  ====================================
``ray_*``        clk_core    400 ps   570 ps      Ray producer, adjacent, west
``hit_*``        clk_core    400 ps   570 ps      Vertex-map writer, adjacent, east
``axi_*``        clk_core    550 ps   420 ps      NoC port, across the cluster, north
``ahb_*``        clk_fabric  1.0 ns   940 ps      Fabric, west
``scan_*``       both        2 ns     about 8 ns  Tester, south (shift mode)
===============  ==========  =======  ==========  ====================================

The inside figure is the period less the outside budget and the setup uncertainty, for
example 1000 - 550 - 30 = 420 ps for AXI4. The scan ports get a fifth of the 10 ns
shift period outside the block. The reset pins carry only the 1000 ps bound to their
synchronizers, and ``scan_mode`` is static.

The ports' worst slacks against these budgets in the functional mode, timed by OpenSTA
on the final database with sign-off's SPEF of each corner, one corner per session, are:

.. include:: integration_figures.rst
   :start-after: .. begin port_slack
   :end-before: .. end port_slack

The tightest input paths of the run are:

.. include:: integration_figures.rst
   :start-after: .. begin port_tightest
   :end-before: .. end port_tightest

Because the budgets count from the mean arrival, sign-off also holds the clock arrival
at every port register close to that mean. The largest differences from the mean are:

.. include:: integration_figures.rst
   :start-after: .. begin port_registers
   :end-before: .. end port_registers

Power
=====

The supply pins are ``VDD`` and ``VSS`` stripes on M9 that run the core's height, as
placed in the run's final DEF:

.. include:: integration_figures.rst
   :start-after: .. begin supply_pins
   :end-before: .. end supply_pins

Below them the mesh runs on M8 at the same width and pitch, straps on M5 to M7 and
follow-pin rails on M1 and M2. Every SRAM macro is fed through the M5 straps that land
on its M4 supply rails.

Sign-off's IR analysis held each M9 stripe at the ideal supply over its whole length,
|supply| on ``VDD`` and 0 V on ``VSS``, with |ir_power| drawn at the ``workload``
bench run's activity at TT (|macro_power| of it the SRAMs' estimate). The worst static
drop, taken from the analysis's node voltages, is:

.. include:: integration_figures.rst
   :start-after: .. begin ir_drop
   :end-before: .. end ir_drop

The specification limits the static drop to 3% per rail, and drops in a hierarchy add.
If the SoC budgets 3% for the whole path from its supply to the cells, |soc_drop| is
left for its grid down to the M9 stripes. Because the analysis fed each stripe along
its whole length, the SoC grid should strap every M9 stripe along its length. Feeding
them only at their ends would add a drop along the stripes that the figure above does
not contain.

The project's idle power check computes the standard cells' power in the busy and the
idle window of the gate-level ``workload`` run:

.. include:: integration_figures.rst
   :start-after: .. begin idle_power
   :end-before: .. end idle_power

The SRAM power is an estimate, because the macros are fakeram models with a typical
view only. The specification counts 2.5 mW for each ``fakeram_256x64`` and 6 mW for
each ``fakeram7_256x256`` (32 mW in all) for IR analysis, and the analysis above ran
with sign-off's larger figure of |macro_power| at the workload.

Keep-outs and halos
-------------------

Inside the block each of the ten macros has a 2 um halo with a hard placement blockage
(``flow/macros.tcl``), and the power grid's macro halo is 2 um as well
(``flow/pdn.tcl``). Between the die edge and the core is a ring of |core_inset|
without rows or cells, in which the pins sit. The block asks for no halo outside its die.

Idle behaviour and software
===========================

Space skipping ends most frames early, so the block idles for most of each frame time.
Software does nothing special to idle the block. Once the last record has left, no
fill, command or snapshot is pending and ``ray_valid`` is low, the root gate closes by
itself, and the core's gated logic stops. The clock tree up to the root gate, the
synchronizers and ``clock_running`` keep running, as does the fabric side on
``clk_fabric``. The block wakes by itself when ``ray_valid`` rises or software writes
``CTRL`` or ``SNAPSHOT``, and ``ray_ready`` follows a few cycles after ``ray_valid``.
Reads of ``STATUS`` and of the other registers do not wake the core.

The idle window of the idle power check (|idle_cycles| core cycles after a frame) draws
the share of the busy standard-cell power given in section Power, against the
specification's 15% at TT. ``PERF_BUSY`` counts the core cycles with the root gate
open, so software can read how long the block was awake in a frame.

A producer that holds ``ray_valid`` high while the block cannot take a ray (during a
frame start, for example) keeps the root gate open. Stopping ``clk_core`` or
``clk_fabric`` at the SoC was not part of any test.

A frame runs as follows.

1. Program ``VOLUME_BASE``, ``PYRAMID_BASE``, ``MIN_STEP``, ``STEP_SCALE`` and both
   skip tables. The base addresses must be 1 KiB aligned.
2. Write ``CTRL`` = 1 (frame start).
3. Wait until ``STATUS`` shows no command pending and frame valid. Rays offered before
   that are held at the port.
4. Send rays, with unit directions (+1.0 as 0x3FFF) and entry and exit distances
   clipped to the volume, in small screen tiles, because the 16 cached bricks serve
   only rays that are close together.
5. Collect one record for each ray, matched by pixel ID, since records leave in any
   order.
6. Check ``STATUS`` bit 3. A fill error gives records with status 2 for the affected
   rays, and the next frame start clears it.

The volume and the pyramid must stay unchanged in memory while a frame runs, and the
pyramid codes must be conservative as the Raycaster specification, section Pyramid and
skips, defines. A zero ``MIN_STEP`` is raised to 1/128 voxel, which is correct but
slow. After a core reset, which drops every ray in flight, software issues a new frame
start and sends the dropped rays again. To read the counters, software writes
``SNAPSHOT``, waits for ``STATUS`` bit 5 to clear and reads the ``PERF_*`` registers.

Test
====

Every flop except the four of each reset synchronizer is a scan flop, and the chains
are stitched in the layout after placement (``flow/scan_stitch.tcl``).

===============  =====  =============================================
Port             Width  Use
===============  =====  =============================================
``scan_in``      17     Chain inputs. Chains 0 to 15 shift on
                        ``clk_core``, chain 16 on ``clk_fabric``
``scan_out``     17     Chain outputs, in the same order
``scan_en``      1      1 to shift, 0 to capture and in functional use.
                        It also opens every clock gate
``scan_mode``    1      1 throughout test, which holds both reset pins
                        inactive. 0 in functional use
===============  =====  =============================================

The stitch of the run gave these chains, and no chain mixes clocks:

.. include:: integration_figures.rst
   :start-after: .. begin scan_chains
   :end-before: .. end scan_chains

Each flop inverts the data it passes on, so a chain delivers its data inverted when its
count of inversions is odd. The stitch writes each chain's flops in shift order, its
length and its inversion count to ``build/raycaster/3_stitch.chains``, and test
patterns must take each chain's parity from there. The scan shift check flushes all 17 chains of the final netlist.

Sign-off times two modes. In ``func`` the clocks run at speed with ``scan_en`` =
``scan_mode`` = 0, and in ``shift`` both clocks run at 100 MHz with ``scan_en`` =
``scan_mode`` = 1. No capture mode of its own is timed. In functional use the SoC ties
``scan_en`` and ``scan_mode`` to 0 and ``scan_in`` to any constant.

Hand-off views
==============

``make views`` builds the hand-off views from the final database into
``build/raycaster/views``:

* the LEF abstract
* a late and an early Liberty model at SS and at FF
* the netlist with and without the physical-only cells
* the SPEF
* the SDC of each mode (``func`` and ``shift``)
* the GDS

The SRAM macros have no layout in the kit and stay empty cells in the GDS.

Timing models
-------------

The Liberty models serve top-level setup and hold timing in the functional mode. Each
corner has a late and an early model, which a top reads together:

======  ========================  ========================================================
Corner  File                      Contents
======  ========================  ========================================================
SS      ``raycaster_ss_max.lib``  late, read with ``read_liberty -max``: each output's
                                  longest clock-to-output delay with the late derates
SS      ``raycaster_ss_min.lib``  early, read with ``read_liberty -min``: each output's
                                  shortest clock-to-output delay with the early derates
FF      ``raycaster_ff_max.lib``  late, as at SS
FF      ``raycaster_ff_min.lib``  early, as at SS
======  ========================  ========================================================

The output tables run over |liberty_loads|. The inputs' setup and
hold arcs are the same in both files, and they contain the derates already, late on the
data and early on the capture clock for setup and the other way round for hold. Every
arc counts from the block's clock pin and contains the block's own clock insertion
delay, so the top adds no latency for the block's tree. The clock tree paths on
``clk_core`` and ``clk_fabric`` give the insertion delay without the derates, and they
are there only for balancing the SoC tree.

In OpenSTA (OpenROAD) the pair of a corner is read with ``-max`` and ``-min``, and both
corners fit in one session, for example with the block as ``u_raycaster``::

   define_corners ss ff
   foreach corner {ss ff} {
     read_liberty -corner $corner -max raycaster_${corner}_max.lib
     read_liberty -corner $corner -min raycaster_${corner}_min.lib
   }
   # after linking
   set_timing_derate -cell_delay -early 1.0 [get_cells u_raycaster]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_raycaster]

The instance must be kept out of the top's own derates, because its arcs contain the
block's. OpenSTA then takes setup arcs and the longest output delays from the late
model, and hold arcs and the shortest output delays from the early one. The models
assume the port electricals of the hand-off SDC (a ``BUFx4_ASAP7_75t_L`` on each input,
4 fF on each output), and their input arcs do not follow the input slew. A top that
drives the inputs more strongly than a ``BUFx4_ASAP7_75t_L`` therefore sees the input
arcs differ from the flat block's, and ``make views`` does not measure by how much.

The reset pins carry a recovery arc that counts from the pin without the clock
insertion delay, because their 1000 ps bound in the hand-off SDC ignores clock latency,
as it does in the block. A top that times them as clocked paths instead sees them
pessimistic by the insertion delay.

``make views`` checks the models in a session like a top's: both models of the corner
around one instance, under the functional hand-off SDC of that corner. Every timed port
is compared at its rising and at its falling edge, input setup and hold, output setup
and hold and the reset bound, with the flat block timed with its netlist, the SPEF and
its own constraints with their derates. A model may be optimistic by at most 5 ps and
pessimistic by at most 20 ps, and a port outside these bounds fails the check unless it
is named as an exception with its reason. The reports are ``views/check/liberty_ss.rpt``
and ``liberty_ff.rpt``. In the run |liberty_exceptions| ports were named as exceptions,
and the largest differences at the outputs were:

.. include:: integration_figures.rst
   :start-after: .. begin liberty_outputs
   :end-before: .. end liberty_outputs

The output tables come from arrivals at the load points and are compared at the
hand-off's 4 fF. What remains lies between the hand-off SDC and the block's own
constraints, which drive the clock pins with a ``BUFx4_ASAP7_75t_L`` that the hand-off
leaves to the SoC. The inputs and the reset pins agree more closely, because their arc
values are set from the flat block's own slacks at those ports, so there the check
shows that the files read back as written:

.. include:: integration_figures.rst
   :start-after: .. begin liberty_inputs
   :end-before: .. end liberty_inputs

The |liberty_untimed| ports that are unread or constant in the functional mode have no
arc, and the reset pins have no hold check in either. The models cover the functional mode only.

Slice placement script
----------------------

``flow/slices.tcl`` is part of the hand-off. It places the registers of the march loop
that carry bank data as ordered bit slices beside the bank data pins, and fixes them
before global placement, so that the placer builds the rest of the logic around them.
The registers are placed as follows:

=================================  ===========================================
Register                           Site
=================================  ===========================================
Lane values (``lane_value``)       One column beside each bank on the spine
                                   side, each bit level with the middle of the
                                   four data pins that feed it
Level 1 (``level1_q``)             In the spine, 2 um west of its middle, one
                                   bit per row of sites upward from the
                                   ``rd_out[24]`` pin of the row's even bank
Level 2 (``level2_q``)             In the spine where the two bank rows of each
                                   half meet, centred on the gap between them
Level 3 (``level3_q``)             Centre channel, west of the spine's middle
Step (``step_q``)                  Centre channel, east of the spine's middle
Position (``position_q``)          Three columns west of the spine, one per
                                   axis, the bits kept by synthesis in order
=================================  ===========================================

In the run the script fixed these flops, as listed in ``3_slices.rpt``:

.. include:: integration_figures.rst
   :start-after: .. begin slices
   :end-before: .. end slices

The script finds everything by query. It takes the banks from the database by master
(``fakeram_256x64``), in bank order, reads each data pin's position from the macro's
pin, finds each register's flops by name in the database, and puts each flop on the
first free site at or east of its target in the row that contains the target, stepping
past tap cells. Each flop is placed FIRM in its row's orientation, and the sites go to
``3_slices.rpt``. The script stops with an error when a register has no flop, a row is
missing or no free site lies within 40 sites.

On a changed floorplan, ``make place`` reruns the script whenever ``2_scan.odb`` or the
script changes. The bank pins and the macro edges are read from the database, so the
spine's edges, the level-2 lines between the two banks of each stack, the centre channel
above the southern stack and the position columns 12 um west of the west bank column
all move with the banks in ``flow/macros.tcl``. The register names are those that
synthesis gives the flops, so a renamed register in the RTL stops the script.

After routing, ``make check-targets`` runs ``check/targets.tcl`` on the final database.
It reads ``3_slices.rpt`` and fails if any listed flop is missing, unplaced or more than
2 um from its scripted site. In the run the largest distance of a flop from its site was
|slice_distance|.

Estimates
=========

The SRAM macros have only a typical timing view. Sign-off times them at every corner
from that view with a 10% derate each way instead of the 5% on standard cells, so
every figure that involves an SRAM is an estimate:

* the setup and hold slack of paths into and out of the macros (table below)
* the macros' 50 ps hold time, which the hold buffers on the macro inputs cover because
  the tree clocks the SRAMs with no lead over the registers
* the SRAM power in the IR analysis and in the |ir_power| at the workload
  (|macro_power|)

The tightest macro paths of the run, timed with the port paths above, are:

.. include:: integration_figures.rst
   :start-after: .. begin macro_paths
   :end-before: .. end macro_paths

No port connects straight to a macro, so the port budgets do not rest on the SRAM
view. LVS treats the macros as black boxes, and DRC sees empty macro cells.

Open items
==========

* The clock gates' own clock pins (the root gate's and the clones'), which are nodes
  of the tree rather than leaves, see up to |gate_clock_slew| of slew at SS, on the net
  |gate_clock_net|. Sign-off's limit
  of 60 ps at TT covers register and macro clock pins only, where the run has
  |register_clock_slew| at most and |register_slew_over| pins over the limit.
* DRC runs on a draw of |drc_windows| windows, as sign-off samples a die of this size,
  so part of the die has not been checked. The kit has no antenna rules.
* The block's cell count, |synth_cells| after synthesis, is well over the
  specification's estimate of about 52,000. The Raycaster specification, section Sizes and margins,
  shows where the cells go.
