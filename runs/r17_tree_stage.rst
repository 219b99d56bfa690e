r17: the tree balanced at its own stage, and one ECO stage
===========================================================

Release 1.2's tree met the skew limit only after three clock rounds after the route.
Its tree stage's own estimate (``check/clock_tree.py --estimate`` on ``4_cts.odb``, with
derates) read 89.4, 80.0 and 77.7 ps of skew at SS, TT and FF. Two causes were known:
a gate clone's delay grows with its load (about 22 ps for one register and 54 ps for 32
at SS below the same leaf), and some leaf nets spanned up to 107 um, so clones far from
their leaf buffer came 30 ps or more late with 110 to 130 ps of clock pin slew.

These runs tried the tree stage alone on release 1.2's placed database
(``3_placed.odb`` of run r16), each up to the tree's database before repair
(``4_cts_tree.odb``) and then the check with placement estimates. A run of the tree
takes about 15 minutes at 6 to 8 threads, and some were restarted from a database saved
after the trunk was balanced. The new ECO stage was tried on r16's routed database.

The check's late arrivals at SS run about 8% above the flow's own and its early ones
about 8% below. With about 320 ps of insertion, about 50 ps of the 80 ps of skew goes to
the derates, and the flow's own latest arrival must stay under about 324 ps for 350 ps
of insertion. Every trial below was judged against that.

Trials
------

Arrivals are the flow's own at SS (``clock`` lines of the log). Check figures are skew
and insertion at SS / TT / FF.

=====  ==============================================  =======================  ========================
Trial  Change                                          Flow arrivals at SS      Check
=====  ==============================================  =======================  ========================
t1     clones of 16 within 24 um, ``BUFx16f`` leaves,  304.6 to 344.4 after     skew 92.8 / 81.5 / 86.6,
       clones sized toward the median                  the clones               insertion 372.3 / 304.0 /
                                                                                270.2
e1     leaves halved above 36 um (139 leaves)          built 99th percentile    not run, dropped
                                                       355 (level-2 buffers
                                                       overloaded)
v3a    clones shared evenly, 32 within 28 um,          built latest 344.2       not run
       ``BUFx12f`` leaves, centroids
v3b    v3a with every tree cell at its loads'          built latest 325.9,      skew 100.2 / 86.4 / 80.7,
       bounding box centre, leaves by their latest     after the clones 322.1   insertion 348.8 / 282.8 /
       register, clones toward the 90th percentile                              250.1
v4     clones of 24, clock pin slew guard of 70 ps     earliest 280.0           skew 93.4 / 75.6 / 75.5,
       at SS, one lift buffer, early branch in         (stand-ins), latest      insertion 353.2 / 286.6 /
       clusters                                        327.2                    253.9
v5     v4 with siblings by the 98th percentile         latest 327.6,            dropped
                                                       unchanged
g6     late clones split in two                        latest 335.6             dropped
v7     trunk all ``BUFx24`` above the leaves           built median 309.6,      dropped
                                                       latest 342.9
v8     v3b with the slew guard, lift buffers for       284.9 to 326.4           skew 84.5 / 74.5 / 71.3,
       clones and stand-ins, early branch clusters                              insertion 348.4 / 282.3 /
                                                                                249.7
g9     v8 with up to two lifts a clone, the early      291.2 to 321.6           skew 77.5 / 68.8 / 74.8,
       branch's chain by its latest register and its                            insertion 348.1 / 282.3 /
       cluster buffers sized to the aim                                         249.7, PASS
=====  ==============================================  =======================  ========================

The bounding-box centre gave the largest single gain: the built tree's latest register
came 18 ps earlier than at the centroid. Larger trunk buffers came out later, because
their inputs load the long trunk nets, and splitting the latest clones loaded their
leaves and made the tail later too. In t1 the clones were sized toward the median, and
since no size is faster than ``ICGx4`` below the same leaf, the late clones stayed
late. The aim moved to the 90th percentile, fixed when the sizing starts (in the first
form it was measured again each round and climbed).

The review of the plan (design review, section Release 1.3 tree review) showed that
without a slew guard the sizing would take ``ICGx1`` on clones of 16 registers (172 ps
of clock pin slew at SS), that gates of one to five registers cannot be slowed enough
by size, and that one ``BUFx2`` drove the nine early-branch flops with 107 ps of slew at
TT. Trials v4 to g9 carry those fixes. In g9 the clones took 692 lift buffers and the
stand-ins 45. From ``g9``'s log::

    clock: gate clones up to 41.1 ps off 308.9 ps, 1113 of 1211 changed, 350 lift buffers
    clock: gate clones up to 16.8 ps off 308.9 ps, 549 of 1211 changed, 572 lift buffers
    clock: gate clones up to 18.3 ps off 308.9 ps, 426 of 1211 changed, 692 lift buffers
    clock tree: slow insertion 291.2 to 321.6 ps, spread 30.4 ps over 15265 sinks
    clock tree: fast insertion 186.3 to 231.0 ps, spread 44.6 ps over 15265 sinks

The sizing does not settle: each round still changes about 400 clones, because a lift
or a new size changes its leaf's load and so its siblings. The earliest arrivals at FF
are the early branch's flops (186.3 ps against 199.1 ps at the 1% point), whose
``BUFx2`` chain speeds up more than the trunk from SS to FF. Insertion at SS is 1.9 ps
under its limit in the estimate. These are open.

One ECO stage
-------------

The new ECO stage ran on r16's routed database (``5_route.odb``, router threads 8).
The extraction of the routed database read setup +7.34 ps at SS and hold -1.54 ps at FF,
with 65 data pins within 10 ps of the slew limit. One pass repaired 8 slew nets, 7
setup endpoints (4 resizes, 4 buffers) and 1,221 hold endpoints below the 12 ps margin
(325 hold buffers), placed 1,017 cells anew and rerouted 2,019 nets. One pin lost its
access point (DRT-1231), and its net was rerouted with the rest. After the pass's
extraction::

    eco: pass 1 figures setup_slow 35.44 hold_slow 14.58 setup_fast 198.49 hold_fast 8.90 slow_clock_drivers 5 slew_pins 0

Every floor was met, so the stage ended after one pass, in 3,009 s, against 11,251 s for
release 1.2's six rounds. The five clock drivers over 74 ps at SS belong to release 1.2's
tree and were left as they were, since the stage changes no clock cell. This run was a
trial of the script only: its database has release 1.2's tree and is not used further.
