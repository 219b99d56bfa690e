r12: fourth pass, with larger gate clones and the ECO on the routed database
============================================================================

r12 rebuilds the frozen RTL (8ee22b7) from synthesis on, in an empty build folder, with
the balance fix of the clock tree (commit cf153b9), larger gate clones, padded
legalization of the repair cells, and the ECO stage on the routed database for the
first time. Commands, with ``build`` on a fresh cache folder and 8 threads throughout::

    make place NUM_THREADS=8                                            # at 16ca190
    make $PWD/build/raycaster/5_grt.odb NUM_THREADS=8                   # tree at 8c710c7
    make $PWD/build/raycaster/5_route.odb NUM_THREADS=8 ROUTE_THREADS=8 # at fac75cc

The tree stage read the scripts of 8c710c7 and the global route those of fac75cc,
which are also the scripts of every later commit up to the detailed route.

The placement stages of 16ca190 are those of r11, and they gave the same database:
worst setup slack -15.8 ps at SS after detailed placement, 91,621 instances. Global
placement took 954 s on an otherwise idle machine (r11: 1,337 s beside other jobs).

Gate clones
-----------

Two trials of the tree stage ran on r12's placement beside the stage itself, each
stopped once the tree was built (``CLOCK_STOP``), with placement estimates. Mid
arrivals of the core clock's 15,265 register and SRAM clock pins at SS, in ps, the
early branch left out of the percentiles:

==========================================  ======  ===========================  =======
Tree                                        Clones  1 / 50 / 99 %                Latest
==========================================  ======  ===========================  =======
Clones of at most 16 registers in 20 um     2,334   285.2 / 304.5 / 334.3        354.8
(as r11), five trunk levels
Leaves of 40 gates, ``BUFx24`` leaf         2,334   281.6 / 303.2 / 332.1        359.6
buffers, four levels
Clones of at most 32 registers in 28 um,    1,475   274.1 / 299.3 / 324.3        329.2
four levels
==========================================  ======  ===========================  =======

The larger clones leave 1,475 gates, which fit under four trunk levels (1, 4, 16 and
64 buffers) in place of five, and the latest register came 25 ps earlier. Their clock
pin slews at SS (placement estimates) were no worse: 206 clock pins at 80 ps or more,
against 414 with the smaller clones. The stage was restarted with them (commit
8c710c7).

The tree
--------

From ``4_cts.log``, mid arrivals at SS then FF, in ps::

    clock built:    slow 67.7 to 329.2, 1/5/50/95/99 274.1/278.7/299.3/318.0/324.3
    clock balanced: slow 67.7 to 322.4, 1/5/50/95/99 288.9/293.7/302.8/314.1/319.8
    clock: 13 delay buffers ahead of 9 registers, 305.7 ps
    clock final:    slow 281.5 to 322.4, 1/5/50/95/99 288.7/293.3/302.5/314.1/319.5
                    fast 186.4 to 233.5, 1/5/50/95/99 196.9/199.8/208.3/219.9/226.5

The balance converged this time: siblings under the top buffer came within 3.6 ps, and
under the second level within 8.6 ps after three rounds. 25 of the 64 leaf buffers were
more than 6 ps off the median and were sized once. ``check/clock_tree.py --estimate``
on ``4_cts.odb`` (derates included) read:

=======  ==============  ==============  ==========
Corner   Insertion max   Insertion min   Skew
=======  ==============  ==============  ==========
SS       348.8           259.4           89.4
TT       283.9           203.8           80.0
FF       252.6           174.9           77.7
=======  ==============  ==============  ==========

The extremes are gate clones, not branches. Below one leaf buffer, a clone with one
register adds about 22 ps and a clone with 32 adds about 54 ps at SS, and the earliest
registers (``lane_value[49]`` under a one-register clone, 281.5 ps) and the latest
(``coarse_q`` under a 32-register clone, 322.4 ps) are of those two kinds. Sizing each
clone more than 6 ps off the median once, from ``ICGx1`` to ``ICGx5`` in SLVT and LVT,
moved the earliest register below a clone from 303.5 to 312.8 ps and the 1% point from
311.9 to 320.9 ps (late arrivals with derates, placement estimates), and the latest
from 348.8 to 347.4 ps: 613 of 1,381 clones were resized. ``ICGx5`` gains little over
``ICGx4`` for the heaviest clones, so the late end stays. The sizing was put into the
ECO stage (commit 03b4a87) and taken out again before the ECO ran (commit 2f0d5ba): a
trial of the stage on the global-route database stopped in ``repair_design`` with
``EST-0104`` (inconsistent parasitics state) after 634 resizes, and each resize would
have rerouted every net of its clone. Under the global route's estimates that trial
had moved the registers below the clones from 303.1-358.0 to 313.0-345.3 ps. The step
belongs in the tree stage, where the second review of the tree (design review) also
asks that small clusters be merged first.

