r24: where release 1.3's standard-cell power goes
================================================

Run r24 is `make signoff NUM_THREADS=8 ROUTE_THREADS=8` in a clean clone of 884fb6e
(release 1.3) on a machine of 15 cores and 48 GiB, on which synthesis took 63 s (r22:
71 s). Through the route it repeated r22 figure for figure: 77.0 / 68.6 / 69.9 ps of
skew and 336.1 ps of insertion at the tree stage, a balanced spread of 22.4 ps at SS,
-7.1 ps of setup and -0.6 ps of hold after the global route, and the ECO's pass 0 at
+31.71 ps setup at SS, -3.77 ps hold at FF and 43 data pins over 310 ps. Its stage
databases served the study below. Stage times: ``3_global`` 586 s, ``4_cts`` 1,248 s,
``5_balance`` 682 s, ``5_grt`` 487 s, ``5_route`` 2,336 s (beside the trials below).

Method
------

``flow/power_study.sh`` takes any database from global placement on. It writes the
netlist from the database, runs the workload bench on it at gate level with the idle
power check's Verilator model, records the switching activity of the whole run (0 to
29,281 ns, the end of the bench's idle tail) and gives every instance's power at the
typical corner with OpenSTA (``flow/power_instances.tcl``), with wires estimated from
placement and the clocks propagated once the tree exists. ``flow/power_split.py``
sums the table by group, cell kind, threshold voltage, unit and master. The groups
follow OpenSTA's, so a cell counts as clock when one of its outputs carries a clock.
``flow/power_enables.py`` compares, for the flops behind each clock gate, the clock
edges with the output changes.

Release 1.3 at the tree stage
-----------------------------

On r24's ``4_cts_tree.odb`` (the tree built and balanced, before timing repair):

==============================  ======  ========  =========  =======  =======
Kind                            Cells   Internal  Switching  Leakage  Total
                                        (mW)      (mW)       (mW)     (mW)
==============================  ======  ========  =========  =======  =======
Flops                           16,688  6.191     0.893      0.047    7.132
Logic                           49,926  3.665     3.182      0.135    6.982
Clock gates and clones          1,291   0.937     1.308      0.030    2.274
Repair buffers (placement)      4,166   0.332     1.498      0.007    1.837
Clock trunk buffers             85      0.598     1.133      0.004    1.735
Clock lift buffers              808     0.849     0.722      0.006    1.577
Inverters                       13,142  0.194     0.835      0.008    1.037
Clock stand-in buffers          51      0.424     0.135      0.001    0.560
Other clock cells               54      0.334     0.144      0.002    0.481
Standard cells                                                        23.626
==============================  ======  ========  =========  =======  =======

The clock network is 6.63 mW, 28% of the standard cells, against 1.02 mW for the
synthesized netlist's 244 gates on the stitched database. Of that, the 1,291 gates and
clones and the 808 lift buffers each switch at every edge whatever their registers do,
about 1.8 and 2.0 uW apiece, and their clock pins load the trunk's leaves. The global
route's balance (stage 5_balance) then raised the lift buffers from 742 on the core
clones to 1,298, so at the end they are the largest single item after the flops and
logic. Flops are all LVT, and SLVT logic (14,288 cells) takes 1.53 mW of internal
power and 0.137 of the 0.24 mW of leakage.

Flop enables
------------

``flow/power_enables.py`` on the stage's activity: the flops' clocks rise on 21.5% of
flop-cycles. The march loop's stage registers run 73% of the cycles, which is the share
of the run in which the loop holds samples, and change on 20 to 50% of their edges. The
two groups that load most without need are ``u_tags.track_gate`` (152 flops, 74% of the
cycles, 0.052 changes an edge) and ``u_scheduler.state_gate`` (126 flops, 76%, 0.046),
about 6% of all flop clock edges, so a finer enable there could save about 0.2 to
0.3 mW. That is an RTL change and is not made here.

Trials on r24's placement
-------------------------

Each trial ran the tree stage on r24's ``3_placed.odb``, beside r24, with 4 threads.

=========================================  ======  =====  ===========  =========  ========
Trial                                      Clones  Lifts  Spread SS    Insertion  Standard
                                           (core)         (ps)         SS (ps)    cells (mW)
=========================================  ======  =====  ===========  =========  ========
release 1.3: 32 registers within 28 um     1,211   742    34.5         315.8      23.63
48 registers within 40 um                  853     988    41.9         331.8      --
64 registers within 56 um                  609     618    36.4         315.2      22.32
=========================================  ======  =====  ===========  =========  ========

