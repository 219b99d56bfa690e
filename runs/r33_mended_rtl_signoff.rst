r33: the mended RTL laid out and signed off
===========================================

Run r33 lays out the mended RTL of commit 54976bf (the fill unit's burst queue and the
fabric reset's ERROR response) from synthesis, in a clean clone under ``/var/cache``
with an empty build folder, at 8 threads (``NUM_THREADS=8 ROUTE_THREADS=8``) on a
machine of 15 cores and 48 GiB.

The flow was finished while the run went on, so the build folder was taken forward by
several commands, each stage built once from the committed files of its time:

=============================  ==========  =====================================================
Command                        Commit      Stages built
=============================  ==========  =====================================================
``make route``                 0e6eb37     synthesis to the detailed route
``make signoff``               a6dba92     the ECO (``5_eco``); stopped after it by hand
``make final``                 38e527b     the clock trim (``5_trim``), the final stage, the GDS
record run                     38e527b     the recorded wire length (``runs/signoff.csv``)
``make signoff``               2023fee     the own checks, the views and the sign-off run
=============================  ==========  =====================================================

Every later command found the earlier stages unchanged by their content stamps: the
commits between them change only the ECO's and the trim's scripts, the stamps' file
lists of those two stages, the record and documents. So ``make signoff`` at 2023fee or
later, from a clean checkout, should build the same stages from the same inputs, but
that whole command has not been run from an empty folder at one commit. The record run
is ``signoff run signoff/raycaster.toml --only routing --record``. A first ``make
signoff`` at 03244b1 was stopped in the ECO's clock pass (below).

Flow changes since run r32
--------------------------

* **Early branch from the port line's end** (6d8e39e). The branch's head buffer sits
  beside the root gate on the port line's last net, so the branch shares the line's
  wire and runs a wire of its own back to its nine flops. It took 7 delay buffers where
  r32 took 12, and on r32's placement its flops came at 205.5 ps at FF in the flow's
  estimate, against 190.4 ps behind a chain from the pin.
* **Trunk siblings balanced by their 99th percentile** (6d8e39e), not their mean, so a
  subtree with a late tail is not sized down with the rest.
* **Clock check on M6 estimates** (91a7447). On r32's routed tree the extracted arrivals
  at SS lay on average 0.9 ps from an estimate with clock wires on M6 and 19.7 ps below
  the M5 estimate (15,295 registers), since the router takes the trunk's long wires to
  M6 and M7. The tree stage's check, which gates the route, now uses M6; the flow still
  plans on M5, whose per-leaf error was the smaller (standard deviation 4.5 against
  5.6 ps).
* **Views** (0e6eb37): each output table takes the load points of its own template.
* **ECO clock pass** (fff7f33, 03244b1, a6dba92), described in the flow document,
  section ECO.

Trials on r32's placement and routed database
---------------------------------------------

Tree stage from r32's ``3_placed.odb`` with the branch from the port line, stopped after
``4_cts_tree.odb``, with the project's clock check on M5 estimates:

=================================  ==================  ===================  ===========
Trunk siblings balanced by         SS 1% / 99% / max   FF 1% / 99% / max    Check (M5)
=================================  ==================  ===================  ===========
mean (A)                           301.2/323.0/325.5   207.7/241.1/246.1    352.2 ps insertion at SS: fail
99th percentile (B, taken)         302.4/318.4/324.7   205.0/234.9/240.7    pass: 349.1 ps, skew 72.6 / 70.1 / 73.9 ps
mean, no size below the level's    311.1/331.0/338.8   216.6/250.1/256.3    --
=================================  ==================  ===================  ===========

On M6 estimates the check gave B 323.3 ps of insertion at SS and skew 71.7 / 52.4 /
54.2 ps (SS / TT / FF).

The clock pass on r32's ``5_route.odb``, aimed at the 90th percentile within 2 ps, took
the check's skew at SS from 96.3 to 79.1 ps (FF 86.3 ps, still through r32's early
branch from the pin) and left 16 register clock pins over 60 ps at TT behind the same
``ICGx5`` clone, and it placed 1,023 cells anew and rerouted 1,894 nets (58 minutes of
detailed route at 4 threads). Hence the split of clones that the largest gate leaves
over 66 ps at SS, and the median within 8 ps.

The first ``make signoff`` of r33 (03244b1)
--------------------------------------------

