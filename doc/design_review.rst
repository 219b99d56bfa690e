=========================
Raycaster design review
=========================

The architecture plan was reviewed before any design work by reviewers who had only
the requirements and the plan. They worked concrete cases through it and reported
only faults they could show. A second review of the corrected plan found five more
cases. Every fix below is part of the Raycaster specification, and every serious
finding has a bench run or a model that covers it.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A ray reads the tags at T while its brick is filling. The fill completes and
       wakes the waiting rays before the ray reaches W, which then finds the brick
       valid, starts no fill and puts the ray to sleep. With no later fill the frame
       hangs.
     - serious
     - A fill count sampled at T. At W a ray whose count moved, or whose brick is
       valid, goes back ready.
     - ``model/murphi/loop_pipeline.m``, bench run ``lostwake``
   * - 2
     - With 3 rays ready and 17 waiting, round robin issues the same ray twice while
       its first sample is still in the loop, giving two records for one ray.
     - serious
     - Ray states (free, ready, issued, waiting, finishing) in flops. Issued is set at
       I and left at W.
     - ``model/murphi/loop_pipeline.m``, bench run ``misses`` (one record per ray
       with most rays waiting)
   * - 3
     - A sample at x = 255.4 has its +1 corner in brick column 32, which wraps to 0,
       reads the far face and gives a false hit and a needless fill.
     - serious
     - Corners outside 0 to 255 count as zero weight, with no lookup and no fill.
     - Bench run ``faces_skips``
   * - 4
     - Frame start lets rays in while the pyramid loads. They read last frame's codes
       and skip new surfaces, the pyramid has no free port for the writes, and the
       cache keeps old bricks.
     - serious
     - Commands wait for an empty loop and no fill outstanding. Frame start
       invalidates, loads both levels and only then lets rays in.
     - Bench run ``frame_change``
   * - 5
     - From t = 440 a skip of 80 gives 520, which wraps to 8 in 9.7. The exit test
       passes and the ray never ends.
     - serious
     - A 17-bit new distance and exit compare.
     - Bench run ``faces_skips``, ``model/check_model.py``
   * - 6
     - Synchronous resets of flops behind clock gates never act. A gated register
       keeps its value through a fabric reset and powers up unknown, and ray states
       survive a core reset.
     - serious
     - Every gate enable includes its domain's synchronized reset. A reset lasts at
       least 8 cycles.
     - Bench runs ``ahb``, ``reset_core`` and ``reset_fabric``, and the four-state
       reset simulation of the netlist (``check/reset_xprop.py``)
   * - 7
     - Invalidate with a fill outstanding. The slot is reused for another brick and
       the rest of the old fill lands in it, so it is valid with the wrong voxels.
     - serious
     - Commands run only with no fill outstanding.
     - ``model/murphi/fill_protocol.m``, bench run ``misses`` (invalidate during
       fills)
   * - 8
     - A fabric reset between the frame-start request and the core's capture returns
       the registers to their defaults, so the core captures a zero base address or
       a mixture.
     - serious
     - The values offered to the core sit in a shadow copy that the fabric reset
       does not clear.
     - Bench run ``reset_fabric`` (reset phase swept through the handshake)
   * - 9
     - An error beat during the pyramid load gives undefined codes. Rays skip through
       surfaces and no error shows.
     - serious
     - Codes from an error beat are written as 0, and a sticky error bit is set.
     - Bench run ``axi_errors``
   * - 10
     - +1.0 does not fit in signed 1.14, and an origin outside the volume can need
       distances past 511.99.
     - minor
     - +1.0 is sent as 0x3FFF, and the producer clips the distances to the volume.
     - Specification, reference model
   * - 11
     - The pyramid slot (33.0 um) is narrower than the macro (33.25 um), and with a
       14 um channel the upper macros' M4 pins fall off the 0.048 um track grid.
     - minor
     - A 33.25 um slot, macro y origins on multiples of 0.048 um, a 20.016 um
       channel.
     - ``flow/check_floorplan.tcl`` in CI
   * - 12
     - The 14 um center channel holds about twice the cells planned for it, and the
       hit unit has no room there.
     - minor
     - Channel of 20.016 um, hit unit in the east strip.
     - Layout picture of the first placement (``flow/layout_image.py``) and its
       density
   * - 13
     - The estimated insertion delay at SS leaves almost no margin under 350 ps, and
       none with the platform's clock wire estimate.
     - minor
     - Clock wires estimated on M5 and, from the second pass on, SLVT clock
       buffers. The tree builder places the gates' subtrees; no distance rule is
       scripted.
     - The clock tree check (``check/clock_tree.py``) after routing. The first tree
       (run r07) misses both limits at SS, which stays open
   * - 14
     - The cell area is at least 7,700 um2 and likely 8,600 um2, not 7,500 um2, and
       ``RAYS`` moves it by only -2% to +4%.
     - minor
     - Core area derived from the first synthesis, ``RAYS`` chosen for throughput.
     - Cell count and area reported by ``flow/synth.tcl``. Its first run gave
       10,876 um2, above both estimates, and the core width followed from it

