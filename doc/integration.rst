=============================
Raycaster integration notes
=============================

The raycaster is one flat ASAP7 hard macro, ``raycaster``, with two asynchronous
clocks. The die is 221.562 x 208.440 um and the core sits 2.16 um inside it on every
side. The ray producer is its neighbour to the west, the vertex-map writer to the east,
and the NoC port lies across the cluster to the north. The AHB-Lite fabric comes in on
the lower west edge, and the clock, reset and test pins on the south edge. The ports
and registers themselves are given in the Raycaster interface document.

On run r14's final database, the frozen RTL rebuilt from synthesis with the flow's own
clock tree, routed and taken through six ECO rounds, the release run of the sign-off
command gives SIGNOFF PASS and every one of the project's own checks passes, the core
clock's skew and insertion delay among them. The figures below come from r14 unless
they are named as from r12 or r13, whose placement and route r14 keeps. Run r16, one
``make signoff`` from a clean checkout of commit 7dbc800, built the same database again
from the committed files alone, with every figure of r14, and its release run gives
SIGNOFF PASS too; the hand-off views of release 1.2 are r16's, and every r14 figure
below is r16's as well.

Pins
====

Every signal pin is a 0.2 um deep, 0.024 um wide rectangle on the die edge, centred on
a routing track of its layer. The west and east pins are on M4 and the north and south
pins on M5. Positions are pin centres in um along the edge, from the die's south-west
corner, as placed in the final DEF of r12 after the first ECO round. They have not
moved since r10, and the ECO rounds leave them in place.

================================  =====  =====  =====  ================  ==========  ============================
Signals                           Edge   Layer  Pins   From, to (um)     Pitch (um)  Faces
================================  =====  =====  =====  ================  ==========  ============================
``clk_fabric``, ``rst_fabric_n``  west   M4     2      6.012, 7.068                  SoC clock and reset
``ahb_*``                         west   M4     86     8.124, 97.884     1.056       AHB-Lite fabric
``ray_*``                         west   M4     174    108.252, 199.596  0.528       Ray producer, adjacent
``hit_*``                         east   M4     98     72.252, 132.780   0.624       Vertex-map writer, adjacent
``axi_*``                         north  M5     183    6.012, 206.940    1.104       NoC port, across the cluster
``scan_*``                        south  M5     36     6.012, 44.652     1.104       Tester
``clk_core``, ``rst_core_n``      south  M5     2      84.540, 85.500                SoC clock tree and reset
``VDD``, ``VSS``                  top    M9     20                                   SoC power grid
================================  =====  =====  =====  ================  ==========  ============================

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

The two clocks are asynchronous, so the SoC may take them from any sources. In scan
shift mode both run at 100 MHz. The setup uncertainty is 30 ps on ``clk_core`` and
60 ps on ``clk_fabric``, and the hold uncertainty is 8 ps on both.

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's registers, so the
SoC must deliver ``clk_core`` to the block's pin earlier than to the neighbours'
registers by that mean arrival. The mean arrival is sign-off's figure from its whole
run on r14's final database, the mean over the flop clock pins of each clock (15,255
on ``clk_core``, 1,433 on ``clk_fabric``). The earliest and latest arrivals over the
flop and SRAM clock pins, the skew and the root gate's early arrival come from
``check/clock_tree.py`` on the same database and its SPEF. Every arrival counts from
the clock pin.

========================================  =========  =========  =========
``clk_core`` (r14, extracted)             SS         TT         FF
========================================  =========  =========  =========
Mean register arrival                     294.6 ps   234.3 ps   202.9 ps
Earliest arrival                          262.0 ps   205.0 ps   173.7 ps
Latest arrival (insertion delay)          336.8 ps   274.8 ps   244.3 ps
Skew                                      74.7 ps    69.8 ps    70.7 ps
Root gate clock pin (``u_root_gate``)     68.2 ps    56.1 ps    49.8 ps
========================================  =========  =========  =========

