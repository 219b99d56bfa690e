r14: clock trim and slew rounds after the fourth ECO round, and the release run
===============================================================================

r14 continues r13 in the same build folder, at 8 threads. Its stages up to the third
ECO round are r13's (``5_eco3.odb``, stages through the second round from r12).

Fourth round, one pass
----------------------

The fourth round (``flow/eco_balance.tcl``) now stops after one routed and extracted
pass and leaves its database with that pass's SPEF (``5_eco4.odb``, ``5_eco4.spef``).
Its database in r14 is the first pass of r13's second run of the round
(``5_eco4_pass1.odb`` and ``.spef``, copied to those names), which is what the
one-pass round writes: the commands up to that pass are the same, and that run used the
committed scripts of commit 45be75f (its content stamp matched them). The stamp of
``5_eco4`` was then written by hand from the new script, so that ``make`` would not
route the pass again. r13's record gives the pass: 23 clones split, 181 leaves
delayed, 350 hold buffers, 1,126 nets rerouted with 0 markers in 42 min, skew 95.3,
79.6 and 73.9 ps at SS, TT and FF.

Why the pass missed its plan at SS: the latest register, ``coarse_q[141]`` at 353.2 ps,
sits behind ``balance_delay_203``, a ``BUFx2`` that the plan's second step put behind
``balance_clone_201``, a clone that its first step had split off ``coarse_gate.gate``.
The clone's net was timed from its half perimeter and looked early; routed, the clone
and the buffer together came out 21 ps later than planned. The other late groups are
gate clones of 20 to 32 registers on trunk nets whose gate clock pins see 55 to 99 ps
of slew, and balance buffers whose routed nets came out longer than estimated (333 to
347 ps).

Fifth round
-----------

``flow/eco_trim.tcl`` (stage ``5_eco5``) plans from the extracted wires instead
(``flow/eco_trim_plan.tcl``, described in the flow description, section ECO), and
changes only what the SPEF still times: cell sizes, threshold voltages, and the removal
of a balance buffer. Before the round ran, the plan was applied to the fourth round's
database outside ``make`` and ``check/clock_tree.py`` was run on the result with the
fourth round's SPEF at each corner (the removed buffer's net had no parasitics, which
the check reported as a miss):

==================  ==============  ==============  ==============
Plan on 5_eco4      SS              TT              FF
==================  ==============  ==============  ==============
Skew                74.7 ps         66.3 ps         68.6 ps
Insertion           336.7 ps        271.3 ps        240.4 ps
Earliest register   262.0 ps        204.9 ps        171.8 ps
==================  ==============  ==============  ==============

Two earlier forms of the plan were tried the same way, in STA at SS alone, and
dropped. Sizing up the drivers of late groups only took ``balance_delay_203`` up to
``BUFx24`` and left it at 342.8 ps, since the clone above it was late by itself; the
plan now takes such a buffer out. Sizing early leaves down made them earlier, not later
(earliest register 251.3 ps), since a smaller gate is faster with a few registers. The
latest register cannot come below about 336.7 ps by sizing: the gate clones of 32
registers on ``clktree3_118`` and ``clktree3_131`` are at the largest gate (``ICGx5``)
below ``BUFx24`` and ``BUFx16f`` trunk buffers. The window therefore moves up at its
early edge, where a swap to a slower threshold voltage slows a leaf by a few ps.

The round ran as ``make eco NUM_THREADS=8 ROUTE_THREADS=8`` (6,765 s):

=====  ==================================================  =========  =========  ==========
Pass   Change                                              Hold, FF   Setup, SS  Route
=====  ==================================================  =========  =========  ==========
0      the fourth round's database and SPEF                -13.80 ps  +18.05 ps  --
1      216 planned changes: 200 early leaves to LVT (193   +4.81 ps   +24.27 ps  47 min,
       of them ``ICGx4``) and 7 from LVT to RVT, five                            0 markers
       balance buffers ``BUFx2`` to ``BUFx3`` (one on to
       ``BUFx4f``), one gate to ``ICGx5``, one balance
       buffer out (``balance_delay_203``); no trunk size
       was kept. 28 hold buffers; 34 cells legalized, 70
       nets rerouted
