r16: one ``make signoff`` from a clean checkout
===============================================

r15's build folder did not survive the change of machine either, so r16 started again
from nothing: a clean clone of commit 7dbc800, an empty build folder, and one command in
that clone, at that commit:

.. code-block:: sh

    make signoff NUM_THREADS=8 ROUTE_THREADS=8

Commit 7dbc800 has the design, flow and sign-off configuration of the release commit
5b7d832, with one change to the ``Makefile``: ``make signoff`` now starts the whole
sign-off run in the background as soon as the GDS exists and runs the own checks and
then the views beside it (``doc/flow.rst``, section Sign-off). No stage input changed.
The machine is r15's kind (15 cores, 48 GiB). No stage came from an earlier run, no
stage was started by hand, and the final stage took the default ``FINAL_FROM``
(``5_eco6``). A first start at 7dbc800's parent was stopped during synthesis, a minute
in, to take that change; the folder was emptied and the command above started at
17:34 and ended at 21:54 with exit status 0: **4 h 20 min** (15,581 s) in all.

Afterwards, on the same database and at the same commit:

.. code-block:: sh

    signoff run signoff/raycaster.toml --release --out /var/cache/r16_release
    signoff run signoff/raycaster.toml --only drc --seed N --out /var/cache/r16_drc_seedN   # N = 1 to 6

Short excerpts of every log and report named here are in ``runs/r16_excerpts.txt``.

Stages
------

========================  ==========  ==========  =====================================
Stage                     r16         r15         Note
========================  ==========  ==========  =====================================
``1_synth`` to            636 s       725 s       global placement 537 s
``3_stitch``
``3_placed``              149 s       166 s
``4_cts``                 871 s       890 s
``5_grt``                 319 s       302 s
``5_route``               1,825 s     1,649 s     peak 34.0 GB, 29 min 03 s in the router
``5_eco``                 1,274 s     1,408 s     one routed pass
``5_eco2``                1,315 s     1,334 s     one routed pass
``5_eco3``                2,051 s     2,204 s     two routed passes
``5_eco4``                1,396 s     --          one routed pass
``5_eco5``                3,096 s     --          two routed passes
``5_eco6``                119 s       --          no route
``6_final`` and GDS       about 3     --          131 s for the stage
                          min
Sign-off run, own checks  about 36    --          sign-off run about 18 min beside own
and views                 min                     checks 18 min, then views 18 min
========================  ==========  ==========  =====================================

