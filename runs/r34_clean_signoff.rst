r34: the mended RTL from a clean checkout
=========================================

Run r34 is one ``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` in a clean clone of
commit 293b083 under ``/var/cache`` with an empty build folder, on a machine of 15
cores and 48 GiB with no other run beside it. It started at 06:04:50 UTC and ended after
14,664 s (4 h 4 min) with exit status 0: every stage ran, every own check passed,
the views were built and read back, and its sign-off run gave **SIGNOFF PASS** (29
checks passed, record 21 of 21, the lock compared; nothing to judge for frozen,
antenna, rebuilt, levels, faults). The RTL is that of 54976bf.

Stage times
-----------

From each stage's ``NAME.time``, against run r33 (the same stages, built by several
commands in one folder on the same machine while trial runs shared it up to the route):

================  ========  ========  ==================================
Stage             r34       r33       Note
================  ========  ========  ==================================
``1_synth``       55 s      99 s    
``2_floorplan``   8 s       13 s    
``2_scan``        7 s       13 s    
``3_slices``      6 s       14 s    
``3_global``      625 s     1,043 s 
``3_stitch``      10 s      15 s    
``3_placed``      191 s     210 s   
``4_cts``         1,283 s   1,547 s 
``5_balance``     575 s     689 s   
``5_grt``         517 s     495 s   
``5_route``       2,516 s   1,923 s   peak 34.5 GB
``5_eco``         5,459 s   6,399 s   three routed passes, peak 40.3 GB
``5_trim``        1,534 s   1,900 s   one routed pass
``6_final``       128 s     160 s   
Sum               12,914 s  14,520 s
================  ========  ========  ==================================

The sign-off run, the own checks and the views took 1,641 s after the GDS.
The detailed route took 2,516 s where r33's took 1,923 s for the same result: the
router's CPU time in its longest step rose from 3 h 48 min to 4 h 55 min for the same
iterations and violation counts, so this machine ran the router slower than during
r33's route, while synthesis took 55 s against 99 s.

r34 against r33
---------------

r34 built every stage anew from the committed files of 293b083, and each stage came
out as r33's did:

* ``1_synth.v``, ``2_floorplan.odb``, ``2_scan.odb``, ``3_slices.odb``,
  ``3_global.odb``, ``3_stitch.odb`` and ``3_placed.odb`` are byte for byte equal to
  r33's (``md5sum``).
* From the clock tree on the databases differ as files, but every report compared is
  the same: ``4_cts.rpt`` and the tree stage's clock check ``4_cts_clock.rpt`` (but for
  paths and session times), the balance stage's clock lines, ``5_grt.rpt``, the
  detailed router's violation counts at each of its 61 progress lines (its initial
  route and four optimization iterations), its wire length (688,242 um) and via count
  (900,716), the ECO's and the trim's log lines of each pass, every stage report
  (``NAME.rpt``, session times and paths aside), and the final netlist
  ``6_final.v`` and DEF ``6_final.def``, which are byte for byte r33's. So are the
  layout pictures ``3_placed.png``, ``6_final_routes.png`` and
  ``6_final_overview.png``, from which the README's pictures were drawn.
* The own checks' reports (``checks/clock_tree.rpt``, ``targets.rpt``,
  ``idle_power.rpt``, ``scan_shift.rpt``, ``reset_xprop.rpt``) and the views' checks
  (``liberty_ss.rpt``, ``liberty_ff.rpt``, ``lef.rpt``, ``gds.rpt``) are r33's, session
  times and paths aside.
* Every figure of the sign-off run's ``report.json`` equals r33's but the RTL
  simulation's wall time (16.0 s against 32.0 s).

Clock tree
----------

``check/clock_tree.py`` on the final database and the ECO's and trim's clock lines, in
ps at SS unless named:

==============================================  ===================================
Database                                        Figure
==============================================  ===================================
Tree stage, M6 estimate (``4_cts_clock.rpt``)    skew 70.7 / 56.7 / 57.7, insertion 324.9 at SS
ECO's first extraction                          278.7 to 330.9 (spread 52.2)
After the ECO's clock pass                      287.9 to 321.3 (spread 33.4)
After the ECO (``5_eco.spef``)                  287.0 to 318.9 (spread 31.9), median 302.5
After the trim (27 of 1,299 clones outside)     290.0 to 319.4 (spread 29.4)
Final (``6_final.odb`` and SPEF), the check     **skew 79.3 / 74.5 / 79.3**, insertion 346.4 / 287.0 / 259.9
==============================================  ===================================

The ECO ran three passes: the clock pass with the threshold voltage recovery (setup at
SS +12.7 ps before the recovery, -5.7 ps after it), pass 1 (+27.9 ps, hold at FF
+5.3 ps) and pass 2 (+31.5 ps, hold at FF +12.0 ps), each with a reroute and
extraction.

Sign-off
--------

``signoff run signoff/raycaster.toml`` inside ``make signoff``, on the final database:
**SIGNOFF PASS**, 29 checks passed, record 21 of 21, the lock compared; nothing to
judge for frozen, antenna, rebuilt, levels, faults.

===========================  ==============================================================
Figure                       r34
===========================  ==============================================================
Setup, ``func``              +31.1 / +142.1 / +188.9 ps at SS / TT / FF
Setup, ``shift``             +621.8 / +737.2 / +799.7 ps
Hold, both modes             +15.0 / +16.0 / +11.2 ps
Clock pin slew at TT         54.9 ps, no register or macro clock pin over 60 ps
Worst slew                   299.4 ps at SS (limit 320 ps)
IR drop                      0.90% on VDD, 1.00% (7.01 mV) on VSS
Power at the workload        78.45 mW, 54.71 mW of it the SRAMs' estimate
Routing                      0 router violations; wire length 688,334 um (as recorded)
Bench, gate level            16 of 16 bench items, 24 of 24 gate-level items
Coverage, mutants            99.6% of lines, 99.1% of branches; 27 of 30 and 18 of 20
``rtl``                      pass; 606 of 16,770 registers' next states not proved, resting
                             on 64 random runs of 20,000 cycles with no difference
===========================  ==============================================================

Own checks
----------

All pass: the clock tree (above), the targets (SLVT 17.53%, 99.76% of flops gated,
slice distance 0.000 um, utilization 54.33% at the start and 56.69% at the end,
outline 217.242 x 204.12 um), idle power (2.41% at TT, 8.80% at SS), the scan flush of
17 chains, the four-state reset simulation, and the floorplan and chain check on the
final database.

Views and integration figures
-----------------------------

``make views`` inside the run built every view and read each back. The Liberty models
come within +1.19 / -0.88 ps (SS) and +0.70 / -0.75 ps (FF) of the derated flat block
at every timed port, with no exception. ``make integration-figures RUN=r34`` in the
same clone, after the run, wrote ``doc/integration_figures.rst`` in 176 s, so the
integration notes' figures are r34's.

Excerpts of the reports are in ``runs/r34_excerpts.txt``.

Open
----

* The clock limits hold by little: 0.7 ps of skew to spare at SS and FF and 3.6 ps of insertion at SS. r34 repeats r33 on this machine at 8
  threads; a machine on which the route comes out differently may miss them.
* No release run and no tag were made on r34; no further DRC window draws.