The insertion delay is within the specification's 350 ps and the skew within its
80 ps at every corner. r13's tree gave 98.3, 87.8 and 89.2 ps of skew; the fourth and
fifth ECO rounds split the latest gate clones, trimmed the leaves by size and moved
the earliest leaves from SLVT to LVT or RVT, which raised the earliest arrival by
about 12 ps at each corner and lowered the latest by 6 to 10 ps. The SoC tree should be
balanced against the block's Liberty model from this hand-off. Note that the mean
arrival moves by about 92 ps between SS and FF, so the SoC tree must be balanced at
each corner, not with one fixed delay.

=======================================  =========  =========  =========
``clk_fabric`` (r14, extracted)          SS         TT         FF
=======================================  =========  =========  =========
Mean register arrival                    132.3 ps   101.2 ps   85.0 ps
Earliest and latest arrival              110.5 ps,  85.0 ps,   71.6 ps,
                                         153.1 ps   118.0 ps   99.6 ps
Skew                                     42.7 ps    33.1 ps    28.0 ps
=======================================  =========  =========  =========

The fabric clock has no insertion or skew limit of its own, and the check reports it
for information.

Root gate
---------

From its pin, ``clk_core`` runs up the spine through a port line of two
``BUFx24_ASAP7_75t_SL`` repeaters, one beside the pin and one at 84.564, 66.420 um.
The line ends at the root clock gate ``u_root_gate``, an ``ICGx4_ASAP7_75t_SL`` behind
the ``clock_gate`` wrapper. It is placed at 88.344, 125.280 um beside the trunk's top
buffer, about 30 um north-west of the core's centre, and drives only that buffer. Below
it a trunk of four buffer levels feeds the gate clones, copies of the second-level gates
that each drive at most 32 registers, and the stand-in buffers of the ten SRAM clock
pins. The final database of r12 has 1,382 clock gates on ``clk_core``, the root gate
among them.

Every core register is behind the root gate except nine flops (``clock_running``, the
command and snapshot request synchronizers and the core reset synchronizer). These take
``clk_core`` through an early branch of their own, a ``BUFx24_ASAP7_75t_SL`` beside the
pin followed by 13 ``BUFx2_ASAP7_75t_SL`` delay buffers that bring them close to the
tree's median. The gate's enable is a plain OR of flop outputs and the ``ray_valid``
port:

* the core reset, the synchronized command and snapshot requests
* the busy flags of the command control and the hit unit
* rays in flight, the march loop not idle and the fill unit not idle
* ``ray_valid``

Because the gate's clock pin sees each edge about 225 ps (at SS) before the mean
register arrival, the ``ray_valid`` path into the gate's enable has less of the cycle
than the other ray inputs. It met the 400 ps budget in r12 with 58.6 ps of setup slack
at SS. The Raycaster specification, section Clocking and clock gating, gives the
reasons for the enable's form.

Crossings
=========

Every crossing between the clocks is a ``sync_bit`` two-flop synchronizer, or data held
still under a synchronized handshake. Eight synchronizers and the two reset
synchronizers make 24 flops. The constraints bound each crossing path, and each reset
pin to its synchronizer, to one core period (1000 ps, clock latency ignored) and take
no hold check across the clocks. Sign-off's crossing check passed on r12 after the
first ECO round.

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
16 ns for the fabric), and the clock must run during it. No port accepts a transfer
while the logic behind it is in reset.

The two resets are independent and may be released in either order. At power-up we
assert both, release both, and then let software program the registers and start a
frame. The NoC port must be reset together with the core, or have no read outstanding
when ``rst_core_n`` is asserted, because the core reset makes the block forget its
outstanding reads, and a beat that arrived afterwards would be taken as part of a later
burst.

=======================  ==========================================================
Reset alone              What the other side sees
=======================  ==========================================================
Core reset               ``ray_ready``, ``hit_valid``, ``axi_arvalid`` and
                         ``axi_rready`` low. Rays in flight are dropped without a
                         record. The fabric side keeps running, ``STATUS`` shows
                         core in reset while it lasts and frame valid clear
                         afterwards, and ``ray_ready`` stays low until software
                         completes a new frame start
Fabric reset             The registers return to their reset values,
                         ``ahb_hreadyout`` stays high, and transfers during the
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

