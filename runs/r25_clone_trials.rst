r25 to r27: larger gate clones, shared lifts and the first power run
===================================================================

Runs r25 to r27 share one build folder under ``/var/cache/r25``. r25 is a clean clone of
124b1bd with `make signoff NUM_THREADS=8 ROUTE_THREADS=8`. Its placement came out byte
for byte equal to r24's (``3_stitch.odb``), and r26 (657aecd) and r27 (70347a9) were the
same folder pulled to a later commit, so that `make` started again at the clock tree.

r25: clones of 64 registers, shared lifts, slew limit on every sized clock cell
-------------------------------------------------------------------------------

Commit 124b1bd cloned each gate into parts of up to 64 registers within 56 um, moved
the lifted clones of each trunk leaf onto one shared buffer, and let no leaf, stand-in,
shared buffer or early-branch buffer take a size that put more than 72 ps of slew at SS
on its own clock input or on the clock pins that it drives. The tree stage shared 624
lift buffers into 59 buffers, and left 35 lifts of their own, but the tree spread 71.6 ps
at SS (273.6 to 345.2 ps):

* The early branch's cluster buffers sit behind a chain of ``BUFx2`` delay buffers whose
  last one drives all five across about 120 um. No size of theirs keeps their own input
  under the limit, so each took the size with the least slew, and their flops came
  345 ps late.
* Clones that had needed one lift ended up to 34 ps off the aim below the shared buffers,
  whose delay differs from a lift's.

The run was stopped in its tree stage's repair. The shared buffers and the limit on
stand-ins were taken out (657aecd), and the leaves kept the limit.

r26: clones of 64 registers
---------------------------

At 657aecd the tree stage built 660 gates and copies and balanced them to the same
spread as the trial on r24's placement (36.4 ps at SS, 278.8 to 315.2 ps), and the
threshold voltage recovery swapped 20,311 cells (16,610 flops). The clock check on the
stage's database then failed and stopped the run:

======================  ==========  ==========  ==========
Figure                  SS          TT          FF
======================  ==========  ==========  ==========
core skew (ps)          82.7        68.4        65.5
core insertion (ps)     339.2       273.0       239.8
worst register clock    121.0       90.4        81.4
pin slew (ps)
core register pins      --          3,539       --
over 60 ps
fabric register pins    --          797         --
over 60 ps
======================  ==========  ==========  ==========

The 247 size steps for slew had reached ``ICGx5``, the largest gate of the ladder, on
clones whose registers still saw more, and the fabric clones, which the balance never
sizes, stayed at the first ``ICGx4``. Commit 70347a9 returned to 32 registers within
28 um.

r27: release 1.3's clones with the leaves' slew limit and the recovery at the tree stage
-----------------------------------------------------------------------------------------

At 70347a9 the tree stage went back to clones of 32 registers within 28 um and kept the
leaves' slew limit and the threshold voltage recovery (flops with 40 ps of setup slack
at SS to RVT, SLVT logic with 150 ps to LVT, then setup repair). The clock check on the
stage's database failed again and stopped the run. Read on the database before repair
(``4_cts_tree.odb``) and after it (``4_cts.odb``), with r24's for comparison:

===============================  ===========  ===========  ===========  ===========
Figure (ps)                      r27 before   r27 after    r24 before   r24 after
                                 repair       repair       repair       repair
===============================  ===========  ===========  ===========  ===========
core skew at SS                  75.2         80.6         78.1         77.0
core skew at FF                  73.7         80.1         68.6         69.9
core insertion at SS             335.6        340.3        338.2        336.1
worst tree cell clock pin slew   --           121.2        --           122.5
at TT
===============================  ===========  ===========  ===========  ===========

