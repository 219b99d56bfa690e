r01: first synthesis
====================

The first synthesis of the whole RTL (commit c2d2367, ``make synth``, flow/synth.tcl at
SS with the LVT, RVT and SLVT libraries) decided the core size and the setting of
``RAYS``.

============================  ============  =================
Figure                        Plan          r01
============================  ============  =================
Standard cells                ~52,000       77,052
Standard-cell area (um2)      7,700-8,600   10,876
Flops                         --            16,517
Clock gates                   --            231
SLVT share of cells           < 25%         15.7%
Unplaced setup slack at SS    --            +58 ps
============================  ============  =================

After the scan flop swap the standard cells take 12,086 um2, so 54% utilization asks
for a core of (12,086 + 11,204) / 0.54 = 43,130 um2, 211.3 x 204.12 um (aspect 1.035),
against the plan's 175 to 188 um of width. Most of the flops sit in the context file
(4,060), the fill unit's beat buffer (2,169), the hit unit (about 3,200) and the
configuration and shadow copies (about 1,100).

The design is about 48% over the planned cell count with ``RAYS`` = 20, and ``RAYS``
moves it by only a few percent, so we set the smallest legal value, 18, once the
``workload`` bench run still measured 1000 samples per 1,000 cycles with it
(commit db97b89). Nothing was padded or cut. The unplaced slack of +58 ps was the
first sign that placement would miss: see r02 to r04.