In r12 after the first ECO round the ports met their setup and hold budgets at every
corner. The tightest input paths were ``ray_valid`` into a clock gate enable of the
context file, with 33.9 ps of setup slack at SS, and ``ray_data[116]``, with 2.3 ps of
hold slack at FF. Sign-off found the clock arrival of each of the 4,027 core port
registers within 14.9 ps of the mean at SS (12.0 ps at TT, 14.5 ps at FF), against its
50 ps limit, and that of each of the 819 fabric port registers within 10.7 ps.

Power
=====

The supply pins are ten ``VDD`` and ten ``VSS`` stripes on M9, each 1.6 um wide and
running the core's height (y from 2.151 to 206.289 um). The stripes repeat every
21.6 um, ``VDD`` centred at x = 8.76 um and every 21.6 um up to 203.16 um, and each
``VSS`` stripe 2.6 um west of its ``VDD`` stripe. Below them the mesh runs on M8 at the
same width and pitch, straps on M5 to M7 and follow-pin rails on M1 and M2. Every
SRAM macro is fed through the M5 straps that land on its M4 supply rails.

Sign-off's IR analysis held each M9 stripe at the ideal supply over its whole length,
0.70 V on ``VDD`` and 0 V on ``VSS``, with 77.8 mW drawn at the ``workload`` bench
run's activity (54.7 mW of it the SRAMs' estimate). The worst static drop in r12 after
the first ECO round was:

=====  ===============  =====================
Rail   Worst drop       Share of the 3% limit
=====  ===============  =====================
VDD    8.80 mV (1.26%)  42%
VSS    7.88 mV (1.13%)  38%
=====  ===============  =====================

The specification limits the static drop to 3% per rail, and drops in a hierarchy add.
The block's own grid takes about two fifths of that 3%. If the SoC budgets 3% for the
whole path from its supply to the cells, 1.74% (12.2 mV at 0.70 V) is left for its
grid down to the M9 stripes. Because the analysis fed each stripe along its whole
length, the SoC grid should strap every M9 stripe along its length. Feeding them only
at their ends would add a drop along the stripes that r12's figure does not contain.

The standard cells drew 30.6 mW busy and 0.834 mW idle at TT in r12's idle power check.
The SRAM power is an estimate, because the macros are fakeram models with a typical
view only. The specification counts 2.5 mW for each ``fakeram_256x64`` and 6 mW for
each ``fakeram7_256x256`` (32 mW in all) for IR analysis, and the r12 analysis ran with
sign-off's larger figure of 54.7 mW at the workload.

Keep-outs and halos
-------------------

Inside the block each of the ten macros has a 2 um halo with a hard placement blockage
(``flow/macros.tcl``), and the power grid's macro halo is 2 um as well
(``flow/pdn.tcl``). Between the die edge and the core is a 2.16 um ring without rows or
cells, in which the pins sit. The block asks for no halo outside its die.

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

In r12's idle power check the idle window (5,000 core cycles after a frame) drew 2.72%
of the busy standard-cell power at TT (0.834 of 30.603 mW) and 10.57% at SS, against the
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
   order. ``STATUS`` bit 2 clears when no ray is in flight.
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

The 16 core chains hold 953 or 954 flops each and the fabric chain 1,429 in r12, and
no chain mixes clocks. Each flop inverts the data it passes on, so a chain delivers its
data inverted when its count of inversions is odd. The stitch writes each chain's
flops in shift order, its length and its inversion count to
``build/raycaster/3_stitch.chains``, and test patterns must take each chain's parity
from there. ``check/scan_shift.py`` flushed all 17 chains of the final netlists of r12, r13 and r14.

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

The output tables run over seven loads from 1.44 to 92.16 fF. The inputs' setup and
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
4 fF on each output), and their input arcs do not follow the input slew. With a
``BUFx12f_ASAP7_75t_L`` on every input instead, in both the top-like session and the
flat block, the models became up to 3.3 ps more optimistic at input hold
(``axi_rvalid``) and 3.8 ps more pessimistic at input setup at SS, in one run by hand
on the release 1.2 database (run r16) that ``make views`` does not repeat.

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
and ``liberty_ff.rpt``. On the release 1.2 database (run r16) no port needed an
exception, and the largest differences were:

