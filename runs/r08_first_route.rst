r08: first global and detailed route
====================================

r08 continues r07 (commit 9f4bbf2, same RTL) with ``make route NUM_THREADS=8``:
global route with repair, then detailed route. It was stopped in the router's second
iteration, and no database was written after global route.

Global route
------------

The first global route had no overflow on M2 to M7 at the platform's 25% reduction::

    Total          5525233       1193826           21.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 846183 um

It also warned once for every one of the 581 ports (``[WARNING GRT-0036] Pin
hit_data[8] is outside die area.``). ``flow/pins.tcl`` put each pin's center on the die
edge, so half of every pin lay outside, which sign-off's routing check also rejects. The
second pass places each pin half its depth inside the edge.

=====================================  ===============  ===============
Figure                                 after the tree   after global
                                       (r07)            route and repair
=====================================  ===============  ===============
Setup WNS, slow                        -125.8 ps        -148.7 ps
Setup TNS                              -3.29 ns         -0.96 ns
Hold WNS, fast                         +4.9 ps          -31.0 ps
Instances                              104,248          104,931
=====================================  ===============  ===============

The worst setup endpoint is the root gate's enable (``u_root_gate.gate/ENA``, -148.7 ps),
then the pyramid read path (``u_position.coarse_q[68]``, -56.0 ps). The worst hold
endpoint is a pyramid write data pin (``gen_pyramid[0]`` ``wd_in[76]``, -31.0 ps), because
the macros are clocked after their registers. Both have their fixes in the second pass:
the root enable from busy flops and the SRAM clocks tapped ahead of their registers.

Detailed route
--------------

The router's first iteration took 51 minutes on 8 threads and 33 GB, and left 26,622
violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Metal Spacing      201      0    685      0   1167      0    362
    Short                0      2   2716    114    921     18    265
    eolKeepOut           0      0   7278      0    937      0    703

The second iteration ran at about 7.5 minutes for each tenth of the die. At that rate
the route would have taken most of the session, and its database carries the faults
that the second pass removes, so it was stopped after 80 minutes to free the memory for
the second pass. The M2 crowding at pin access is still to be understood; the router
ran with the platform's default settings.
