r30 to r32: layout of the mended RTL
====================================

The RTL of commit 54976bf mends two faults of release 1.3's RTL: the fill unit now takes
a request whenever one of its four burst places is free, so the token holder's fill
place is always an accepted request, and a fabric reset keeps the second cycle of an
ERROR response. The fill unit gains a 15-bit index in each burst queue entry, an issue
pointer and a count (about 80 flops). These runs lay the mended RTL out again from
synthesis with the landed flow, at 8 threads on the machine of 15 cores and 48 GiB
(r31 at 6 threads).

None of them reached a tree that meets the specification's clock limits, so the mended
RTL has no signed-off layout yet.

Tree stage, r30 and r31
-----------------------

r30 ran ``make signoff`` at 54976bf with main's flow, and r31 with release 1.3's flow
(branch commit ca2c3dd, which differs in a constraint read before the tree's repair and
in the stages after it). Both gave the same placement and tree, and both stopped at the
tree stage's check (placement estimates)::

    miss slow clk_core: insertion 371.4 ps over 350 ps
    miss slow clk_core: skew 85.3 ps over 80 ps

Two causes were found.

* The trunk's top buffer sat 134 um along the line from the ``clk_core`` pin (r22:
  121 um), so the 130 um rule put a second ``BUFx24`` on the port line. The root gate's
  clock pin came at 73.9 ps at SS (r22: 46.2 ps at the end), and the built tree's 99th
  percentile at 343.2 ps in the flow's own estimate.
* The early branch's five cluster buffers, sized toward the aim in one round, all grew
  (up to ``BUFx16f``) and loaded the chain's last ``BUFx2``, so the branch went from
  324.9 ps to 347.6 ps against an aim of 328.7 ps, and the latest register of the whole
  tree was ``clock_running``.

Commit a29108c puts a repeater every 160 um, and eb495e1 takes the branch's sizes back
when they leave it more than 5 ps past its aim.

r32
---

r32 ran ``make signoff NUM_THREADS=8 ROUTE_THREADS=8`` in a clean clone of a29108c (the
build folder held r30's placement stages, which were all built again because
``design.json`` had changed). The built tree's 99th percentile came to 330.9 ps, and the
branch guard took the sizes back (330.3 ps, then 310.3 ps). The tree check still failed,
now only through the early branch, late at SS and early at FF::

    slow clk_core insertion max 352.4 ps over flops and SRAM macros, limit 350 ps
    slow clk_core skew 77.8 ps over flops and SRAM macros, limit 80 ps
    fast clk_core skew 84.1 ps over flops and SRAM macros, limit 80 ps
    typical clk_core skew 73.0 ps over flops and SRAM macros, limit 80 ps

The branch's delay is a chain of cells, which spreads more from SS to FF than the tree's
wires do, and no chain length meets both ends here. To see the routed tree, r32 went on
past the check under a rule of b39ebc7 that let the flow continue on a limit miss, since
reverted (3b6dd31).

==============  ========  ===========================================================
Stage           Time      Result
==============  ========  ===========================================================
1_synth         55 s
3_global        590 s
4_cts           1,153 s   setup +16.7 ps at SS, hold +5.8 ps at FF
5_balance       520 s     spread 29.9 ps at SS, 52.2 ps at FF with the route's offsets
5_grt           368 s     setup +7.1 ps at SS, hold +9.3 ps at FF, no overflow
5_route         1,778 s   0 violations
5_eco           4,292 s   two routed passes (below)
6_final         136 s     331,254 instances
==============  ========  ===========================================================

The ECO's first extraction read setup +15.6 ps at SS and hold -6.5 ps at FF with 15
slew pins. The threshold voltage recovery swapped 17,716 cells (16,633 flops to RVT),
after which setup read -1.7 ps at SS and 104 pins were over the slew limit. Pass 1
placed 172 cells anew and rerouted 313 nets (setup +30.3 ps at SS, hold +6.3 ps at FF,
14 slew pins), and pass 2 one cell and two nets (hold +12.1 ps at FF).

The project's clock check on ``6_final.odb`` with the final SPEF
(``check/clock_tree.py``, run by hand while ``make signoff`` ran its own checks)::

    slow clk_core insertion max 349.0 ps over flops and SRAM macros, limit 350 ps
    slow clk_core skew 96.3 ps over flops and SRAM macros, limit 80 ps
    fast clk_core skew 92.0 ps over flops and SRAM macros, limit 80 ps
    typical clk_core skew 88.7 ps over flops and SRAM macros, limit 80 ps
    typical clk_core clock pin slew 69.7 ps at u_cmd_ctrl.count[135]$_SDFF_PP0_/CLK, 24 pins over 60 ps
    FAIL

The earliest register at SS is now ``cfg_coarse_skip[161]`` at 252.7 ps, in the
command control's configuration copy, and at FF the early branch (168.7 ps). The
latest at every corner is ``u_march_loop.lane_value[16]``. So besides the early
branch, the routed tree drifted away from the balance's estimates in the command
control's region by far more than in r22 (skew 76.0 / 66.6 / 71.7 ps there), and the
``count`` registers there see up to 79.9 ps of clock pin slew at SS.

Sign-off and own checks
-----------------------

``make signoff`` in r32 ended with exit status 2 after 2 h 28 min (8,870 s) from its restart at
the tree check (``failed: check-clock-tree views signoff``). Its sign-off run gave
**SIGNOFF FAIL** (27 passed, failed: clocks, record)::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 69.703 ps (at most 60), u_cmd_ctrl.count[135]$_SDFF_PP0_/CLK; 24 of 16737 pins over
    FAIL  record       20 of 21 items passed
            fail wire_length_um: 6.8871e+05, recorded as 6.5657e+05 (within 1.31e+04)
    figures: ... synth_cells=84860 ... power_mw=78.907 ... setup_slack_ns=0.03031 hold_slack_ns=0.01212

Every other check passed, slack, gate-level bench, DRC on its draw, LVS, IR drop and
equivalence included. The own checks: floorplan, scan shift, reset and idle power
(2.30% at TT, 8.68% at SS) passed, the clock check failed as above, and the views
stopped in the Liberty fit (``axi_rready has max_rise delays at the loads 1.44000 ...,
not at the table's 11.52000 ...``), which release 1.3's netlist never raised and which
has not been looked into.

What is open
------------

* The early branch needs a delay that follows the tree from corner to corner, for
  example a branch taken off the trunk's own levels ahead of the root gate, in place of
  a chain of ``BUFx2``.
* The routed drift in the command control's region is not explained yet. The balance
  stage's offsets from the first global route did not foresee it. At SS the earliest
  register sits below ``u_cmd_ctrl.u_config_gate.gate_18`` (``ICGx5``, 32 registers, no
  lift) on leaf ``clktree3_49``, which its clock reaches at 203.4 ps (early derate,
  final SPEF). The path to the latest register has not been compared yet. The worst clock
  pin slew is behind ``u_cmd_ctrl.g_counter[4].u_counter_gate.gate`` (``ICGx5``, 32
  registers), with 14.8 ps of wire from the clone to ``count[135]``.
* The views' Liberty fit on the mended netlist (``axi_rready``'s load indices).
* The recorded wire length (656,570 um) moves with the new layout, 4.9% longer here.
* No release run, DRC window draws or integration figures were made on r32.