The reviewers also checked these and found them sound: the payload widths, the brick
layout and bank mapping, the pyramid addressing, the stage order, the throughput with
20 rays in a 16-cycle loop, the slot counts for forward progress, the divider's
non-zero denominator, the macro area and pin counts, stage timing at SS with the
derated SRAM, the wake-up path into the root gate, idle power, the SLVT share, IR drop
and the scan chain lengths.

The tables name what covers each case. Whether a run passes is recorded with the run
itself.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A ray from x = -10.0 with direction 0x3FFF samples first at x = -0.0006. Its
       base voxel is -1, whose bits 7:3 select the far face's brick, so the ray takes
       that empty region's skip of 64 and jumps past a surface at x = 20.
     - serious
     - Both codes are 0 when the base voxel is outside the volume on any axis.
     - Bench run ``faces_skips``, ``model/check_model.py``
   * - 2
     - With an 8-entry FIFO and a 20-stage hit unit counted as 28 credits, a long
       ``hit_ready`` stall leaves records in the divider with nowhere to go.
     - serious
     - Credits equal the FIFO depth, taken at W and returned at the hit port.
     - Bench run ``backpressure``
   * - 3
     - A fabric reset during a pending command opens the shadow copy's clock gate
       through the reset term and loads the default values into it.
     - serious
     - The shadow copy's gate is enabled only by a command issue and blocked during
       the fabric reset.
     - Bench run ``reset_fabric``
   * - 4
     - The asynchronous reset assertion reaches synchronous flops and gate enables
       untimed. A FIFO pointer can clear while ``hit_valid`` stays high, and a gate can
       cut a short clock pulse. Sign-off and zero-delay simulation both miss it.
     - serious
     - Two plain flops after each reset synchronizer, and an 8-cycle minimum pulse.
     - Sign-off reset crossing check of each synchronizer. Bench run ``reset_core``
       resets the core while records leave, which checks the outcome but cannot show
       the timing fault
   * - 5
     - A core reset during the pyramid load leaves the macros half old. Intake
       reopens after the reset, and rays use old codes on the new volume.
     - serious
     - A frame-valid flag, cleared by the core reset and set only by a completed
       frame start, holds ``ray_ready`` low and shows in ``STATUS``.
     - Bench run ``reset_core`` (reset during a pyramid load)

Clock tree review
=================

