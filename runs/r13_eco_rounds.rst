r13: third ECO round on r12's routed database, and a first try at clock balance
==============================================================================

r13 continues r12 in the same build folder. Its stages up to the second ECO round are
r12's (``5_eco2.odb``), and the third round (``flow/eco_third.tcl``, commit 45be75f)
and the final stage ran at 8 threads::

    make eco NUM_THREADS=8 ROUTE_THREADS=8                      # 5_eco3, 6,334 s
    make build/raycaster/6_final.gds NUM_THREADS=8 ROUTE_THREADS=8 FINAL_FROM=5_eco3

The final stage took 362 s. ``signoff run signoff/raycaster.toml --record`` then ran on
its database and GDS, and ``signoff run signoff/raycaster.toml --release`` after the
pending rows were rewritten (commit 3581634).

Why a third round
-----------------

r12's sign-off failed hold at FF by 6.8 ps on 13 endpoints and the clock pin slew at TT
by 0.7 ps on 7 pins. The hold misses went back to the second round: it buffered a slew
miss on ``_134579_`` (an ``AO221x1`` driving 29.9 fF at a 160 ps slew) and sized eleven
leaf buffers in the session in which it then repaired hold, and the resizer timed the
nets it had touched with wire-load models (``EST-0027``). The path into
``gen_pyramid[0]`` ``wd_in[37]`` lost 63 ps of hold slack that way, from +56.2 to
-6.8 ps, while the repair believed it was above its 3 ps margin. A trial showed that
``swapMaster`` alone keeps a net's extracted parasitics, so a clock cell can be sized
and the hold repair can still see the routed wires, as long as no other repair runs
first.

The third round therefore sizes the clock drivers, reads the SPEF back, repairs hold
alone, routes, and extracts the result before it stops. The first run extracted in the
same session as the route, and its detailed route started from 912,514 markers on M3,
tiny shapes at vias all over the die. It was stopped, and each extraction now runs in a
child session (``flow/eco_extract.tcl``).

Third round
-----------

=====  ======================================  ============  ============  ========
Pass   Change                                  Hold at FF    Setup at SS   Route
=====  ======================================  ============  ============  ========
0      extraction of r12's ``5_eco2``          -6.79 ps      +21.94 ps     --
1      four gate clones ``ICGx4`` to           -1.72 ps      +21.98 ps     60 min,
       ``ICGx5`` (77.8 ps at SS at worst),                                 0 markers
       73 hold buffers (76 endpoints under
       the 5 ps margin)
2      one hold buffer (4 endpoints)           +4.44 ps      +21.98 ps     30 min,
                                                                           0 markers
=====  ======================================  ============  ============  ========

The figures are the flow's, from each pass's extraction. Pass 1 came out 6.7 ps under
its margin, because the repair times a net it splits with the old net's extracted wires
until the next extraction. The detailed router went over the whole die in each pass
(first iteration 27 min, second 29 min in pass 1, for 161 nets; one iteration of 29 min in
pass 2, for 6 nets), at a peak of 37.5 GB.

Sign-off
--------

====================================  ======================  ======================
Item                                  r12 (second round)      r13 (third round)
====================================  ======================  ======================
Setup, ``func``, SS / TT / FF (ps)    +21.9 / +140.3 / +193.4 +22.0 / +140.4 / +193.2
Hold, both modes, SS / TT / FF (ps)   +17.4 / +9.6 / **-6.8** +17.4 / +9.6 / +4.4
Register clock pin slew at TT         **60.7 ps**, 7 pins     55.9 ps, none over 60
Power at the workload                 77.8 mW                 77.8 mW
IR drop, VDD / VSS                    1.20% / 1.13%           1.20% / 1.13%
Verdict                               FAIL                    FAIL, see below
====================================  ======================  ======================

From the ``--record`` run::

    FAIL  slack        39 of 41 items passed, 782 s
            fail pending/hold/func/FF: nothing fails under the pending row raycaster:slack:hold/func/FF: remove the row
    FAIL  clocks       16 of 18 items passed, 2209 s
            fail pending/slew/func/TT: nothing fails under the pending row raycaster:clocks:slew/func/TT: remove the row
    SIGNOFF FAIL raycaster (not signed off): 26 passed; failed: slack, clocks; ...

Every item of every check passed, and the four failures were r12's pending rows, which
were then removed (commit 3581634). The release run on the same database then gave::

    PASS  slack        39 of 39 items passed, ...
    PASS  clocks       16 of 16 items passed, 1972 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS raycaster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own clock tree check still misses the skew (below), so the block is not
signed off. ``signoff run signoff/raycaster.toml --only drc --seed 1`` drew another 97
of the die's 483 windows and passed (``PASS  drc  3 of 3 items passed, 1211 s``). Two
more draws were started beside it and stopped, to leave the memory to the fourth round.

