r19: release 1.3 flow from a clean checkout, and the balance on the global route
=================================================================================

Run r19 is one ``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` in a clean clone of
commit 79db119 with an empty build folder under ``/var/cache``, on the machine of 15
cores and 48 GiB. It ended after 8,130 s (2 h 15 min) with exit status 2: every stage
ran, every own check passed, the views were built and checked, and the sign-off run
gave **SIGNOFF FAIL**, on one group alone (``clocks``: clock pin slew at TT). The
routed core clock tree met skew and insertion at every corner with no clock change
after the route. The trials that led to commit 79db119 ran beside it on release 1.2's
placement and are described at the end.

What changed from r18
---------------------

r18 had shown that the routed tree drifts from the tree stage's estimate branch by
branch: the registers below each leaf moved together (0.33 ps spread within a clone),
by -20.5 to +2.9 ps from one leaf to the next, and the drift came from the trunk's long
wires above the leaves (4.6 ps standard deviation at the leaves' inputs). The global
route's estimates follow part of it (correlation 0.72 over the clones, 2.9 ps left at
the leaves' inputs). Commit 79db119 therefore adds a stage, 5_balance, that routes
globally once, takes each register's difference between the global route's and the
placement estimate as an offset, and balances leaves, clones, stand-ins and the early
branch again with the offsets added (flow description, section Global route). The
tree stage itself got three changes: a stand-in may take a second lift buffer, the
early branch aims at the 95th percentile and stops short of it by at most half a
buffer, and one port buffer drives the 100 um to the root gate.

Clock tree
----------

``check/clock_tree.py`` at each point, in ps (SS / TT / FF):

=============================================  ====================  ====================
Database                                       Skew                  Insertion
=============================================  ====================  ====================
Tree stage, placement estimates (r18)          77.9 / 68.6 / 75.1    347.7 / 282.1 / 249.4
Tree stage, placement estimates                76.3 / 67.6 / 69.9    336.1 / 272.8 / 242.8
Routed, ECO's first extraction (r18)           92.9 / 78.0 / 85.2    348.5 / 280.6 / 251.6
Routed, ECO's first extraction                 79.2 / 70.9 / 77.2    327.8 / 261.4 / 231.8
Final (``6_final.odb`` and SPEF)               **79.0 / 70.8 / 77.1**  327.7 / 261.5 / 231.8
=============================================  ====================  ====================

The balance stage's log, in the flow's own arrivals (no derates)::

    clock placement estimate: slow insertion 281.1 to 313.8 ps, spread 32.7 ps
    clock global route: slow insertion 282.3 to 323.7 ps, spread 41.5 ps
    clock: global route moves the registers by -4.8 to 23.9 ps at SS
    clock balanced, with the global route's offsets at SS: slow insertion 291.0 to 310.0 ps, spread 19.0 ps

and 5_grt's second route read 286.7 to 314.4 ps at SS and 180.3 to 218.4 ps at FF. The
skew at SS is met by 1.0 ps, so a rerun that drifts differently from the detailed
route on can miss it. At FF the earliest registers are the early branch's, whose
delay is all cells (180.3 ps against a first percentile of 196.3 ps at the second
route).

Stages
------

==============  ========  ====================================================
Stage           Time      Result
==============  ========  ====================================================
1_synth         75 s      84,292 cells, netlist as before
3_global        698 s
4_cts           1,345 s   setup +0.7 ps at SS, hold +4.8 ps at FF
5_balance       503 s
5_grt           405 s     setup -10.3 ps at SS, hold +8.9 ps at FF, no overflow
5_route         1,682 s   17,358, 1,631, 832, 27, 0 violations
5_eco           1,381 s   two passes (below)
6_final         100 s     331,027 instances
==============  ========  ====================================================

The ECO's first extraction read setup +18.3 ps at SS and hold -3.5 ps at FF with 42
slew pins, so a pass ran: 851 cells placed anew, 1,696 nets rerouted, then setup
+22.0 ps at SS, hold +26.5 ps at SS and +9.3 ps at FF, no slew pin. That met every
floor, so the stage ended after one routed pass, 1,381 s from the routed database
(r18: about 70 minutes over two passes).

Sign-off
--------

The sign-off run inside ``make signoff`` passed 27 groups and failed ``clocks``:
clock pin slew at TT was 69.8 ps at ``u_march_loop.u_position.valid_p`` against 60 ps,
with 63 of 16,688 register clock pins over, in both modes. Every pin over is driven by
a gate clone of small size, which the balance chose from its size table:

===============================================  =================  =====  ========
Clone                                            Size               Loads  TT, ps
===============================================  =================  =====  ========
``u_march_loop.control_gate.gate``               ICGx1 SLVT         5      69.8
``u_context.gen_entry[10].static_gate.gate_3``   ICGx1 SLVT         7      68.2
``u_context.gen_entry[2].dynamic_gate.gate_4``   ICGx2 LVT          12     65.9
``u_fill_unit ... g_lane[2].u_lane_gate.gate_4`` ICGx1 SLVT         4      64.0
===============================================  =================  =====  ========

and five more of the same kinds. The table measures the slew at one register of up to
three clones of each count (67 ps at SS for ICGx1 at five registers), where clones of
the same count that spread wider reach about 100 ps at SS (the ratio of SS to TT slew
on these pins is 1.44 to 1.49). Commit c150b7f measures every clone's own registers
after the balance, steps each clone whose slew at SS is over 75 ps up a size, keeps
that size as its floor and balances the clones again. On r19's tree-stage database the
balance stage then stepped 51 clones, rebalanced, and stepped 4 more, with the spread
at SS 17.5 ps against 19.0 ps before.

Setup and hold passed in both modes at every corner (func: setup +22.2 / +136.4 /
+192.3 ps and hold +26.6 / +17.3 / +10.5 ps at SS / TT / FF). The round-robin issue path
of finding 8 (``u_scheduler.last_issue_q[0]`` into the position unit) is not the worst
path at SS, so it has at least 22.2 ps and no retiming was needed. The lock was not
compared in this run (N/A). Own checks: floorplan, scan shift, reset X-propagation,
clock tree, targets, idle power (2.51% at TT, 9.87% at SS) all passed.

Views
-----

``make views`` inside the run built and read back every view. The Liberty models
against the derated flat block, model minus flat slack (positive where the model is
optimistic), with no exception and no failure:

======  ===============  ===============  ===============  ===============
Corner  Input setup      Input hold       Output setup     Output hold
======  ===============  ===============  ===============  ===============
SS      0.00 / -0.00     0.00 / -0.00     +1.14 / -0.02    +0.02 / -0.72
FF      0.00 / -0.00     0.00 / -0.00     +0.69 / -0.01    +0.01 / -0.55
======  ===============  ===============  ===============  ===============

Trials on release 1.2's placement
---------------------------------

These ran from build 7's databases with the scripts of the commit under test, four
threads each, while r19 ran.

* **Global route as a predictor.** On r18's tree, the global route's estimate against
  the routed one had a per-register standard deviation of 4.4 ps, against 6.1 ps for
  the placement estimate. Taking each register's difference out, on r18's data alone,
  would have cut the routed skew at SS from 92.9 to about 83 ps.
* **EST-0104.** The first balance inside the global route stage stopped at the repair
  with ``[ERROR EST-0104] inconsistent parasitics state``. A small session showed the
  cause: any ``est::estimate_parasitic_net`` in the session (each resize of the
  balance calls it) makes a later ``repair_design`` under global route estimates stop
  so, whatever runs in between. The balance therefore became a stage of its own.
* **Balance on the global route (trial g4, r18's tree).** 791 s; global route spread at
  SS from 41.0 to 26.9 ps. Routed through the detailed router's first iteration only
  and extracted: skew 85.0 / 73.2 / 74.6 ps and insertion 342.4 / 276.5 / 242.1 ps at
  SS / TT / FF, against r18's 92.9 / 78.0 / 85.2 ps.
* **Tree stage changes.** Two lifts for stand-ins raised the earliest register at SS
  from 290.5 to 294.4 ps (flow arrivals). Aimed at the 99th percentile, the early
  branch overshot to 327 ps and became the latest at SS, so it aims at the 95th and
  stops half a buffer short. One port buffer in place of two took 13.7 ps off every
  register at SS and 6.8 ps at FF.
* **Layer resistance and capacitance.** A fit of the extraction over the routed
  database of g4 (36,351 signal nets, per-layer length against the SPEF) gave wire
  capacitance 0.86 to 0.95 of the platform's values on M2 to M6 and 1.36 on M7, and
  resistance 0.66 to 0.96. With fitted values, the global route's estimate lost its
  mean offset (-19.5 to -1.9 ps) but not its spread (4.6 to 4.1 ps per register, 16.4
  to 14.8 ps across leaves), so the drift is in each net's own route and neighbours,
  and the values were not taken.
* **Double spacing on the trunk (trial t6).** ``create_ndr`` with twice the spacing on
  M4 to M7 for the 87 port, trunk and leaf nets changed nothing at the tree stage,
  whose estimate does not see it, and widened the global route's spread at SS after the
  balance to 34.7 ps, against 27.6 ps without it (trial t5, the same scripts without
  the rule, which repeated r19's tree and balance figures exactly at four threads). It
  was not routed and not taken.

Run r20, the same command at c150b7f, stepped 30 clones at the tree stage and 116 at
the balance stage, whose spread at SS on the global route then read 39.7 ps (r19:
27.6 ps), with ``ICGx5`` LVT clones of the context file earliest. Its routed tree
(ECO's first extraction) read 88.7, 72.5 and 70.7 ps of skew at SS, TT and FF, a miss
at SS. The 75 ps at SS is stricter than sign-off's 60 ps at TT needs (about 86 to
89 ps at SS by the measured ratio), and two lift buffers cannot slow a stepped clone
back. r20 was stopped with the session before its ECO ended.

Not done in this run: the release run, DRC draws on the new GDS, and the integration
notes' figures, all of which wait for a run that passes.
