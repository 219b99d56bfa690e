Runs
====

One row for each run that decided something. Slack and TNS are setup figures at SS
(0.63 V, 100 C) after the named stage, with the uncertainty, derates and port budgets
of the specification, read with the flow's SDC (``scan_en`` and ``scan_mode`` free).
Up to placement the clocks are ideal and the parasitics estimated from placement;
from the clock tree on the clocks are propagated, and after routing the parasitics are
extracted. Hold is the worst hold slack at FF. Cells are synthesized standard cells,
instances are everything placed (taps and repair buffers included).

=====  ==================  ========  ========  ========  ============  ==========  ========  ==============================
Run    Stage reached       WNS (ps)  TNS (ns)  Hold      Overflow      Cells       Util.     RTL commit, record
=====  ==================  ========  ========  ========  ============  ==========  ========  ==============================
r01    synthesis           +58       0         --        --            77,052      --        c2d2367, r01_first_synthesis
r02    global placement    -152      -71.8     --        --            --          --        a029bea, r02_first_placement
r03    detailed placement  -144.6    -26.5     --        --            88,135 i.   --        0c14a0c, r02_first_placement
r04    detailed placement  -232.5    -60.6     --        1.04% tiles   87,392 i.   55.1%     429bc02, r04_shared_gradient
r05    detailed placement  -90.9     -0.30     --        --            83,559      --        aad0b90, r05_interpolation
r06    detailed placement  -9.8      -0.125    --        --            83,930      54.7%     2658ddc, r06_trial_netlist
r07    clock tree          -125.8    -3.29     +4.9      --            104,248 i.  58%       5fa2230, r07_clock_tree
r08    global route        -148.7    -0.96     -31.0     0             104,931 i.  --        9f4bbf2, r08_first_route
r08    detailed route      --        --        --        --            --          --        stopped, 26,622 violations
                                                                                             after the first iteration
r09    clock tree          -21.5     -0.04     +7.9      --            99,600 i.   --        c04b066, r09_second_pass
r09    global route        -53.5     -0.12     -17.6     0             100,176 i.  57.2%     c04b066, r09_second_pass
r09    detailed route      --        --        --        --            --          --        stopped, 24,642 violations
                                                                                             after the first iteration
r10    detailed route      -37.0     -0.076    -20.0     --            252,939 i.  57.7%     c04b066, r10_final_route;
                                                                                             4 router markers, sign-off
                                                                                             FAIL (15 items), no ECO
r10e   ECO                 --        --        --        --            --          --        8a9a348, r10_eco; stopped
                                                                                             twice, no database
r11    global route        -21.0     -0.022    +7.6      0             99,585 i.   --        db2c64c, r11_third_pass;
                                                                                             detailed route cut off
r12    global route        -0.9      -0.001    +3.1      0             98,514 i.   --        fac75cc, r12_fourth_pass
r12    detailed route      +7.3      0         -1.5      --            98,514 i.   --        fac75cc, r12_fourth_pass;
                                                                                             no router violation
r12a   first ECO round     +7.0      0         +0.9      --            326,261 i.  56.3%     2f0d5ba, r12_fourth_pass;
                                                                                             sign-off FAIL (slew at SS,
                                                                                             clock slew at TT)
r12b   second ECO round    +21.9     0         -6.8      --            326,322 i.  56.4%     c4eeb8d, r12_fourth_pass;
                                                                                             sign-off FAIL (hold at FF,
                                                                                             clock slew at TT, open)
r13    third ECO round     +22.0     0         +4.4      --            326,535 i.  56.4%     45be75f, r13_eco_rounds;
                                                                                             sign-off: every item passes,
                                                                                             skew still over (own check)
r13    fourth ECO round,   +17.7     0         -13.8     --            --          --        45be75f, r13_eco_rounds;
       first pass                                                                            second pass stopped; skew
                                                                                             95.3 / 79.6 / 73.9 ps
r14    fifth ECO round     +25.0     0         +5.4      --            328,055 i.  56.5%     147e597, r14_clock_trim;
                                                                                             skew 74.7 / 69.8 / 70.7 ps;
                                                                                             sign-off FAIL (slew at SS)
r14    sixth ECO round     +25.0     0         +5.4      --            328,055 i.  56.5%     5b7d832, r14_clock_trim;
                                                                                             release run SIGNOFF PASS
r15    detailed route      +7.3      0         -1.5      --            98,514 i.   --        5b7d832 (at d89d15f),
                                                                                             r15_rebuild; r12's figures,
                                                                                             new machine, 3,733 s
r15    third ECO round     +22.0     0         +4.4      --            --          --        5b7d832, r15_rebuild;
                                                                                             r13's figures; run stopped
                                                                                             in the fourth round
r16    final, whole        +25.0     0         +5.4      --            328,055 i.  56.5%     7dbc800, r16_clean_signoff;
       ``make signoff``                                                                      clean checkout, 15,581 s;
                                                                                             release run SIGNOFF PASS,
                                                                                             every own check passes
r17    clock tree (tree    --        --        --        --            --          --        eb2a7da, r17_tree_stage;
       only, g9)                                                                             estimate skew 77.5 / 68.8 /
                                                                                             74.8 ps, insertion 348.1 ps
                                                                                             at SS, on r16's placement