Repair after the tree inserted 254 buffers for slew, 14 for setup and 4,759 for hold,
and the stage report read setup +17.8 ps at SS and hold +5.7 ps at FF, with 98,073
instances (r11: 99,243). The stage took 1,771 s.

Global route
------------

No overflow. Demand in the router's units::

    M2 192,000   M3 362,170   M4 196,236   M5 213,782   M6 121,365   M7 43,757

with 818,452 um of wire. Repair added 9 buffers for slew, 7 for setup and 425 for
hold, and the stage report read setup -0.9 ps at SS (one endpoint,
``m1_direction_q[37]``), hold +3.1 ps at FF, with 98,514 instances, in 533 s. The
round-robin issue path (``fields_q[51]``) had +2.3 ps.

Detailed route
--------------

Pin access and the first iteration took 21 min 48 s at 8 threads, with 18,099
violations (r11: 26 min, 17,720; r10: 54 min, 24,642), peak 31.9 GB::

    Viol/Layer      M2     M3     M4    M5
    EOL            579     66     68     5
    Metal Spacing  332    440     94    24
    Recheck       4586   2959    751   114
    Short         1037    299    157   145
    eolKeepOut    4962    269    404    87

Later iterations (elapsed at 8 threads, peak 34.0 GB)::

    iteration   violations after   time
    0                  18,099      21 min 48 s
    1                   1,657      29 min 39 s
    2                     849       9 min 12 s
    3                      16       2 min 21 s
    4 (guides tiles)        0

The detailed route ended with no violation in 1 h 03 min, and the stage took 3,918 s
(r10: 4 h 24 min, 4 markers left). The gap between stacked banks, the padding and the
per-layer reductions are the changes since r10 that act on the router.

Timing of the routed database, from extraction (``5_eco_before.rpt``), before the ECO:
setup +7.3 ps at SS (``level1_partial_q[132]`` of the interpolator), hold -1.5 ps at
FF on four ``direction`` registers of the context file (TNS -1.8 ps). The round-robin
issue path is not among the ten worst setup endpoints at SS, so it keeps more than
23.6 ps after extraction, over the 20 ps below which it was to be retimed in the RTL.

First ECO round
---------------

``make .../6_final.gds`` at 2f0d5ba ran the ECO stage and the final stage. Against the
global route's estimates the repair found 3 slew violations (6 buffers), one setup
endpoint (one resize) and one hold endpoint (2 buffers), and 15 nets were rerouted.
The router still went over the whole die: 187 violations after its first iteration,
then 20, 14, 1 and 0, in 43 min at 8 threads (peak 35.0 GB). The stage took 2,880 s.
Extraction then read setup +7.0 ps at SS and hold -1.5 ps at FF on the same four
context registers as before, which the estimates had passed.

Sign-off of the first round
---------------------------

