r22: release 1.3 from a clean checkout
======================================

Run r22 is one ``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` in a clean clone of
commit 0784947 with an empty build folder, on the machine of 15 cores and 48 GiB. It
ended after 10,714 s (2 h 59 min) with exit status 0: every stage ran, every own check
passed, the views were built and read back, and its sign-off run gave **SIGNOFF PASS**.
The release run ``signoff run signoff/raycaster.toml --release`` on its final database
at the same commit gave **SIGNOFF PASS** too (29 checks passed, record 21 of 21, the
lock compared; nothing to judge for frozen, antenna, rebuilt, levels, faults), in
1,820 s. The core clock tree met skew and insertion at its own stage and after the
route, with no clock change after the route, and the ECO ended after one routed pass.

For most of its length r22 shared the machine with trial runs and, for an hour, with
a second clean run (r23, at ecbfada, stopped after its balance stage gave 27.7 ps of
spread at SS against r22's 22.4 ps), so its stage times are longer than r19's.

What changed from r19
---------------------

Commits 4fa7b9f and 0784947 hold the gate clones' register clock pin slew to 72 ps at
SS, against the global route's estimate in the balance stage (record r21). The balance
undoes any weaker size that breaks the limit and keeps the present size as the
clone's floor, and the slew steps and the balance alternate so that the balance comes
last. A clone may take three lift buffers.

Clock tree
----------

``check/clock_tree.py``, in ps (SS / TT / FF):

=============================================  ======================  ====================
Database                                       Skew                    Insertion
=============================================  ======================  ====================
Tree stage, placement estimates (r19)          76.3 / 67.6 / 69.9      336.1 / 272.8 / 242.8
Tree stage, placement estimates                77.0 / 68.6 / 69.9      336.1 / 272.8 / 242.8
Routed, ECO's first extraction (r19)           79.2 / 70.9 / 77.2      327.8 / 261.4 / 231.8
Routed, ECO's first extraction                 76.1 / 66.5 / 71.8      316.7 / 258.7 / 229.7
Final (``6_final.odb`` and SPEF)               **76.0 / 66.6 / 71.7**  316.7 / 258.9 / 229.7
=============================================  ======================  ====================

The tree stage stepped no clone for slew, and the balance stage stepped 20 and then
none. The flow's own arrivals at SS::

    clock balanced, with the global route's offsets at SS: slow insertion 289.5 to 311.8 ps, spread 22.4 ps
    clock global route: slow insertion 289.5 to 315.0 ps, spread 25.5 ps
    clock global route: fast insertion 184.2 to 228.0 ps, spread 43.7 ps

At the second global route the earliest registers at SS are behind the stand-in
``clkreg_31`` and the latest behind two small sample-stage clones with lift buffers
(``gen_sample_stage[10]`` and ``[11]``), which are the latest at FF as well. The
worst register clock pin slew at TT is 56.3 ps in sign-off (r19: 69.8 ps), at
``u_fill_unit.entry_data[894]``, behind an ``ICGx1`` SLVT clone of two registers, and
no pin is over 60 ps.

Stages
------

==============  ========  ====================================================
Stage           Time      Result
==============  ========  ====================================================
1_synth         71 s      84,292 cells, ``1_synth.v`` identical to r19's
3_global        608 s
4_cts           1,356 s   setup -0.1 ps at SS, hold +4.8 ps at FF
5_balance       644 s     20 slew steps, spread 22.4 ps at SS
5_grt           494 s     setup -7.1 ps at SS, hold -0.6 ps at FF, no overflow
5_route         2,183 s   17,350, 1,728, 813, 14, 1, 1, 0 violations
5_eco           1,808 s   one routed pass (below)
6_final         134 s     330,818 instances
==============  ========  ====================================================

The ECO's first extraction read setup +31.7 ps at SS and hold -3.8 ps at FF with 43
slew pins, so one pass ran: 762 cells placed anew, 1,511 nets rerouted, then setup
+30.9 ps at SS, hold +16.2 ps at SS and +10.5 ps at FF, no slew pin, which met every
floor.

Sign-off
--------

Release run on the final database, in ps (SS / TT / FF):

================  ==========================  ==========================
Check             ``func``                    ``shift``
================  ==========================  ==========================
Setup WNS         +43.3 / +146.1 / +194.0     +695.3 / +796.3 / +851.1
Hold WNS          +5.5 / +5.0 / +5.4          +5.5 / +5.0 / +5.4
================  ==========================  ==========================

The worst setup path at SS starts at ``ray_valid`` (into a context clone's enable), and
the round-robin issue path of ``u_scheduler`` is not among the worst, so it has more
than 43 ps and no retiming was needed. The worst hold paths at every corner are scan
inputs into scan flops (``scan_in[7]`` at SS and TT, ``scan_in[0]`` at FF), which the
flow's own hold report does not count, since its constraints leave the scan ports
without the tester's budgets. Their 5.0 ps is the thinnest margin of the release.
Other figures: clock pin slew 56.3 ps at TT, worst data slew 303.8 ps at SS (limit
320), IR drop 1.03% on VDD and 0.74% on VSS, 78.6 mW at the workload (54.7 mW of it
the SRAMs' estimate), clock port skew 15.2 ps at most (limit 50 ps), 0 routing
violations, LVS clean.

Own checks: floorplan and chains, scan shift (17 of 17 chains), reset X-propagation,
clock tree, targets (SLVT 17.80% of 93,170 cells, gated 99.75%, slices 0.000 um,
utilization 54.07% at the start and 56.45% final) and idle power (2.55% at TT, 9.92%
at SS) all passed.

Views
-----

``make views`` inside the run built and read back every view. The Liberty models
against the derated flat block, in ps, with no exception and no failure (the
integration notes give the ports):

======  ===============  ===============  ===============  ===============
Corner  Input setup      Input hold       Output setup     Output hold
======  ===============  ===============  ===============  ===============
SS      0.00 / 0.00      0.00 / 0.00      +1.12 / -0.01    +0.02 / -0.68
FF      0.00 / 0.00      0.00 / 0.00      +0.68 / -0.01    +0.01 / -0.55
======  ===============  ===============  ===============  ===============

Positive is optimistic (the model's slack above the block's), negative pessimistic.

What went unchecked
-------------------

The run repeats on this machine at a fixed thread count; on another machine the
detailed route and what follows can differ (a rerun of release 1.2 did). The skew at
SS has 4.0 ps of margin and hold 5.0 ps at TT, so such a rerun can come closer to the
limits than r22.
