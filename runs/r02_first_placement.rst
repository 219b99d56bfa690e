r02 and r03: first placements
=============================

The first run of the placement stages (RTL at commit a029bea) stopped after global
placement on the flow's own supply check::

    Error: global_place.tcl, 98 global placement checks failed:
    17896 supply pins are on no net

The scan swap and the repair buffers were not on the supply nets, because
``global_connect`` ran only at the floorplan. The stage now runs ``global_connect``
after placement and repair. Its timing at that point was already a guide: WNS -152 ps
and TNS -71.8 ns at SS, with the worst endpoints on the scan enable tree (a crossing
bound applied to ``scan_en`` through the fabric clock) and on the third
interpolation level.

r03 (RTL at commit 0c14a0c) reached detailed placement with WNS -144.6 ps and TNS
-26.5 ns, 88,135 instances. The worst endpoint was
``u_march_loop.u_interpolator.level3_low_q[21]``.

==================  =========  =========
Stage               WNS (ps)   TNS (ns)
==================  =========  =========
r02 global          -152       -71.8
r03 global          -127.3     -24.5
r03 detailed        -144.6     -26.5
==================  =========  =========