2      11 planned changes (six leaves to LVT, four gates   +5.93 ps   +24.97 ps  49 min,
       to ``ICGx5``, one balance buffer to ``BUFx5``), 9                         0 markers
       hold buffers; 14 cells legalized, 31 nets
       rerouted
3      plan empty, every figure met: round ends            --         --         --
=====  ==================================================  =========  =========  ==========

The figures are the flow's, from each pass's extraction, with hold at SS +13.88 and
+14.26 ps after passes 1 and 2. Pass 2 was not needed for the skew (the plan's own
estimate after pass 1 was 74.5 ps at SS, with the earliest register at 261.7 ps, 0.3 ps
before the early edge), but the round runs while its plan is not empty. Each detailed
route went over the whole die twice, about 24 min an iteration, for 70 and 31 nets, at
a peak of 36.6 GB. One register clock pin driver stayed over the 74 ps aim at SS after
pass 1 and none after pass 2.

The final stage took 354 s (setup +25.0 ps at SS, hold +4.8 ps at FF in its own
report, 328,055 instances with fill).

Note on the run: the script that was to start the final stage after the round named
its target by a relative path, which matches no rule of the Makefile, so ``make`` found
nothing to do, and the own checks, views and sign-off run started at once. The own
checks' ``make`` rebuilt the final stage before its first check, so every own check ran
on the new final database. The sign-off and views runs had started on r13's files; they
were stopped, the GDS was merged by the ``6_final.gds`` recipe's two commands run by
hand, and both were started again on r14's files.

Own checks
----------

On the final database of r14 (after the sixth round) and its SPEF; the same checks on
the fifth round's final database gave the same figures but for the SLVT count (15,999)
and idle power (2.73% and 10.50%):

- ``check/clock_tree.py``: **skew 74.7, 69.8 and 70.7 ps** at SS, TT and FF (limit
  80 ps; r13 98.3, 87.8, 89.2), insertion 336.8, 274.8 and 244.3 ps (limit 350 ps),
  earliest register 262.0, 205.0 and 173.7 ps: pass.
- ``check/targets.tcl``: SLVT 17.32% of cells (16,002 of 92,365), gated flops 99.75%,
  slices 0.000 um, utilization 54.07% at the start and 56.47% final, outline 1.064:
  pass.
- ``check/reset_xprop.py`` and the floorplan and chain check on the final database:
  pass.
- ``check/idle_power.sh``: idle 2.73% of busy at TT and 10.50% at SS: pass.
- ``check/scan_shift.py``: 17 of 17 chains: pass.

Sign-off before the sixth round
-------------------------------

