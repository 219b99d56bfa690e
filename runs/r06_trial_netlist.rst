r06: the placed trial netlist
=============================

r06 is ``make place NUM_THREADS=10`` on a clean checkout of commit 2658ddc: RTL with
``RAYS`` = 18, the interpolation and port register changes of r05, and the core widened
to 217.2 um for 54% starting utilization.

====================================  =====================================
Figure                                r06
====================================  =====================================
Synthesized cells                     83,930 (244 clock gates, 16,682 flops)
Synthesized standard-cell area        11,546 um2
SLVT share, synthesized               21.1%
Core                                  217.2 x 204.12 um, aspect 1.06
Utilization, start and placed         54.0% and 54.7% (13,066 um2 of cells)
Placed instances                      91,132
Global placement WNS / TNS            +42.5 ps / 0
Detailed placement WNS / TNS          -9.8 ps / -0.125 ns
Same, scan_en and scan_mode held 0    +37.5 ps / 0
Stage times                           synthesis 108 s, floorplan 17 s, scan 20 s,
                                      slices 19 s, global 918 s, detailed 198 s
====================================  =====================================

All the endpoints that fail after detailed placement are the SE pins of scan flops,
reached from ``scan_en``. The flow's own mode leaves ``scan_en`` free so that the
shift paths get hold repair, and times it against ``clk_core`` with the scan port's
200 ps budget, which the specification's modes never see: ``func`` holds it at 0 and
``shift`` runs at 100 MHz. With the pin held at 0, as in ``func``, the worst path is
``u_hit_unit.read_entry[0]`` to ``hit_data[91]`` at +37.5 ps. The repair after the
clock tree will see the same ``scan_en`` tree again. The floorplan check passed with 0
failures; scan chains are not stitched yet, so it did not judge them.

``runs/r06_worst_paths.txt`` holds the endpoint lists and the worst paths.