Every stage gave the figures of its earlier run: global route setup -0.9 ps at SS, hold
+3.1 ps at FF, 98,514 instances (r12); detailed route violations after each iteration
18,099, 1,657, 849, 16 and 0 (r12); routed timing from extraction +7.3 ps setup at SS
and -1.5 ps hold at FF (r12); the third round's passes -6.79, -1.72 and +4.44 ps of hold
at FF (r13); the fourth round's pass 17.66 ps setup at SS and -13.79 ps hold at FF; the
fifth round's plans of 216 and 11 changes, with 24.97 ps setup at SS and 5.93 ps hold at
FF after its second pass (r14: 216 + 11 changes); the sixth round's three drivers
swapped to SLVT (r14: three); and the final stage's 328,055 instances, setup +25.0 ps at
SS and hold +4.8 ps at FF (r14). The routed database of r14 therefore comes again from
the committed files alone, with no hand step: the fourth round's one pass, which r14
had taken from r13's run by hand, now ran as the flow's own stage and gave the same
database, as the later rounds' identical figures show. The layout picture drawn from
r16's ``6_final.def`` by ``flow/routes_image.py`` and reduced as the README's picture
differs from that picture (r14's) in no pixel (ImageMagick ``compare -metric AE``: 0).

Sign-off
--------

``make signoff``'s own sign-off run: **SIGNOFF PASS**, 29 checks passed, record 21 of
21; not applicable: frozen, antenna, rebuilt, levels, faults.

The release run, ``--release`` on the same database at 7dbc800: **SIGNOFF PASS**, 29
checks passed, record 21 of 21, not applicable as above.

Both give r14's figures: setup WNS in ``func`` +24.97 / +139.03 / +191.90 ps and in
``shift`` +668.63 / +778.20 / +838.02 ps at SS / TT / FF; hold WNS +14.26 / +10.35 /
+5.42 ps in both modes; register clock pin slew 55.78 ps at TT; worst slew 312.2 ps at
SS (``balance_clone_177/SE``, limit 320); IR drop 1.20% on VDD and 1.13% on VSS; power
77.89 mW, the SRAMs' share an estimate; coverage 99.6% of lines and 99.1% of branches;
mutants 27 of 30 and 18 of 20 caught (survivors as in ``tb/README.rst``). The figures
that the record check compares equal ``runs/signoff.csv`` (written by r14's
``--record`` run) to its rounding, so no ``--record`` run was made.

DRC: every run samples 97 of the die's 483 windows. The sign-off run and the release run
used the default draw; six further draws (``--only drc --seed 1`` to ``--seed 6``) were
run on the same GDS, with the results below. How far the seven draws overlap was not
counted, so the share of the die that was checked is not known (the seven draws are 679
window runs, repeats included, on a die of 483 windows).

===============================  ==========  ==========  =================================
Draw                             Verdict     Time        Markers in rules that stock blocks
                                                         break too (not judged)
===============================  ==========  ==========  =================================
default (sign-off and release    pass        in the run  54,956 in 16 rules
runs)
``--seed 1``                     pass        632 s       55,970 in 15 rules
``--seed 2``                     pass        579 s       55,919 in 16 rules
``--seed 3``                     pass        346 s       55,598 in 15 rules
``--seed 4``                     pass        309 s       55,174 in 15 rules
``--seed 5``                     pass        283 s       52,165 in 14 rules
``--seed 6``                     pass        284 s       53,486 in 16 rules
===============================  ==========  ==========  =================================

Each draw ran the deck on 97 of the die's 483 windows. The first draws ran slower while
the views and the release run shared the machine.

Own checks
----------

All pass, on r16's ``6_final.odb``, ``6_final.v`` and ``6_final.spef``:

================================  ==========================================================
Check                             r16
================================  ==========================================================
Clock tree (``check/clock_tree``) insertion 336.8 / 274.8 / 244.3 ps and skew 74.7 / 69.8 /
                                  70.7 ps at SS / TT / FF (limits 350 and 80 ps)
Targets (``check/targets.tcl``)   SLVT 17.32% (16,002 of 92,365); gated flops 99.75% (16,647
                                  of 16,688); slice registers 0.000 um from their sites;
                                  utilization 54.07% at the start, 56.47% final
Idle power                        2.73% of full load at TT, 10.50% at SS (limit 15% at TT)
Scan shift                        17 of 17 chains flushed
Reset, four-state                 no unknown control output
Floorplan and chains, final       0 failures
================================  ==========================================================

Views
-----

``make views`` (inside ``make signoff``) built every view from r16's final files and
read each back: LEF abstract (24 s, read back by OpenROAD), netlists with and without
physical cells and SPEF (netlist with SPEF against the database 0.000 ps at SS and FF;
the netlist with physical cells read back at SS), the SDC of each mode at SS and FF,
the Liberty models at SS and FF, and the GDS (read by KLayout). The largest Liberty
against flat-block differences, both without derates (model slack less flat slack), are
r14's: SS input setup +6.42 ps (``ray_data[45]``), input hold -5.55 ps, output setup
+1.89 ps; FF +2.52, -2.46 and +1.43 ps. Against the derated block they reach 41.25 ps
(SS) and 26.22 ps (FF); output hold is not modelled (the model's one delay per output
is the longest path, 483.26 ps above the flat shortest path at SS).

Memory
------

The ECO rounds peaked at 35.2 to 37.4 GB (the router's own figures). At the end of the
target the sign-off run, the own checks and the views side by side used at most 26.6 GB
of the machine's memory (``free`` sampled each minute; 29.1 GB once the release run and
the DRC draws had started beside the views).

What this run does not show
---------------------------

- The run is one machine's: the figures repeat at 8 threads on machines of this kind
  (r12 to r16), not at other thread counts.
- Four hours twenty minutes fits a working session of eight hours, and its six hours
  before a landing with about one and a half hours to spare. Six of the seven routed ECO passes
  take 20 to 30 minutes each for 6 to 161 nets; folding the rounds would save about an
  hour and would change the database, so it was not done.