``signoff run signoff/raycaster.toml --record`` on that final database (commit
147e597, with r13's pending row for the skew still listed)::

    FAIL  electrical   11 of 13 items passed, 900 s
            fail slew/func/SS: 14 pins over; worst balance_clone_177/SE 0.3401 ns (at most 0.32), ...
            fail slew/shift/SS: 14 pins over; ...
    SIGNOFF FAIL raycaster (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +24.97 / +139.0 / +191.9 ps (``func``) and
+668.6 / +778.2 / +838.0 ps (``shift``), hold +14.26 / +10.35 / +5.42 ps in both
modes at SS / TT / FF, register clock pin slew 55.8 ps at TT, IR drop 1.20% on VDD,
power 77.9 mW. Its figures are the record in ``runs/signoff.csv`` (commit 33c6c1b).

The 14 pins lie on two nets. ``net9352``, the test-enable net of context entry 10's
clock gates and of 42 scheduler flops, is driven by ``place9353`` (``BUFx5`` LVT) over
45 fF of wire and 58 loads, one of them the fourth round's ``balance_clone_177``. The
enable net of fill-unit entry 1, lane 1, is driven by ``_141066_`` (``AO21x1`` RVT),
and the fourth round's ``balance_clone_36`` joined it. The clock rounds check setup,
hold and clock slew, not the slew of data nets, so none of them saw it.

Sixth round
-----------

The first form of ``flow/eco_slew.tcl`` (stage ``5_eco6``, 304 s, commit c47a1ec)
swapped the drivers of the pins over the limit to SLVT: ``place9353`` and ``_141066_``.
0 pins were over the limit in the flow's timing afterwards, and setup +24.97 ps at SS
and hold +4.79 ps at FF were unchanged. After ``make final``, the release run
(``signoff run signoff/raycaster.toml --release`` at commit 33c6c1b, pending list
empty) gave::

    PASS  electrical   13 of 13 items passed, 736 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS raycaster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

but its worst slew at SS was ``u_fill_unit.g_entry[3].g_lane[1].u_lane_gate.gate_4/ENA``
at 319.95 ps against 320 ps, one more enable net that a clone had joined. The round
was therefore given a 10 ps margin and a hold guard (commit 5b7d832): 23 pins lay within
10 ps of the limit, three drivers were swapped (``place9353``, ``_141066_`` and
``_144722_``), three pins of ``net9352`` stayed within the margin (its driver is SLVT
already; about 312 ps at SS in a trial in STA), none was over the limit, and setup and
hold were unchanged. The final stage ran again, and the own checks, views and the
release run below are on that database.

Release run
-----------

``signoff run signoff/raycaster.toml --release`` at commit 5b7d832 on r14's final
database::

    PASS  electrical   13 of 13 items passed, 882 s
    PASS  slack        39 of 39 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  clocks       16 of 16 items passed, 2220 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS raycaster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed; the worst slew at SS is now ``balance_clone_177/SE`` at 312.2 ps.

Figures: setup +24.97 / +139.03 / +191.91 ps (``func``) and +668.6 / +778.2 / +838.0
ps (``shift``), hold +14.26 / +10.35 / +5.42 ps in both modes at SS / TT / FF, register
clock pin slew 55.8 ps at TT, IR drop 1.20% on VDD and 1.13% on VSS, power 77.9 mW
(54.7 mW of it the SRAMs' estimate), mean ``clk_core`` register arrival 294.6 /
234.3 / 202.9 ps. The record check compared them with ``runs/signoff.csv``, written by
the ``--record`` run before the sixth round.

Views
-----

``make views VIEWS_FROM=build/raycaster`` on the final database after the sixth round
built every view and read each back (GDS in KLayout: one top cell, 328,055 cells as in
the DEF, 0 failures; LEF, Liberty, netlists and SPEF in OpenROAD). Largest difference
of the Liberty models from the flat block, model slack less flat slack, in ps:

=====================================  ========  ========
Comparison                             SS        FF
=====================================  ========  ========
Input setup, flat without derates      +6.42     +2.52
Input hold, flat without derates       -5.55     -2.46
Output setup, flat without derates     +1.89     +1.43
Input setup, flat with derates         +38.29    +26.22
Output setup, flat with derates        +41.25    +23.59
=====================================  ========  ========

Output hold is not modelled (483.3 ps at SS, one delay table per output). The netlists
with the SPEF matched the database's port slacks to 0.000 ps at SS and FF. The views
run that started before the sixth round on r13's files was stopped and is not counted,
and the views were built on each of the sixth round's two final databases with the
same figures; the table is from the second.

Not run
-------

- One ``make signoff`` from a clean checkout: from the stage times it would take about
  11 hours (flow description, section Run time). r14's database comes from staged
  ``make`` commands in one build folder, with the two steps by hand named above (the
  fourth round's stamp, the GDS merge of the fifth round's final database).
- A ``--record`` run on the sixth round's database: ``runs/signoff.csv`` holds the
  figures of the fifth round's final database, which the release run matched.
- Hold at TT inside the flow, which repairs at SS and FF only; sign-off measured
  +10.35 ps there.
- The clock pins of the gate clones themselves: sign-off counts register and macro
  pins only, and the trunk net ``clktree3_116`` still gives gate clock pins about 96
  ps of slew at SS.