Its clock pass balanced the routed tree to 291.0 to 338.6 ps at SS with the extraction's
offsets: the SRAM of bank 3 came last, behind a lift buffer (21.7 ps) and a ``BUFx8``
stand-in (34.6 ps into the SRAM's clock pin), which the balance could only resize.
It was stopped in the clock pass's reroute, and a6dba92 takes a lift off a stand-in
that is more than half a lift past the aim before the stand-ins are balanced.

Stages
------

==============  ========  ==============================================================
Stage           Time      Result
==============  ========  ==============================================================
1_synth         99 s      84,860 cells; the machine ran trials beside synthesis to routing
3_global        1,043 s
3_placed        210 s
4_cts           1,547 s   tree stage SS 299.2 to 324.7 ps, FF 201.7 to 240.7 ps (flow's
                          estimate); after the stage's repair setup +13.5 ps at SS, hold
                          -3.1 ps at FF
4_cts_clock               the project's check on M6 estimates: PASS, insertion 324.9 ps at
                          SS, skew 70.7 / 56.7 / 57.7 ps at SS / TT / FF
5_balance       689 s     spread 25.2 ps at SS, 39.0 ps at FF with the global route's
                          offsets
5_grt           495 s     setup +5.4 ps at SS, hold +8.9 ps at FF, no overflow
5_route         1,923 s   0 violations
5_eco           6,399 s   clock pass, then two timing passes (below)
5_trim          1,900 s   27 clones moved, 48 nets rerouted, no timing pass needed
6_final         160 s     330,450 instances
==============  ========  ==============================================================

The ECO's first extraction spread the tree over 278.7 to 330.9 ps at SS (flow's
measure, percentiles 1 / 99: 290.7 / 326.2 ps), which the project's check reads as
about 98 ps of skew, and moved the registers by -26.1 to +10.2 ps against the placement
estimate. The clock pass stepped 25 clone sizes for slew, split two clones (the command
control's counter gates), took 7 lift buffers off late stand-ins, and balanced the rest
to 291.0 to 319.5 ps with the offsets; it placed 307 cells anew and rerouted 652 nets.
Extracted again: 287.9 to 321.3 ps at SS, and the check gave skew 83.0 / 75.9 / 80.5 ps
(SS / TT / FF), insertion 348.3 ps at SS, register clock pin slew at most 54.0 ps at TT.
The threshold voltage recovery then swapped 17,762 cells (16,604 flops to RVT), setup
at SS went to -5.7 ps, and two timing passes (189 cells and 350 nets, then 14 cells and
27 nets) ended at setup +31.5 ps at SS and hold +12.0 ps at FF in the flow's view, with
no pin over the slew limits.

The clock trim found the median at 302.5 ps, took the window 292.5 to 317.5 ps, and moved
21 of the 27 clones outside it (5 stayed outside in the estimate, latest ones that no
size takes back). Extracted again: 290.0 to 319.4 ps at SS; setup +31.1 ps at SS, hold
+11.2 ps at FF, so no timing pass followed.

The project's clock check on ``6_final.odb`` with its SPEF (run by hand before ``make
signoff`` and again inside it)::

    slow clk_core insertion max 346.4 ps over flops and SRAM macros, limit 350 ps
    slow clk_core skew 79.3 ps over flops and SRAM macros, limit 80 ps
    fast clk_core skew 79.3 ps over flops and SRAM macros, limit 80 ps
    typical clk_core skew 74.5 ps over flops and SRAM macros, limit 80 ps
    typical clk_core clock pin slew 54.9 ps at u_fill_unit.entry_data[1682]$_DFF_P_/CLK, 0 pins over 60 ps
    PASS

It passes with 0.7 ps of skew to spare at SS and FF and 3.6 ps of insertion at SS: the
latest registers are the fill unit's lane gates (``ICGx4`` with 10 to 16 registers under
leaves ``clktree3_113`` and ``clktree3_114``), which no gate size takes earlier, and the
earliest the sample stages' gates under ``clktree3_100`` and the command control's
configuration gates under ``clktree3_49``.

Record, sign-off and own checks
-------------------------------

``signoff run signoff/raycaster.toml --only routing --record`` on the final database
(393 s) wrote its wire length to ``runs/signoff.csv``: 688,334 um, where release 1.3's
r22 had 656,567 um (+4.8%); it is committed in 2023fee. Every other recorded figure was
compared as it stood.

``make signoff`` at 2023fee then rebuilt nothing, ran for 2,185 s with exit status 0, and ran the sign-off run beside the own
checks and the views. Its sign-off run gives **SIGNOFF PASS** (29 passed, record 21 of
21; not applicable: frozen, antenna, rebuilt, levels, faults)::

    setup func  +31.1 / +142.1 / +188.9 ps at SS / TT / FF
    setup shift +621.8 / +737.2 / +799.7 ps
    hold        +15.0 / +16.0 / +11.2 ps in both modes
    clocks      slew at TT 54.869 ps (at most 60), 0 of 16737 pins over
    electrical  worst slew 299.4 ps at SS (at most 320)
    ir          VDD 0.90%, VSS 1.00% (7.01 mV)
    power       78.45 mW at the workload, TT, 54.71 mW of it the SRAMs' estimate
    routing     0 violations, wire length 688,334 um
    drc         pass on the draw of 97 of 483 windows; lvs pass
    gatesim     24 of 24; bench 16 of 16; coverage 99.6% lines, 99.1% branches
    mutants     27 of 30 and 18 of 20, survivors 10, 12, 29, 97, 108 as before
    rtl         16,164 of 16,770 registers' next states proved, the rest on 64
                random runs of 20,000 cycles with no difference

Own checks: clock tree PASS (above), targets PASS (SLVT 17.53% of 93,246 cells, 99.76%
of flops gated, slice registers 0.000 um from their sites, utilization 54.33% at the
start and 56.69% at the end), idle power PASS (2.41% at TT, 8.80% at SS), scan shift
PASS (17 chains, 16,729 scan flops), reset simulation PASS, floorplan and chain check
PASS (0 failures). Views: all built and read back (23 steps, ``make views``); the Liberty models lie within +1.19 / -0.88 ps at SS and +0.70 / -0.75 ps at FF of the derated flat block at every timed port, no exception, with ``axi_rready``'s table on its own load points.

Not done on r33: a release run (``--release``), DRC window draws beyond the sign-off
run's own, the integration figures, and one ``make signoff`` from an empty folder at
one commit.

Excerpts of the sign-off log, the clock check, the targets check, the SS Liberty check and
the trim's log are in ``runs/r33_excerpts.txt``.
