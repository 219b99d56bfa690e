r35: sign-off with the core reset step of ``axi_errors``
=========================================================

Commit 9e5f4d6 adds a step to the bench's ``axi_errors`` run (a core reset after a
fill error, with ``STATUS`` read during it, after it and after a snapshot) and changes
no RTL, flow script, constraint or sign-off setting. Run r35 builds the layout again and
runs the whole sign-off with that bench, so that the gate-level bench covers the new
step on the synthesized and the final netlist.

It ran in two commands in one clean clone under ``/var/cache`` with an empty build
folder, on the machine of 15 cores and 48 GiB:

#. ``make final NUM_THREADS=8 ROUTE_THREADS=8`` at commit c9c7861, from 09:45 to 14:07
   UTC, exit status 0. Up to the tree stage it shared the machine with bench runs and
   one CI run.
#. ``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` after moving the clone to 9e5f4d6.
   The two commits differ only in ``tb/raycaster_tb.sv``, ``tb/README.rst`` and
   ``doc/specification.rst``, which no stage reads. Every stage's content stamp stayed
   as it was, no stage ran again, and the command went straight to the sign-off run,
   the own checks and the views. It ran from 14:08 to 14:53 UTC (2,750 s) with exit
   status 0: every own check passed, the views were built and read back, and its
   sign-off run gave **SIGNOFF PASS** (28 checks passed, record 21 of 21; nothing to
   judge for frozen, antenna, rebuilt, levels, faults). The lock had no folder beside
   the clone, so the sign-off run found nothing to judge for it, and ``signoff run
   signoff/raycaster.toml --only lock`` in the same clone, with the folder in place,
   then passed (2 of 2).

Layout against r34
------------------

Every stage came out as r34's did, from the same committed flow:

* Tree stage clock check (``4_cts_clock.rpt``): skew 70.7 ps and insertion 324.9 ps at
  SS, as r34.
* Global route: overflow 0, hold at FF +8.9 ps. Detailed route: 0 violations and
  900,716 vias, as r34.
* ECO: the clock pass and threshold recovery (setup at SS +12.67 ps before the
  recovery, -5.74 ps after it), pass 1 (+27.92 ps, hold at FF +5.31 ps) and pass 2
  (+31.52 ps, hold at FF +11.99 ps). Clock at SS from 278.7 to 330.9 ps on the first
  extraction, 287.0 to 318.9 ps after the ECO, 290.0 to 319.4 ps after the trim, as r34.
* The layout pictures ``3_placed.png``, ``6_final_routes.png`` and
  ``6_final_overview.png``, reduced as the README's are, match the README's pictures
  of r34 in every pixel (ImageMagick ``compare -metric AE`` gives 0).

Stage times
-----------

================  ========  ========
Stage             r35       r34
================  ========  ========
``1_synth``       65 s      55 s
``2_floorplan``   10 s      8 s
``2_scan``        8 s       7 s
``3_slices``      8 s       6 s
``3_global``      714 s     625 s
``3_stitch``      13 s      10 s
``3_placed``      180 s     191 s
``4_cts``         1,539 s   1,283 s
``5_balance``     728 s     575 s
``5_grt``         509 s     517 s
``5_route``       2,087 s   2,516 s
``5_eco``         7,499 s   5,459 s
``5_trim``        2,049 s   1,534 s
``6_final``       192 s     128 s
Sum               15,601 s  12,914 s
================  ========  ========

The early stages ran beside bench runs and CI. The ECO and the trim ran alone and took
2,040 s and 515 s longer than r34's for the same passes and figures, so the router
ran slower on this machine than in r34. r35 is not a figure for the whole run's time,
which stays r34's.

Sign-off
--------

``signoff run signoff/raycaster.toml`` inside ``make signoff``:

===========================  ==============================================================
Figure                       r35
===========================  ==============================================================
Setup, ``func``              +31.1 / +142.0 / +188.9 ps at SS / TT / FF
Setup, ``shift``             +621.8 / +737.2 / +799.7 ps
Hold, both modes             +15.0 / +16.0 / +11.2 ps
Clock pin slew at TT         54.9 ps, no register or macro clock pin over 60 ps
IR drop                      0.90% on VDD, 1.00% (7.01 mV) on VSS
Power at the workload        78.45 mW, 54.71 mW of it the SRAMs' estimate
Routing                      0 router violations; wire length 688,334 um (as recorded)
Bench, gate level            16 of 16 bench items, 24 of 24 gate-level items, both with
                             the ``axi_errors`` run of 9e5f4d6
Coverage, mutants            99.6% of lines, 99.1% of branches; 27 of 30 and 18 of 20,
                             survivors 10, 12, 29, 97 and 108
``rtl``                      pass; 606 of 51,576 compare points rest on 20,000 random cycles
===========================  ==============================================================

These are r34's figures but for setup at TT, which r34's record gives as +142.1 ps.
r35's ``report.json`` gives 0.142047 ns on ``u_fill_unit.u_beat_gate.gate_6/ENA`` from
``axi_rvalid``. The RTL simulation took 21.1 s.

Own checks
----------

All pass, with r34's figures: the clock tree (skew 79.3 / 74.5 / 79.3 ps, insertion
346.4 / 287.0 / 259.9 ps, tree's own clock pins up to 110.4 ps at TT on
``u_root_gate.gate/CLK``, not judged), the targets (SLVT 17.53%, slice distance
0.000 um, utilization 54.33% at the start and 56.69% at the end), idle power (2.41% at
TT, 8.80% at SS), the scan flush, the reset simulation and the floorplan check (0
failures). The views were built and read back, and the Liberty models come within
+1.19 / -0.88 ps at SS and +0.70 / -0.75 ps at FF of the flat block, with no exception.

Not done: no release run, no tag, no further DRC window draw, and no second whole
``make signoff`` in one command on this commit.
