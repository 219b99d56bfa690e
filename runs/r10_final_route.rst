r10: detailed route and first whole sign-off run
================================================

r10 takes run r09's global-route database (the flow at commit c04b066, RTL frozen at
8ee22b7) through detailed routing to the end, then fill, netlist, extraction and GDS,
and runs the whole sign-off and the project's own checks on the result. The ECO stage
did not run: ``make final FINAL_FROM=5_route`` took the routed database straight to
the final stage, so the misses below are the route's own.

Commands, from the project's root with ``build`` on a fresh cache folder::

    make $PWD/build/raycaster/5_route.odb NUM_THREADS=4 ROUTE_THREADS=8
    make $PWD/build/raycaster/6_final.gds NUM_THREADS=4 ROUTE_THREADS=8 FINAL_FROM=5_route
    signoff run signoff/raycaster.toml --record --out OUT
    make check-targets check-reset-xprop check-clock-tree check-floorplan-final \
         check-scan-shift check-idle-power NUM_THREADS=4 ROUTE_THREADS=8 FINAL_FROM=5_route

The router's result depends on its thread count, which is part of the stage's stamp,
so a rebuild must use 8 route threads to repeat it.

Detailed route
--------------

Pin access took 9 min 19 s, and the whole stage 15,824 s (4 h 24 min) at 8 threads,
with a peak of 36.6 GB. The router's own counts after each iteration (``5_route.log``)::

    iteration                 violations   wall time
    0                             24,642    53 min 54 s
    1                              3,054    81 min  0 s
    2                              1,728    46 min 23 s
    3                                 30    17 min 42 s
    4 (guides tiles)                   6     6 min 27 s
    6 (stubborn tiles)                 4     7 min 58 s
    7 to 63                            4    2 to 4 min each stubborn iteration

    [INFO DRT-0200] Skipping iteration 64
    [INFO DRT-0198] Complete detail routing.