The clock tree was redesigned after the second pass (see the specification's clock
tree section), and the new plan was reviewed before its routed run, again from the
requirements and the plan alone. The reviewer found no fault in the tree's structure
or its insertion budget (about 250 ps before derates at SS over nine stages). The
findings below were fixed in the plan or are covered as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The early branch named only ``clock_running`` and the reset synchronizers.
       ``req_sync`` and ``snap_req_sync`` also sit on ``clk_core`` ahead of the root
       gate, and left about 220 ps early they would give about 260 ps of skew.
     - moderate
     - The script already takes every load of the pin's net other than the root gate
       (nine flops). The plan now says so and names them.
     - Tree stage log (``clock: early branch``) and ``check/clock_tree.py`` on the
       routed database
   * - 2
     - ``ray_valid`` reaches the root gate's enable without a register, and the gate
       is clocked about 200 ps before the mean register arrival that the port budget
       counts from, so the path has about 375 ps, not 570.
     - moderate
     - None in the plan. The setup check at the root gate's clock gating check times
       this path in every run.
     - Sign-off slack in both modes
   * - 3
     - With no SRAM clock lead, every SRAM input needs 50 ps of hold plus uncertainty,
       and more where the launching register sits on another branch, which means hold
       buffers on about 1,100 macro inputs, some on the tag-compare address paths.
     - moderate
     - Hold buffers are left to timing repair, and the count and the setup cost on the
       address paths are read from the tree stage before the routed run.
     - Tree and global-route stage reports
   * - 4
     - The plan put ``clk_core`` at the middle of the south edge, which would lie under
       bank 7, so the port buffer and the route north could not sit where planned.
     - moderate
     - The pin is on the south edge at the spine, between the bank columns, as
       ``flow/pins.tcl`` places it. The plan now says so.
     - Floorplan check (pin sides)
   * - 5
     - The port budgets count from the mean register arrival, so a port register late
       or early in the skew band loses that much setup or hold, and the plan gave no
       minimum delays.
     - minor
     - Every port has a minimum delay of 0, and the plan now states both effects.
     - Sign-off slack and port skew checks
   * - 6
     - The plan said the fabric tree was built below the fabric gates, which would put
       buffers between a clone and its registers.
     - minor
     - The fabric tree is built on ``clk_fabric`` with the clones' clock pins and the
       free-running flops as sinks. The plan now says so.
     - Tree stage log

Two questions could not be settled from the plan: whether sign-off's equivalence
check matches one gate of the RTL to its clones in the netlist, and how far the LVT
early branch and the SLVT trunk, balanced at SS, drift apart at FF. Both are read from
the routed run. Run r11 settled both: the equivalence check passed with the clones, and
the LVT branch came out about 30 ps early at FF, so the branch is SLVT now.

Two later changes had a second review of the same kind: clones of up to 32 registers
within 28 um in place of 16 within 20 um, which removed a trunk level (run r12), and a
step that sized each gate clone toward the median (``ICGx1`` to ``ICGx5``, SLVT and
LVT) in the ECO stage. The step was taken out before its first routed run, so the
findings against it stand for its return in the tree stage.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A clone of one to four registers adds about 22 ps against a median of about
       40 ps, and a smaller gate moves it by only a few ps, so small clones stay 10 to
       25 ps early and take up to half of the skew window. With clusters of 16 the same
       clone was only about 10 ps early.
     - moderate
     - Open. Small clusters are to be merged into a neighbouring cluster of the same
       gate before cloning.
     - ``check/clock_tree.py`` (skew), run r12
   * - 2
     - Sizing clones after the detailed route changes the master on every net of each
       resized clone, so hundreds of clock nets lose their wires, and the moved cells
       can take a neighbour's pin access, which the ECO's four retries may not absorb.
     - moderate
     - The step was taken out of the ECO. It is to run in the tree stage.
     - Run r12 record
   * - 3
     - An LVT gate chosen to add delay at SS adds almost none at FF, so early clones
       stay early at FF and partly at TT.
     - minor
     - Open. SLVT sizes are to be tried first, and LVT only where it gains more than
       about 2 ps.
     - ``check/clock_tree.py`` at FF and TT
   * - 4
     - The spread after the sizing was printed before the parasitics were estimated
       again.
     - minor
     - Open, with the step.
     - Tree stage log
   * - 5
     - No stage measures clock pin slew at TT before sign-off, and the sizing has no
       slew guard. The worst case is 32 registers on one ``ICGx4``, estimated at 45 to
       55 ps at TT against 60 ps.
     - minor
     - None in the flow. Sign-off's clock slew check at TT covers it.
     - Sign-off ``clocks`` check
   * - 6
     - A resized clone changes the load on its leaf net, which shifts its siblings
       after their means were measured.
     - minor
     - Open. One more measurement and pass for the clones still off.
     - Tree stage log

Release 1.3 tree review
=======================

