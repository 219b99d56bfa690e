r15: the flow again from an empty build folder, on a new machine
=================================================================

r14's build folder did not survive the change of machine, so r15 starts from an empty
build folder in a clean clone of commit d89d15f (the design, flow and sign-off
configuration of the release commit 5b7d832; later commits changed documents only).
Both ``make`` commands ran in that clone, at that commit, at 8 threads:

.. code-block:: sh

    make route NUM_THREADS=8 ROUTE_THREADS=8      # synthesis to the detailed route
    make signoff NUM_THREADS=8 ROUTE_THREADS=8    # the ECO rounds, final stage, checks

The second command found every stage through ``5_route`` up to date by its content
stamps and went on from the first ECO round. The machine is of the same kind as before
(15 cores, 48 GiB), but its stages run faster.

Stages through the detailed route
---------------------------------

========================  ==========  ==========  =====================================
Stage                     r15         r12         Note
========================  ==========  ==========  =====================================
``1_synth``               62 s        --
``2_floorplan`` to        27 s        --
``3_slices``
``3_global``              623 s       954 s       global placement
``3_stitch``              13 s        --
``3_placed``              166 s       --
``4_cts``                 890 s       --
``5_grt``                 302 s       --
Through ``5_grt``         2,084 s     3,696 s
``5_route``               1,649 s     3,918 s     peak 34.3 GB
Through ``5_route``       3,733 s     7,614 s
========================  ==========  ==========  =====================================

The results are r12's. The global route report gives setup -0.9 ps at SS, hold +3.1 ps
at FF and 98,514 instances, as r12's did. The detailed route's violation counts after
each iteration are r12's, 18,099, 1,657, 849, 16 and 0 (now 10 min 14 s, 11 min 23 s,
3 min 26 s, 1 min 9 s and 3 s), and the routed database's timing from extracted
parasitics (``5_eco_before.rpt``) is r12's: setup +7.3 ps at SS, hold -1.5 ps at FF,
98,514 instances. The route therefore repeats at a fixed thread count across machines
of this kind.

ECO rounds, final stage and checks
----------------------------------

Each ECO round gave the figures of its earlier run, from each pass's extraction (ps):

==================  ==========  ====================  ====================  ==========================
Round               Stage time  Setup at SS           Hold at FF            Earlier run
==================  ==========  ====================  ====================  ==========================
first (``5_eco``)   1,408 s     +7.0                  -1.5                  r12a: +7.0, -1.5 (flow
                                                                            report)
second              1,334 s     +21.94                -6.79                 r12b: +21.9, -6.8
(``5_eco2``)                    (the third round's
                                pass 0)
third, pass 1       --          +21.98                -1.72                 r13: -1.72 after pass 1
                                                                            (73 hold buffers)
third, pass 2       2,204 s     +21.98                +4.44                 r13: +4.44 after pass 2
                    (round)                                                 (1 buffer)
==================  ==========  ====================  ====================  ==========================

Each round's reroute went over the whole die once or twice: the detailed router's
first iteration took 20 min 24 s in the first round, 19 min 22 s in the second and 18
min 52 s in the third round's first pass (peak 36.2 GB), whatever the number of nets
(15, 64 and 161 nets). In r12 and r13 the same passes took 30 to 60 minutes.

The run was stopped by the end of the working session in the fourth ECO round, which had started after 9,012 s. Its build folder
holds every stage up to that point; a later ``make signoff`` at a commit with the same
stage inputs goes on from there, and one whose ECO scripts have changed starts again
at the first changed round.

Time of the whole run
---------------------

From r15's stage times, and r14's passes for the rounds not yet run here (fourth round
one routed pass, fifth two, sixth none), scaled by the factor of about two that r15
showed on every routed pass: r15 reached the end of the third round after about 9,000 s
of running time (both ``make`` commands, with the extraction and report sessions around
the stages), the fourth to sixth rounds take about 1.5 hours, the final stage about 4
minutes, and the own checks, views and sign-off run, one after another, about 1.2 to
2.3 hours (r14's 2.3 hours, not yet measured on this machine). The whole
``make signoff`` so takes about 5 to 6.5 hours here: inside a working session of 8
hours, not inside its 6 hours before a landing. Folding the ECO rounds into one or
two routed passes would take about 1.5 hours off.