r17    ECO (one stage,     +35.4     0         +8.9      --            --          --        eb2a7da, r17_tree_stage;
       r16's route)                                                                          one pass, 3,009 s; trial of
                                                                                             the script only
r18    detailed route      --        --        --        0             98,603 i.   --        eb2a7da, r18_routed_tree;
                                                                                             routed skew 92.9 / 78.0 /
                                                                                             85.2 ps (misses SS, FF)
r18    ECO, two passes     +30.5     0         +8.6      --            --          --        dba2029, r18_routed_tree;
                                                                                             second pass restarted from
                                                                                             the first pass's database
r19    final, whole        +22.2     0         +10.5     0 (global     331,027 i.  56.5%     79db119, r19_clean_signoff;
       ``make signoff``                                  route)                              clean checkout, 8,130 s;
                                                                                             skew 79.0 / 70.8 / 77.1 ps,
                                                                                             one ECO pass; sign-off FAIL
                                                                                             (clock pin slew at TT)
r20    detailed route      --        --        --        --            --          --        c150b7f, r19_clean_signoff;
                                                                                             routed skew 88.7 / 72.5 /
                                                                                             70.7 ps (misses SS); cut
                                                                                             off in the ECO
r21    clock balance       --        --        --        --            --          --        4fa7b9f, r21_balance_slew;
                                                                                             balanced spread 39.0 ps at
                                                                                             SS, stopped
r22    final, whole        +43.3     0         +5.4      0 (global     330,818 i.  56.5%     0784947, r22_release_signoff;
       ``make signoff``                                  route)                              clean checkout, 10,714 s;
                                                                                             skew 76.0 / 66.6 / 71.7 ps,
                                                                                             one ECO pass; release run
                                                                                             SIGNOFF PASS (release 1.3)
r23    clock balance       --        --        --        --            --          --        ecbfada, r21_balance_slew;
                                                                                             balanced spread 27.7 ps at
                                                                                             SS, stopped
r24    final, whole        +43.3     0         +5.4      0 (global     330,808 i.  --        884fb6e, r24_power_study;
       ``make signoff``                                  route)                              release 1.3 again, r22's
                                                                                             figures; 23.88 mW of standard
                                                                                             cells; stopped in own checks
r25    clock tree          --        --        --        --            --          --        124b1bd, r25_clone_trials;
                                                                                             spread 71.6 ps at SS, stopped
r26    clock tree          +12.4     0         +7.8      --            97,071 i.   --        657aecd, r25_clone_trials;
                                                                                             clock check failed (82.7 ps,
                                                                                             90 ps register pin slew)
r27    clock tree          +15.0     0         +4.4      --            98,165 i.   --        70347a9, r25_clone_trials;
                                                                                             clock check failed (80.6 ps)
r28    clock tree          -0.9      --        +4.8      --            98,168 i.   --        3066b02, r25_clone_trials;
                                                                                             stopped in the global route's
                                                                                             hold repair
r29    global route        -0.7      -0.0015   +7.8      0             99,167 i.   --        1c947d0, r25_clone_trials;
                                                                                             r28's folder from the second
                                                                                             global route; detailed route
                                                                                             0 violations; cut off in the
                                                                                             ECO
r30    clock tree          +18.1     0         +5.8      --            98,986 i.   --        54976bf, r30_mended_rtl;
                                                                                             mended RTL; clock check
                                                                                             failed (371.4 ps insertion,
                                                                                             85.3 ps skew at SS)
r31    clock tree          --        --        --        --            --          --        ca2c3dd, r30_mended_rtl;
                                                                                             release 1.3's flow, r30's
                                                                                             tree exactly, stopped
r32    final, whole        +30.3     0         +12.1     0 (global     331,254 i.  --        a29108c, r30_mended_rtl;
       ``make signoff``                                  route)                              flow's ECO view; routed skew
                                                                                             96.3 / 88.7 / 92.0 ps, clock
                                                                                             check failed
r33    final,              +31.1     0         +11.2     0 (global     330,450 i.  56.7%     54976bf, r33_mended_rtl_signoff;
       ``make signoff``                                  route)                              sign-off; skew 79.3 / 74.5 /
                                                                                             79.3 ps; SIGNOFF PASS
r34    final,              +31.1     0         +11.2     0 (global     330,450 i.  56.7%     54976bf, r34_clean_signoff;
       ``make signoff``                                  route)                              one run from a clean checkout
                                                                                             of 293b083, r33's figures;
                                                                                             SIGNOFF PASS
r35    final,              +31.1     0         +11.2     0 (global     330,450 i.  56.7%     54976bf, r35_bench_signoff;
       ``make final``,                                   route)                              layout of c9c7861, sign-off
       ``make signoff``                                                                      with the bench of 9e5f4d6,
                                                                                             r34's figures; SIGNOFF PASS
=====  ==================  ========  ========  ========  ============  ==========  ========  ==============================

"i." marks a count of placed instances where the synthesized count was not kept. The
detailed route rows give the router's own violation count; the routes of r08 and r09
wrote no database. r10's instances include 152,763 fill and decap cells.
r10's slack is sign-off's, from extracted parasitics (setup at SS, hold at FF), and its
utilization is sign-off's count. So are r12a's and r12b's slacks (the worst hold over
the corners) and r13's, r14's and r16's, while r12's detailed route row gives the flow's own report of the routed
database (``5_eco_before.rpt``), whose hold at FF sign-off did not confirm. The
utilization of r12a is ``check/targets.tcl``'s final figure.
Overflow at placement is the share of routing tiles over capacity in the placer's
congestion estimate.