``signoff run signoff/raycaster.toml --record`` on that final database (the views and the
project's own checks beside it) ended with SIGNOFF FAIL. Setup and hold passed in both
modes at every corner (sign-off's worst setup +7.0 ps, worst hold +0.9 ps), and so
did DRC, LVS, IR drop (static), power (77.8 mW), equivalence, crossings, the bench,
gate-level simulation, coverage and mutants. What failed:

* ``electrical slew/func/SS`` and ``slew/shift/SS``: 16 pins over 320 ps, worst
  ``level1_partial_q[132]/SI`` at 414.3 ps, which the estimates had not shown.
* ``clocks slew/func/TT`` and ``slew/shift/TT`` (open): 86.6 ps at
  ``clock_running/CLK`` against 60 ps, 16 pins over. The nine early-branch flops hang
  from one ``BUFx2`` delay buffer spread over the core, 114 to 119 ps at SS.
* Pending rows of r10 under which nothing failed any more (slack, port buffers, the M4
  spacing markers, slew at FF).

The project's checks on the same database: floorplan, scan shift (17 of 17 chains),
four-state reset, targets (SLVT 17.45%, gated 99.75%, slices 0.000 um, utilization
56.34%) and idle power (2.72% at TT, 10.57% at SS) passed. ``check/clock_tree.py``
failed on skew:

=======  ==============  ==============  ==========
Corner   Insertion max   Insertion min   Skew
=======  ==============  ==============  ==========
SS       347.9           247.9           100.1
TT       277.3           196.2           81.0
FF       245.3           167.6           77.7
=======  ==============  ==============  ==========

``make views`` stopped in its netlist read-back (see the views record on the driving
cell, which was reverted for it).

Second ECO round
----------------

The second round (``flow/eco_second.tcl``, commit c4eeb8d) reads the first round's
SPEF. It sizes up each buffer that drives a clock pin over 80 ps at SS (the early
branch's last ``BUFx2`` to ``BUFx8`` and eleven leaf buffers to ``BUFx24``), then
repairs slew and hold from the extracted wires. A trial up to legalization found 5 slew
violations (7 buffers) and 35 hold endpoints with its 3 ps margin (16 buffers), and
left 64 nets to reroute.

The stage itself (``make .../6_final.gds`` at c4eeb8d) made the same edits: twelve clock
buffers sized up, 7 slew buffers and 16 hold buffers, 64 nets rerouted. The router went
over the whole die again, with 263 violations after its first iteration, then 14, 12
and 0, in 42 min 33 s (peak 35.3 GB). The stage took 2,897 s. The final stage's own
report (``6_final.rpt``, extracted) read setup +21.9 ps at SS and hold -6.8 ps at FF.

Sign-off of the second round
----------------------------

``signoff run signoff/raycaster.toml --record`` on the final database ended with SIGNOFF
FAIL: 24 checks passed, routing, slack and electrical failed, clocks was open. Slew and
capacitance now passed, and under routing and electrical only the stale r10 rows
failed. What was left:

* ``slack hold/func/FF`` and ``hold/shift/FF``: -6.8 ps, 13 of 35,958 endpoints,
  -0.016 ns in all, from ``u_fill_unit.entry_data[1573]`` into
  ``gen_pyramid[0].u_pyramid.macro/wd_in[37]``, and more fill unit paths into bank 0's
  write data and ``beat_data``. The round sized the clock buffers and repaired hold in
  one session: ``swapMaster`` drops the extracted parasitics of the resized buffers'
  nets, so the repair timed those clock nets with wire-load models
  (``EST-0027``), and once routed the fill unit's leaves came out earlier than it had
  assumed. Hold at SS and TT passed (+17.4 and +9.6 ps).
* ``clocks slew/func/TT`` and ``slew/shift/TT`` (open): 60.7 ps at
  ``u_fill_unit.entry_data[1636]/CLK``, 7 of 16,688 pins over, all below one
  32-register clone that read 78.3 ps at SS, just under the round's 80 ps bound.

Setup per corner, ``func`` then ``shift``: +21.9 / +140.3 / +193.4 ps and +697.1 /
+796.1 / +850.4 ps at SS / TT / FF. Power 77.8 mW (54.7 mW of it the SRAMs' estimate),
IR drop 1.20% on VDD and 1.13% on VSS.

The project's checks on the same database: floorplan, scan shift, four-state reset,
targets (SLVT 17.45%, gated 99.75%, slices 0.000 um, utilization 56.35%) and idle power
(2.74% at TT, 10.58% at SS) passed. ``check/clock_tree.py`` failed on skew at every
corner, the larger clock buffers having moved the early branch and eleven leaves
earlier:

=======  ==============  ==============  ==========
Corner   Insertion max   Insertion min   Skew
=======  ==============  ==============  ==========
SS       346.2           247.9           98.3
TT       282.2           194.4           87.8
FF       250.5           161.3           89.2
=======  ==============  ==============  ==========

``make views`` built every view and read each back (netlist and SPEF against the
database: 0.000 ps at SS and FF). The Liberty models against the flat block, largest
differences in ps (model slack less flat slack)::

    corner  input setup  input hold  output setup  output hold
    SS      33.3         27.7        31.8          not modelled
    FF      23.0         17.2        17.9          not modelled

The differences include the derates, which the models leave out.

What is next
------------

A further hold round from this database's extraction, with no clock change in the
same session, for the 13 hold endpoints; the clone sizing in the tree stage, with small
clusters merged first, for the skew; and the clone of the fill unit whose registers read
60.7 ps, which an ICG size step would cover. The reroute with its DRT-1231 retries is copied between
``flow/eco.tcl`` and ``flow/eco_second.tcl``, and is to move into one shared file at the
next change to the first round, which would otherwise rebuild that round's stage.
