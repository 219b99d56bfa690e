r21: the clone slew limit against the global route, and the balance that followed
==================================================================================

Run r19 met skew after the route but failed sign-off's clock pin slew at TT on nine
small gate clones (69.8 ps against 60 ps). Run r20 stepped every clone over 75 ps at SS
(placement estimate) up a size and routed a tree that missed skew at SS (88.7 ps).
Run r21 is the next attempt, a clean-checkout ``make signoff NUM_THREADS=8
ROUTE_THREADS=8`` at commit 4fa7b9f. It was stopped after its balance stage, because
the balanced tree's spread at SS was twice r19's. The trials beside it on r19's and
r21's tree-stage databases are described here too.

Slew limit
----------

We compared three estimates of every register clock pin behind a gate clone on r19's
databases: the placement estimate at SS on ``5_balance.odb``, the global route's
estimate at SS on the same database, and sign-off's extracted SPEF at SS and TT on
``6_final.odb``. Per clone (the worst of its registers):

==========================================  =============  ==================
Ratio, over clones with a routed slew       Smallest       Largest
over 50 ps at TT
==========================================  =============  ==================
Routed at TT / global route at SS           0.70           0.834 (ICGx1, 4)
Routed at SS / global route at SS           0.82           1.21
Routed at SS / placement estimate at SS     0.84           1.42
==========================================  =============  ==================

The placement estimate misses the wires of small, spread clones by up to 42%, so no
limit on it holds 60 ps at TT without stepping most clones. On the global route's
estimate, 72 ps at SS keeps 60 ps at TT at the largest ratio (0.834 x 72 = 60), and on
r19 it would have flagged every clone that sign-off failed. Registers behind clones
with a routed slew of 60 ps or more at TT had 1.44 to 1.49 times that at SS, while
wire-dominated clones of 32 registers had 1.27. Commit 4fa7b9f holds the limit in the
balance stage against each register's slew plus its difference between the two
estimates, as the arrivals are, and at the tree stage against the placement estimate,
and lets a clone take a third lift buffer.

The balance stage
-----------------

The balance stage's log, in the flow's own arrivals (SS, no derates):

=================================  ===========  ========================  =============
Run, tree-stage database           Slew steps   Balanced range (ps)       Spread (ps)
=================================  ===========  ========================  =============
r19, r19's (no slew limit)         --           291.0 to 310.0            19.0
t7, r19's, at 4fa7b9f              147 + 7      289.8 to 308.7            19.0
r21, r21's, at 4fa7b9f             167 + 21     276.3 to 315.3            39.0
t8, r21's, at 0784947              26 + 0       284.2 to 315.3            31.1
t9, r21's, at ecbfada              26 + 0       286.4 to 315.3            28.8
t10, r19's, at ecbfada             40 + 0       290.0 to 308.6            18.6
r22, r22's, at 0784947             20 + 0       289.5 to 311.8            22.4
=================================  ===========  ========================  =============

The tree stage of r21 gave 77.4 / 68.1 / 69.9 ps of skew and 336.1 / 272.8 / 242.8 ps of
insertion (SS / TT / FF, ``4_cts_clock.rpt``), within its limits and close to r19's
76.3 / 67.6 / 69.9 ps, and stepped 48 clones for slew. Its balance stage then stepped
167 clones, balanced, and stepped 21 more with no balance after them. The earliest
registers (276.3 ps) sat behind context-file clones of eight registers that the steps
had taken to ``ICGx5`` LVT. The cause was twofold. The balance could choose a weaker
size than the one that met the limit, because a size's slew came from the table and
the floor of a stepped clone was not kept from one stage to the next, so every step
round found new clones. And the last step round came after the last balance.

Commit 0784947 makes the balance undo any weaker size that breaks the limit on the
clone's own registers, which then becomes its floor, and alternates the steps and the
balance up to three times, so that the balance comes last. On r21's tree-stage
database (trial t8) the steps fell to 26 and the spread to 31.1 ps, still well over
r19's. In t8 the latest registers are behind a fill-unit clone at ``ICGx5`` SLVT with no
lift, which the global route puts 13 ps later than the placement estimate, so no gate
size brings it in, and the earliest behind hit-unit clones that the last balance round
left 17 ps early.

Commit ecbfada gives a size undone for slew the lift count that best meets the aim, and
runs three balance rounds after each step round. On r21's tree-stage database (t9) the
spread fell to 28.8 ps, and on r19's (t10) it stayed at r19's 18.6 ps with 40 clones
stepped, so the balance stage now holds the slew limit without widening a tree like
r19's. r21's tree stage had stepped 48 clones on placement estimates, with no check of
the slew after a weaker size, and left a tree that no balance brought back to r19's
spread. Run r22 (clean checkout at 0784947) stepped no clone at its tree stage, and its
balance stage, 20 steps, gave 22.4 ps (record r22). Run r23, a clean checkout at ecbfada
started as a second chance beside r22, balanced its own tree to 288.6 to 316.3 ps
(27.7 ps) with 17 steps and was stopped there once r22's routed tree had passed. The
change of ecbfada therefore did not help on a tree of its own tree stage, and it was
reverted, so that main's flow is r22's.

What went unchecked
-------------------

r21 was stopped after 5_balance, so its global and detailed routes, ECO and sign-off
did not run. The trials t7 to t10 ran the balance stage alone, at 4 threads, from the
named tree-stage databases, and were judged on the balance log.