=============  ======  ====================================  ====================================
Check          Corner  Most optimistic                       Most pessimistic
=============  ======  ====================================  ====================================
Output setup   SS      1.03 ps, ``ahb_hrdata[20]`` falling   0.02 ps, ``axi_rready`` falling
Output hold    SS      0.02 ps, ``axi_rready`` falling       0.63 ps, ``ahb_hrdata[6]`` rising
Output setup   FF      0.62 ps, ``ahb_hrdata[14]`` rising    0.01 ps, ``hit_data[40]`` falling
Output hold    FF      0.01 ps, ``hit_data[40]`` falling     0.51 ps, ``ahb_hresp`` rising
=============  ======  ====================================  ====================================

The inputs (371 ports) and the two reset pins agree within 0.01 ps at both corners,
because their arc values are set from the flat block's own slacks at those ports. There
the check shows that the files read back as written. The output tables come from
arrivals at the load points and are compared at the hand-off's 4 fF. Against the flat
block under the hand-off SDC itself they differ by at most 0.21 ps, and the rest lies
between the hand-off SDC and the block's own constraints, which drive the clock pins
with a ``BUFx4_ASAP7_75t_L`` that the hand-off leaves to the SoC. The 20 ports that are
unread or constant in the functional mode have no arc, and the reset pins have no hold
check in either. The models cover the functional mode only.

Slice placement script
----------------------

``flow/slices.tcl`` is part of the hand-off. It places the registers of the march loop
that carry bank data as ordered bit slices beside the bank data pins, and fixes them
before global placement, so that the placer builds the rest of the logic around them.
In r12 it fixed 290 flops:

=================================  =====  ===========================================
Register                           Flops  Site
=================================  =====  ===========================================
Lane values (``lane_value``)       128    One column beside each bank on the spine
                                          side, each bit level with the middle of the
                                          four data pins that feed it
Level 1 (``level1_q``)             56     In the spine, 2 um west of its middle, one
                                          bit per row of sites upward from the
                                          ``rd_out[24]`` pin of the row's even bank
Level 2 (``level2_q``)             28     In the spine where the two bank rows of each
                                          half meet, centred on the gap between them
Level 3 (``level3_q``)             14     Centre channel, west of the spine's middle
Step (``step_q``)                  16     Centre channel, east of the spine's middle
Position (``position_q``)          48     Three columns west of the spine, one per
                                          axis, the bits kept by synthesis in order
=================================  =====  ===========================================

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
2 um from its scripted site. In r12 all 290 flops were at their sites (largest distance
0.000 um).

Estimates
=========

The SRAM macros have only a typical timing view. Sign-off times them at every corner
from that view with a 10% derate each way instead of the 5% on standard cells, so
every figure that involves an SRAM is an estimate:

* the setup and hold slack of paths into and out of the macros. In r12 the tightest
  were 69.9 ps of setup slack at SS into a bank's chip enable and 3.8 ps of hold slack
  at FF into a bank's write data
* the macros' 50 ps hold time, which the hold buffers on the macro inputs cover because
  the tree clocks the SRAMs with no lead over the registers
* the SRAM power in the IR analysis and in the 77.9 mW at the workload in r14 (54.7 mW)

No port connects straight to a macro, so the port budgets do not rest on the SRAM
view. LVS treats the macros as black boxes, and DRC sees empty macro cells.

Open items
==========

* The gate clones' own clock pins, which are nodes of the tree rather than leaves, see
  up to about 96 ps of slew at SS on the trunk net ``clktree3_116``. Sign-off judges
  register and macro clock pins only (55.8 ps at most at TT).
* DRC runs on a draw of 97 of the die's 483 windows, as sign-off samples a die of this
  size; on r16's GDS the default draw and six more draws (``--seed 1`` to ``--seed 6``) passed, with their overlap not
  counted, so part of the die has not been checked. The kit has no antenna rules.
* The block's cell count, 84,292 after synthesis, is well over the specification's
  estimate of about 52,000. The Raycaster specification, section Sizes and margins,
  shows where the cells go.