The tree of release 1.3 (gate clones of even load, every tree cell at the centre of
its loads' bounding box, leaves sized by their latest register, gate clones sized
toward one aim) was reviewed before its routed run, from its plan, its scripts and
the tree-stage databases of the experiments, by a reviewer who had no part in it. The
reviewer measured the gate sizes' delays and slews on those databases and worked the
size choice through by hand. The findings and what was done about each:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Gates of one to five registers stay early even at the slowest size: the
       earliest clone needed 24 ps more at SS, and the most any size adds at one
       register is 8.6 ps.
     - serious
     - Lift buffers (``BUFx2_ASAP7_75t_SL``, one or two) between the leaf and the
       clone's clock pin, and for stand-in buffers more than 12 ps early.
     - Tree stage log (``lift buffers``), ``4_cts_clock.rpt``
   * - 2
     - The size step had no slew guard. ``ICGx1`` on 16 registers gives 172 ps of clock
       pin slew at SS (119 ps at TT), and the size choice took it for about 330
       clones.
     - serious
     - The gate table keeps each size's clock pin slew, and a size over 70 ps at SS is
       never taken.
     - Sign-off ``clocks`` (slew at TT)
   * - 3
     - The ECO's clock driver sizing (any driver over 74 ps at SS to ``ICGx5`` or
       ``BUFx24``) would undo the gate sizes and the early branch after the route and
       reroute hundreds of clock nets.
     - serious
     - The ECO's timing passes change no clock cell. Its clock pass on the first
       extraction leaves the trunk and leaf buffers, moves only clones and stand-ins
       more than 8 ps from the median, and splits a clone that the largest gate leaves
       over 66 ps of clock pin slew at SS.
     - ECO log (``slow_clock_drivers``, ``clock pass``), sign-off ``clocks``
   * - 4
     - One ``BUFx2`` drove all nine early-branch flops over about 119 um, with 107 ps
       of clock pin slew at TT, and the branch drifted by about 31 ps between SS and FF.
     - serious
     - A ``BUFx4f`` per cluster below the chain, sized toward the aim. The branch
       starts at the end of the port line beside the root gate, so that it shares the
       line's wire and runs a wire of its own back to its flops, and follows the tree
       from SS to FF.
     - ``4_cts_clock.rpt`` at FF
   * - 5
     - A gate size adds 0.3 to 0.5 of its SS delay at FF, against about 0.7 for the
       trunk, so lifted clones end early at FF and TT.
     - moderate
     - Lifts are buffers, which track the trunk better, and LVT sizes are taken only
       where they gain more than SLVT ones. A table at FF as well is open.
     - ``4_cts_clock.rpt`` at TT and FF
   * - 6
     - The bounding-box placement was only in an experiment's copy, and two comments
       in the tree script were out of date.
     - moderate
     - Placement and comments in the scripts.
     - Tree stage log (``clock built``)
   * - 7
     - No insertion margin: the latest register sat at 348.3 ps at SS in the check's
       terms, and no step lowers it after the tree.
     - moderate
     - Open. Splitting the latest clones and an all-``BUFx24`` trunk were tried and
       came out later (larger inputs load the long trunk nets).
     - ``4_cts_clock.rpt``, routed ``check/clock_tree.py``
   * - 8
     - The ECO's clock pin count left out the SRAM ``clk`` pins and would have run
       every pass for drivers that cannot be sized further.
     - minor
     - SRAM pins counted, and the count no longer starts a pass.
     - ECO log

Two questions stay for the routed run: how far skew and insertion move from the
placement estimate to extraction with no clock change after the route, and whether
the tree stage's repair and the route keep TT and FF inside 80 ps.


The routed runs answered both. With the tree stage alone (run r18) the routed skew
rose from 77.9 to 92.9 ps at SS, through the trunk's long wires, which the placement
estimate cannot place on their layers, so a second balance on a first global route was
added. With it, run r19's routed tree met every corner with no clock change after the
route (79.0 / 70.8 / 77.1 ps at SS / TT / FF) but failed sign-off's clock pin slew at TT
on nine small clones, which finding 2's table limit did not catch. A limit on each
clone's own registers, held against the global route's estimate, and a balance that
undoes any size breaking it, gave run r22, the release 1.3 run: 76.0 / 66.6 / 71.7 ps of
skew and 56.3 ps of clock pin slew at TT. These later changes were not reviewed again
by a reviewer outside the work; the runs named are their test.