Own checks on the final database: ``check/clock_tree.py`` 346.2 / 282.2 / 250.5 ps of
insertion (pass) and 98.3 / 87.8 / 89.2 ps of skew at SS / TT / FF (miss, as in r12);
``check/targets.tcl`` SLVT 17.44%, gated 99.75%, slices 0.000 um, utilization 56.36%
final (pass); ``check/idle_power.sh`` 2.74% at TT and 10.58% at SS (pass);
``check/scan_shift.py`` 17 of 17 chains, ``check/reset_xprop.py`` and the floorplan
check on the final database (pass).

Views
-----

``make views`` on the final database (with ``views_flat_ports.tcl`` of commit 9dc21c3)
built every view and read each back. Largest difference of the Liberty models from the
flat block, model slack less flat slack, in ps:

=====================================  ========  ========
Comparison                             SS        FF
=====================================  ========  ========
Input setup, flat without derates      +6.42     +2.52
Input hold, flat without derates       -5.55     -2.47
Output setup, flat without derates     +1.89     +1.43
Input setup, flat with derates         +38.03    +26.21
Output setup, flat with derates        +41.25    +23.55
=====================================  ========  ========

Output hold is not modelled (483.1 ps at SS, one delay table per output), and the
netlists with the SPEF matched the database's port slacks to 0.000 ps at SS and FF.
The same scripts on r12's final database (``make views VIEWS_FROM=...`` into another
folder) gave the same figures in this table.

Clock balance (fourth round)
----------------------------

Skew is the one target still missed. Within each leaf buffer's subtree the registers
spread by up to 86 ps at SS, because a gate clone's delay grows with its load. Three
trials in STA alone, on r12's final database and SPEF at SS, came before the round:

==============================================  =========================  ============
Trial                                           Latest / earliest (ps)     Skew at SS
==============================================  =========================  ============
none                                            346.2 / 247.9              98.3 ps
late clones to ``ICGx8DC``, early to ``ICGx1``  343.6 / 242.4              101.2 ps
late clones and early leaves to ``ICGx8DC``     358.4 / 246.3              112.0 ps
late clones split, ``BUFx2`` behind early       331.9 / 258.0              73.8 ps
leaves, timed step by step
==============================================  =========================  ============

A smaller gate is faster with one or two registers, not slower, and a larger one loads
the trunk above it, so sizing alone could not balance the leaves. The last row is
``flow/eco_balance_plan.tcl``: 25 clones split and 179 leaves delayed on r12, 23 and
181 on r13's database, with the same estimate. Replayed at FF on r12 it gave 89.2 to
75.1 ps, with setup at SS +25.4 ps and hold at FF -18.4 ps before any repair. The
changed leaf nets carry wire loads from their half perimeter until routed, so these
are estimates.

The round's first run (``5_eco4``) applied the plan to r13's database, inserted 350
hold buffers at an 8 ps margin and rerouted 1,126 nets. At 20% of the router's first
iteration the kernel stopped it for memory (``Out of memory: Killed process 21202
(openroad.bin) ... anon-rss:31090384kB``), because the ``--record`` sign-off run had
started beside it.

The second run had the machine to itself. Its first pass routed the same changes with
0 markers in 42 min (1,222 markers after the first iteration). Its second pass, a hold
repair of 106 endpoints, was stopped after it started, to leave time to land this
work, so the round has no ``5_eco4.odb``. ``check/clock_tree.py`` on the first pass's
database and SPEF (``5_eco4_pass1``, outside ``make``):

=========================  ===============  ===============  ===============
r13, third round against   SS               TT               FF
the fourth's first pass
=========================  ===============  ===============  ===============
Skew (limit 80 ps)         98.3 / 95.3 ps   87.8 / 79.6 ps   89.2 / 73.9 ps
Insertion (limit 350 ps)   346.2 / 353.2    282.2 / 283.2    250.5 / 247.7
Earliest register          247.9 / 257.9    194.4 / 203.7    161.3 / 173.8
=========================  ===============  ===============  ===============

The early edge moved as planned, and TT and FF came inside the limit. At SS the latest
register is ``u_position.coarse_q[141]`` at 353.2 ps, 21 ps later than the plan's
331.9 ps and over the insertion limit. Its clone hangs from ``clktree3_102``, the trunk
net whose gate clock pins already saw up to 92 ps of slew, and the split added a gate
to it. The same pass's extraction gave setup +17.66 ps at SS and hold -5.32 ps at SS and
-13.79 ps at FF, so the wire estimates of the changed clock nets were off by up to
about 22 ps, more than the 8 ps margin. Two register clock pins were over 74 ps at SS.
The next run of the round needs a plan that keeps the load of a slow trunk net as it is
(a clone on that net moves to a sibling trunk buffer, or the net is split first) and
the second hold pass to the end.

Not run
-------

- The fourth round to the end (its second pass was stopped), and sign-off on any
  database with the balance changes.
- Hold at TT inside the flow, which repairs at SS and FF only; sign-off measured
  +9.6 ps there.
- The clock pins of the gate clones themselves: sign-off counts register and macro
  pins only, and four trunk nets still give gate clock pins up to 92 ps at SS.