Spread and insertion are the flow's own figures at the end of the tree stage
(``clock tree:`` in the log, placement estimates). Clones of 48 registers within 40 um
needed more lifts than the release's, because their gates are slower and the aim rose.
Clones of 64 within 56 um halved the gates, and their fewer clock pins took the trunk's
switching power from 1.13 to 0.65 mW. The lifted clones still took 1.25 mW.

Threshold voltage: on r24's ``4_cts.odb``, swapping to RVT every flop with 40 ps of
setup slack at SS on all its paths (16,642 of 16,688) and to LVT every SLVT logic cell
with 150 ps (3,835) took setup at SS from -2.8 to -26.0 ps, and one setup repair with
a 15 ps margin brought it to +15.8 ps. Standard-cell power at that stage went from
23.71 to 23.13 mW: flops -0.41 mW, logic -0.14 mW.

Hold view
---------

The flow's stages read the constraints right after the database, before any
parasitics, and the port budgets then count from the register that lies nearest the
mean arrival without wires. Sign-off reads them after the parasitics. On r24's
``4_cts.odb`` with placement estimates:

==========================================  ===========  ===================
View                                        Hold at FF   ``scan_in`` to
                                            (ps)         ``level1_q[42]/SI``
==========================================  ===========  ===================
the flow's stages (constraints read first)  2.82         5.00
constraints read again after parasitics     4.80         9.01
one corner, mode set, as sign-off           4.80         9.91
==========================================  ===========  ===================

On r24's final database with the flow's SPEF, the same three views against sign-off's
report of r24:

==========================================  ========  ========  ========  ========
View                                        Hold SS   Hold TT   Hold FF   Setup SS
                                            (ps)      (ps)      (ps)      (ps)
==========================================  ========  ========  ========  ========
the ECO's (constraints read first)          16.23     --        10.53     30.94
constraints read again after the SPEF       4.93      --        6.66      42.69
one corner, mode set, as sign-off           5.53      5.02      5.43      43.29
sign-off's report (its own extraction)      5.53      5.02      5.43      43.29
==========================================  ========  ========  ========  ========

So the ECO's last pass, which read +16.2 ps at SS and +10.5 ps at FF, held its 12 ps
hold margin on a view 10.7 ps too kind at SS, and its setup view was 12.4 ps too harsh.
Read after the parasitics, the flow comes within 1.2 ps of sign-off. The flow therefore
reads the constraints again once the parasitics are in place, and the ECO times SS, TT
and FF as sign-off does.

Clock pin slew of the tree
--------------------------

``check/clock_tree.py`` now also reads the slew at every clock pin of both trees. At TT
it judges the register and SRAM clock pins against 60 ps and reports the tree's own
pins. On r24's tree stage the registers reach 50.9 ps and pass, and run with
``--slew-limit 50`` on the same database the check fails, on 12 register pins over
50 ps. The tree's own pins reach 122.5 ps at TT on ``u_march_loop.l1a_gate.gate_3/CLK``
behind the leaf ``clktree3_99``, which the balance had sized down, and 119 ps on the
early branch's cluster buffers behind the ``BUFx2`` delay chain, 65 pins over 60 ps.

r24's end
---------

The ECO took one routed pass (pass 0 at +31.71 / -3.77 ps, pass 1 at +30.94 ps setup at
SS and +10.53 ps hold at FF, 762 cells placed anew, 1,511 nets rerouted) in 1,738 s,
and ``6_final`` 147 s. Its sign-off run gave SIGNOFF PASS (29 passed, record 21 of 21)
with r22's figures: 78.563 mW at the workload, setup +43.29 ps and hold +5.53 / +5.02 /
+5.43 ps at SS / TT / FF in both modes. ``make`` itself was stopped during the own
checks, so r24 has no own-check reports. Sign-off's ``power/instances.tsv`` split by
``flow/power_split.py`` (clock cells by name, since that table has no group):

==============================  ======  =======
Kind                            Cells   Total
                                        (mW)
==============================  ======  =======
Flops                           16,688  7.047
Logic                           49,926  6.871
Clock lift buffers              1,316   2.433
Clock gates and clones          1,291   2.143
Repair buffers                  4,322   1.786
Clock trunk buffers             85      1.473
Inverters                       13,142  0.995
Clock stand-in buffers          51      0.541
Other clock cells               51      0.379
Hold buffers                    5,562   0.181
Standard cells                          23.882
==============================  ======  =======

At the end the lift buffers are the largest clock item, 2.43 mW for 1,316 cells.