The four markers left are M4 spacing between a bank's ``read_data[0]`` wire and the
next bank macro on the same side of the spine (``5_route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:u_march_loop.gen_bank\[7\].u_bank.macro net:u_march_loop.gen_bank\[5\].u_bank.read_data\[0\]
        bbox = (99.1600, 44.1600) - (99.1840, 44.2080) on Layer M4

and the same at (99.16, 148.18), (70.86, 44.16) and (70.86, 148.18), for banks 1, 4
and 0 beside banks 3, 6 and 2. The ECO stage reroutes the nets under such markers;
it has not run on this database.

Wire length 653,613 um (M2 142,915, M3 268,762, M4 92,680, M5 72,927, M6 56,979, M7
19,347), 927,792 vias. ``check_antennas`` found no violation, but the kit's technology
LEF has no antenna rules, so that says nothing.

Final stage
-----------

185 s: 152,763 fill and decap cells, 252,939 instances in all. The flow's own timing
from the extracted SPEF (``6_final.rpt``, flow mode, both corners in one session):

==============================  ==========  ==========
Figure                          after r09's after
                                global      detailed
                                route       route (r10)
==============================  ==========  ==========
Setup WNS, slow                 -53.5 ps    -37.0 ps
Setup TNS                       -0.12 ns    -0.076 ns
Hold WNS, slow                  +6.0 ps     -24.8 ps
Hold WNS, fast                  -17.6 ps    -25.2 ps
Hold TNS                        -0.25 ns    -0.084 ns
==============================  ==========  ==========

The worst setup endpoint is still the ray stage field of r09
(``gen_ray_stage[1].fields_q[54]``, -37.0 ps), then four write-data pins of pyramid 1
(``wd_in[168]`` -22.5 ps, ``wd_in[170]``, ``[172]``, ``[169]``). The hold misses are a
few scan inputs of context entries, ``clock_running``, ``u_cmd_ctrl.event_seen[3]`` and
the hit port registers of r09 (-2.9 ps at FF now).

Whole sign-off run
------------------

``signoff run signoff/raycaster.toml --record`` on this final database and GDS, with
the tree at commit 69645bd, took 1,847 s and ended::

    SIGNOFF FAIL raycaster (not signed off): 24 passed; failed: routing, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failing items by check: slack 7 (setup in ``func`` at SS, hold in both modes at every
corner), electrical 5 (slew at SS and FF in both modes, unbuffered ``scan_in`` ports),
clocks 2 (clock pin slew at TT in both modes), routing 1 (M4 spacing). Their lines,
the worst setup and hold paths and the router's markers are in ``r10_excerpts.txt``.
Each item now has a row in ``signoff/pending``; the run itself came before those rows,
so its verdict is FAIL, not OPEN. With the rows in place, ``signoff run --only
slack,electrical,clocks`` on the same database printed OPEN for all three checks
(SIGNOFF PARTIAL); routing was not run again. ``record`` wrote 19 figures to ``runs/signoff.csv``
for later runs to be held to.

==============================  =========  =========  =========
Slack (sign-off, extracted)     SS         TT         FF
==============================  =========  =========  =========
Setup, ``func``                 -37.0 ps   +134.3 ps  +187.8 ps
Setup, ``shift``                +430.6 ps  +603.7 ps  +695.6 ps
Hold, ``func`` and ``shift``    -20.2 ps   -18.2 ps   -20.0 ps
==============================  =========  =========  =========

Other figures of the run: clock pin slew 129.4 ps at TT (63 of 16,688 pins over 60
ps), port skew 48.3 ps, IR drop 1.03% (7.18 mV), power 82.3 mW at the workload (54.7
mW of it the SRAMs' estimate), DRC 0 markers on 97 of the die's 483 windows beside
54,306 in the rules that stock blocks break, LVS clean with the SRAMs as black boxes,
coverage 99.6% and 99.1%, mutants 90% and 90%, gate-level bench 20 of 20.

The failures and their causes:

- Setup and hold: the global-route repair gave setup up for hold, and nothing has
  repaired the routed database since (the ECO stage did not run). The hold misses are
  port inputs and scan inputs into registers that the tree clocks up to 100 ps after
  the mean arrival, which the port budgets count from (``clock_running`` sits at the
  end of the tree builder's delay-buffer branch for the ungated registers).
- Clock pin slew: the tree builder clustered ray stage 16's registers with the hit
  port registers at the east edge, so one BUFx16f leaf
  (``clkbuf_2_3_0_u_march_loop.gen_ray_stage[16].ray_clk``) drives 18 sinks spread
  over 42 by 49 um.
- Slew: nets repaired against global-route estimates are longer once extracted.
- Port buffers: the flow buffers ports before the scan stitch, and the stitch ties
  five ``scan_in`` ports straight to a flop's scan input (the other twelve got hold
  buffers).
- Routing: the four markers above.

The project's own checks
------------------------

Run with ``make check-... NUM_THREADS=4 ROUTE_THREADS=8 FINAL_FROM=5_route``:

==============================  ===========================================  ======
Check                           Figure                                       Result
==============================  ===========================================  ======
``check-clock-tree`` (SPEF)     insertion 455.7 / 355.1 / 311.7 ps, skew     miss
                                188.5 / 142.3 / 128.7 ps at SS / TT / FF
``check-targets``               SLVT 18.76%, gated 99.75%, slices 0.000 um,  pass
                                start 54.07%, final 57.21%, aspect 1.064
``check-idle-power`` (SPEF)     3.07% at TT (1.129 of 36.773 mW), 12.61% at  pass
                                SS
``check-scan-shift``            17 of 17 chains, 449 s of simulation         pass
``check-reset-xprop``           no unknown control output                    pass
``check-floorplan-final``       0 failures                                   pass
==============================  ===========================================  ======

``check-floorplan-final`` first hung on this database: its count of wire segments
above M7 stopped decoding a wire on opcode 8, which is a rectangle, not the decoder's
end (12), so a wire without a rectangle was decoded for ever. It had only run on
unrouted databases before. With the end opcode it took 70 s, and on a copy of the
final database with one M8 wire added it failed as it should (``FAIL 3 signal wire
segments above M7``).

The routed picture, ``doc/images/routed.png``, shows M5 to M7 of ``6_final.def``, drawn
by ``flow/routes_image.py`` and reduced with ImageMagick to 600 pixels wide and 32 colours.