The leaves' limit took 3 ps off the skew at SS and added 5 ps at FF, and left the
worst gate clock pin (``u_march_loop.l1a_gate.gate_3``) at 121 ps, since a leaf within
the balance's tolerance is never resized. The recovery swapped 20,422 cells (16,626
flops) and no clock cell, but the setup repair after it resized and legalized cells
around the tree, and the latest register (``hit_out_step[13]``) came 4.7 ps later at SS
and 5.8 ps later at FF. Commit 3066b02 took the leaves' limit out and moved the
recovery to the ECO's first extraction, where the cells keep their places and a swap
needs no reroute.

Shared lifts on release 1.3's clones (trial)
--------------------------------------------

A trial on r24's placement with release 1.3's clones, lifted clones moved onto one
``BUFx12f`` per leaf, and late clones moved back to their leaves (the 3066b02 flow with
the procedures of 124b1bd and that change) shared 762 lifts into 54 buffers and ended
its tree stage with 189 lifts of its own, a spread of 32.6 ps at SS and 49.0 ps at FF
(r24: 34.5 and 38.1 ps). ``flow/power_study.sh`` on its ``4_cts_tree.odb``:

====================  ==========  ==========
Kind (mW)             r24         trial
====================  ==========  ==========
clock lift buffers    1.577       0.503
clock gates           2.274       2.447
shared buffers and    0.276       1.404
fabric tree
standard cells        23.626      23.504
====================  ==========  ==========

A lift costs little of its own. Most of its power is the clone's clock pin that it
drives, which switches just as often behind a shared buffer, and the shared buffers'
own internal power took up what the lifts saved. Sharing is not pursued further.

r28: release 1.3's tree with the new view, stopped in the global route's hold repair
-------------------------------------------------------------------------------------

At 3066b02 (release 1.3's tree, constraints read after the parasitics, the global
route's repair with 20 ps of hold margin and 300 ps of data slew, the ECO at three
corners with the threshold voltage recovery) the tree stage repeated r22's tree and
passed its clock check with r22's figures (77.0 / 68.6 / 69.9 ps of skew at SS / TT /
FF), with setup at -0.9 ps at SS and hold at +4.8 ps at FF after repair (r24: -0.1 and
+4.8 ps). The balance on the first global route reached r22's spread at SS (22.4 ps,
289.5 to 311.8 ps) and 47.2 ps at FF (r22: 44.3 ps), and the second global route read
23.0 ps at SS and 37.1 ps at FF. Its repair then met 17 slew violations under 300 ps
(34 buffers) and 78 setup endpoints, and its hold repair found 14,496 endpoints under
the 20 ps margin. After 4,145 buffers (+1.2% of cell area), with the worst endpoint
(``u_fill_unit.entry_data[852]/SI``) still at 11.3 ps, the run was stopped, and the
margin went back to 10 ps. Stage times, beside the trials: ``4_cts`` 1,709 s,
``5_balance`` 913 s.

r29: the landed flow from the second global route
-------------------------------------------------

The same folder pulled to 1c947d0 (hold margin back to 10 ps) started again at the
second global route (449 s): 17 slew violations under 300 ps (34 buffers), 447 hold
buffers for 422 endpoints, no overflow, and setup -0.7 ps at SS, hold +7.8 ps at FF
against the global route's estimates (r22 and r24: -7.1 and -0.6 ps). The detailed
route ended with no violation in 2,057 s (17,328 / 1,763 / 756 / 18 / 6 / 6 / 0 after
each iteration). The ECO's first extraction, timed at three corners with the
constraints read after the SPEF:

=================================  =========  =========  =========  ==========
Figure (ps)                        SS         TT         FF         Slew pins
=================================  =========  =========  =========  ==========
setup, pass 0                      +35.79     +136.69    +183.29    6
hold, pass 0                       +13.08     +9.23      +1.39
setup after the threshold          +4.57      +136.35    +183.13    48
voltage recovery
hold after the recovery            +16.88     +11.03     +5.50
=================================  =========  =========  =========  ==========

The 300 ps limit at the global route left 6 data pins over 310 ps where r22 had 43.
The first routed pass placed 125 cells anew and rerouted 237 nets. The stage was
still running when the session ended, so r29 has no final database and no sign-off
figures.
