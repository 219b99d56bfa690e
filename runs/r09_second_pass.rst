r09: second pass on the frozen RTL
==================================

r09 is the flow as it stands at commit c04b066, with the RTL frozen at 8ee22b7. Its
stages up to the tree ran with ``NUM_THREADS=4`` and the global route with 8, so a
rebuild must use the same counts to repeat it. It carries every fix that r07 and r08
asked for:

- the root gate's enable as an OR of busy flops (RTL),
- pins placed wholly inside the die,
- SLVT clock buffers,
- SRAM clocks tapped near each macro 60 ps ahead of the median register,
- each synchronizer's second stage right after its first on the chain,
- the flow-mode multicycle on ``scan_en`` at the test clock.

==========================================  ==================  ==================
Figure                                      r07 / r08           r09
==========================================  ==================  ==================
Synthesized cells                           83,930              84,292
Starting utilization                        54.05%              54.07%
Detailed placement WNS (slow, estimated)    +10.6 ps            -33.9 ps
SRAM clock arrival, slow                    514 to 580 ps       320 to 373 ps
                                                                (target 331 ps)
Hold endpoints before repair after the tree 5,689               4,443
Hold buffers after the tree                 9,458               4,528
Setup WNS / TNS after the tree (slow)       -125.8 ps / -3.29   -21.5 ps / -0.04
                                            ns                  ns
Hold WNS after the tree (fast)              +4.9 ps             +7.9 ps
Instances after the tree                    104,248             99,600
Global route overflow                       0                   0
Setup WNS / TNS after global route (slow)   -148.7 ps / -0.96   -53.5 ps / -0.12
                                            ns                  ns
Hold WNS / TNS after global route (fast)    -31.0 ps            -17.6 ps / -0.25
                                                                ns
Instances after global route                104,931             100,176
==========================================  ==================  ==================

The root gate's gating check no longer appears among the failing endpoints. After the
tree the worst setup endpoints are in the step unit's distance register
(``u_march_loop.t_next_q``), and after global route a ray stage field
(``gen_ray_stage[1].fields_q[54]``, -53.5 ps) and the hit unit's gradient multiplicand
(-11.2 ps). The hold misses after global route are the hit port registers
(``hit_out_step``, ``hit_out_f_prev``, -17.6 ps), which the repair at that stage did not
reach before it ended.

Stage times (``NAME.time``): synthesis 113 s, global placement 1,003 s (4 threads),
detailed placement 316 s, tree and repair 917 s, global route and repair 1,851 s.

Detailed route
--------------

The detailed route ran with ``ROUTE_THREADS=8`` and ``ROUTE_END_ITERATION=1``, meant
to stop after the router's first iteration. Its pin access took about 15 minutes and
its first iteration 66 minutes (32 GB at peak), with 24,642 violations left, about as
many as in r08 and again mostly on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Metal Spacing      135      0    596      0   1099      0    330
    Short                0      3   2483    125    761     29    231
    eolKeepOut           0      0   6837      0    733      0    500

The router counts its end iteration from 0, so it went on into the second iteration,
which at r08's pace would have needed more than an hour. It was stopped there, and no
routed database, GDS or whole sign-off run came out of this pass. The setting now
documents that 0 stops after the first iteration.

What was checked on ``5_grt.odb`` instead is in the README. The M2 crowding at pin
access, which both passes show, must be understood before the next route: the router
ran with the platform's defaults, and M2 carries 22% of the wire length and most of the
violations.

Sign-off checks without routing
-------------------------------

``signoff run signoff/raycaster.toml --only logic,placement,macros,grid -D
odb=build/raycaster/5_grt.odb`` on this database::

    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  grid         7 of 7 items passed, 97 s
    PASS  macros       11 of 11 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 123 s
    PASS  crossings    7 of 7 items passed, 145 s
    PASS  rtl          7 of 7 items passed, 866 s
            note: not a full proof: 596 of 51423 compare points rest on 20000 random
            cycles (u_hit_unit.u_gradient.u_lerp_x.high_span[5], ...)
    figures: synth_cells=84292 die_area_um2=46182 core_area_um2=44343 cell_area_um2=14164

``frozen`` was N/A. The timing group needs routed nets for its extraction and stopped
with "extraction found no routed net", so no sign-off slack exists for this pass.

Idle power split
----------------

The idle power report of this pass gives 13.717 mW for both the clock network and the
combinational logic in the typical busy window. That is a coincidence of the two sums,
not a fault of the split: OpenSTA's text report of the same window
(``build/idlepower/run/busy_typical.power``, read again on 2026-12-21) gives internal
and switching power of 8.7391 and 4.9783 mW for the clock group and 6.1522 and 7.5652
mW for the combinational group, each adding up to 13.7174 mW, and the script adds
internal and switching power of each group.
