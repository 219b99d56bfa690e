r10e: the ECO stage on r10's routed database
============================================

Two attempts ran the ECO stage (``make eco``) on r10's routed database, with 8 route
threads, from a checkout of 8a9a348 whose ``flow/eco.tcl`` also put a buffer after
each input port that reached a flop directly (the stitch of that commit left five scan
inputs bare). Neither wrote a database.

Repair
------

Both attempts made the same edits before routing, from the global route's estimates::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0094] Found 13 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 3 buffers.
    [INFO RSZ-0051] Resized 12 instances: 3 up, 0 up match, 0 down, 9 VT
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 59 hold buffers.
    eco: 10 port buffers added
    eco: 192 nets to reroute (188 changed by the repair, 4 under violation markers)

First attempt: the whole design rerouted
----------------------------------------

The detailed router ran track assignment for every net, and its first iteration
reported 1,117,274 violations at 30% and 1,786,739 at 60%, at 40 GB, where a route
from scratch of the same design had 24,642 after the whole iteration. It was stopped
after 43 minutes, before memory ran out.

The session had extracted the routed wires for its before-report, and the extractor
rewrites the stored wire of every net. On ORFS's small ``gcd`` design, routed in a
folder of its own, extraction changed the wire of 431 of 441 nets (the router's patch
shapes were dropped and via stacks merged, and ``isWireOrdered`` was set), and a
detailed route after it stopped with ``DRT-0206`` on about 50 untouched nets. Without
the extraction the same edits on ``gcd`` rerouted incrementally: 421 of 427 unchanged
nets kept identical wires and the router finished with no violation in 64 s.

The extraction for the before-report now runs in a session of its own
(``flow/eco_before.tcl``), and ``flow/eco.tcl`` stops if any net's wire has been
reordered (commit 6adb4af).

Second attempt: a pin without access
------------------------------------

With that change pin access took 12 minutes, and the first iteration reached 20% with
no violation in 14 minutes (26.7 GB), then stopped::

    [ERROR DRT-1231] Pin u_march_loop.u_scheduler.ready_q\[11\]$_SDFF_PP0_/SE does not
    have access point

That flop was not edited: a new cell beside it took its access point. The stage now
catches this error, removes the wire of that pin's net as well and routes again, up to
four times (commit eb3e16f). It has not run again on r10, because r11's detailed route
needed the machine's memory.

Open
----

The ECO has not yet routed to the end on a database of this size, so its time and the
timing it reaches are unknown. Each attempt costs a full pin access (12 minutes) and a
first iteration over every region, whatever the number of changed nets.
