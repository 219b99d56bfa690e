r18: the release 1.3 tree routed
=================================

Run r18 took the tree of r17's last trial (commit eb2a7da, the tree stage and the one
ECO stage) through the flow in release 1.2's build folder, to see how far the routed
tree moves from the tree stage's estimate with no clock change after the route. It was
one ``make signoff NUM_THREADS=8 ROUTE_THREADS=8``. The RTL's new assertions reran
synthesis, whose netlist was byte-identical to r16's, and the netlist's date was set
back to r16's by hand so that the stages through detailed placement, whose inputs had
not changed, were not run again. Every stage from the clock tree on ran from the
committed scripts. This is not a clean-checkout run.

Tree stage
----------

The stage took 1,566 s (r16: 871 s). Its log repeats trial v8 of r17 up to the gate
clones, and the clones' rounds then differ a little from trial g9, which had started
from a saved database::

    clock: gate clones up to 41.1 ps off 308.9 ps, 1086 of 1211 changed, 332 lift buffers
    clock: gate clones up to 19.4 ps off 308.9 ps, 510 of 1211 changed, 579 lift buffers
    clock: gate clones up to 14.7 ps off 308.9 ps, 423 of 1211 changed, 729 lift buffers
    clock final: slow insertion 290.5 to 321.2 ps, spread 30.7 ps over 15265 sinks
    clock final: fast insertion 185.9 to 230.7 ps, spread 44.9 ps over 15265 sinks

The stage report read setup -0.9 ps at SS and hold +4.8 ps at FF, with 98,139
instances. The global route had no overflow and read setup -21.6 ps at SS (TNS
-62.7 ps), all of it at the enable pins of the fill unit's beat gate clones, which the
repair cannot resize (clock gates are never picked by the resizer). The detailed route
took 2,029 s, with 17,223, 1,598, 845, 26 and 0 violations after its iterations.

The routed tree
---------------

``check/clock_tree.py`` on ``5_route.odb`` with the ECO's first extraction
(``5_eco_pass0.spef``), against the tree stage's estimate (``4_cts_clock.rpt``), in ps:

=======  =================  ==================  ==============  ===============
Corner   Skew, estimate     Skew, routed        Insertion,      Insertion,
                                                estimate        routed
=======  =================  ==================  ==============  ===============
SS       77.9               **92.9**            347.7           348.5
TT       68.6               78.0                282.1           280.6
FF       75.1               **85.2**            249.4           251.6
=======  =================  ==================  ==============  ===============

The latest arrival stayed where the estimate had it, and the earliest came 14 ps
earlier at SS (255.6 ps early against 269.8 ps). The earliest registers after the route
are the ungated registers under stand-in buffers that the tree had slowed with a lift
buffer and ``BUFx24`` in LVT (``cmd_busy``, ``u_cmd_ctrl.state``, ``hit_busy``, at
255.6 ps early and 295.4 ps late at SS), and gate clones slowed with LVT sizes
(``u_cmd_ctrl.u_snapshot_gate.gate_1``, ``ICGx5_ASAP7_75t_L``, at 257.2 ps). The cells
that the balance chose to be slow came out faster from the extracted wires than from
the placement estimates. That puts the drift where the balance leans on sizes that
add delay mostly through their load and slew, which the estimated clock wires
overstate. The tree misses the skew limit at SS and FF with no clock change after the
route, so this is the first routed attempt at finding 2's tree, and it missed.

Every register's early arrival at SS was also read from the tree stage's database with
placement estimates and from the routed database with its extraction (one corner a
session). On average the routed clock came 9 ps earlier than the estimate, and the
drift from register to register ran from -21.8 to +9.1 ps:

========================================  =========  ===================
Registers, by the cell that clocks them   Registers  Early drift at SS
========================================  =========  ===================
gate clones in SLVT, no lift              3,251      -11.9 ps
gate clones in SLVT, lifted               5,212      -8.7 ps
gate clones in LVT, no lift               5,419      -8.1 ps
gate clones in LVT, lifted                1,249      -8.8 ps
stand-in buffers, lifted                  105        -13.6 ps
stand-in buffers, no lift                 10         -4.5 ps
early branch                              9          -18.5 ps
========================================  =========  ===================

The latest registers did not drift, so the spread of the drift went straight into the
skew. The estimate's clock wires are all M5 (19.3 ohm/um, 0.172 fF/um), while the
router spreads the clock nets over M4 to M7, and the balance at SS was done against the
estimate alone. Ways to take the drift out, for the next attempt: balance the leaves,
gates and stand-ins again after the global route from its layer-aware estimates, before
the detailed route; give the trunk and leaf nets a non-default rule, which lowers their
resistance and coupling; or estimate the clock wires from a mix of the clock layers.

ECO
---

The extraction of the routed database read setup +13.84 ps at SS, hold -5.64 ps at
SS and -9.79 ps at FF, 49 data pins within 10 ps of the slew limit and 28 clock drivers
over 74 ps at SS. The first pass repaired 6 slew nets, 41 setup endpoints (6 resizes,
1 buffer) and 1,230 hold endpoints below the 12 ps margin (747 hold buffers), placed
1,075 cells anew and rerouted 2,142 nets, the router twice, since one pin lost its
access point (DRT-1231) and its net was rerouted as well. After the pass's extraction::

    eco: pass 1 figures setup_slow 30.49 hold_slow 23.18 setup_fast 199.81 hold_fast 2.76 slow_clock_drivers 29 slew_pins 5

Hold at FF (+2.76 ps) and five data pins within 10 ps of the slew limit were under
their floors, so a second pass started, and it stopped at once with ``RSZ-0074``
(failed to build a tree from the global routes for a net). The pass's repair had
estimated the new nets from the global router's data, which the first pass's reroute
had left without a tree for some nets, so the stage failed and ``make signoff`` ended
there. Every pass now estimates the new nets from placement (commit dba2029). That form was
tried by starting the second pass from the first pass's database and SPEF in a folder
of its own, with the stage's script changed only in its first lines. The pass repaired
hold and the five slew pins with 28 new or resized cells and 54 rerouted nets (the
router twice again, for one more pin without an access point), and ended in 1,534 s::

    eco: pass 2 figures setup_slow 30.50 hold_slow 23.14 setup_fast 199.76 hold_fast 8.60 slow_clock_drivers 29 slew_pins 0

Every floor was met, so the stage would end there. From the routed database, the two
passes came to about 70 minutes. The 29 clock drivers over 74 ps at SS are this tree's
and were left as they were. The final stage, the own checks and sign-off did not run
on this database, whose tree misses the skew limit.

Not done in r18: the final stage, sign-off and the own checks on its database, the
views, the DRC draws, and the slew of the gate clones' own clock pins.
