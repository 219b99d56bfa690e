Release 1.2's ECO rounds
========================

These are the scripts of release 1.2's six ECO rounds on the routed database, copied
unchanged from ``flow/`` of commit 7dbc800, the design of release 1.2 (tag ``v1.2``).
The present layout does not need them: its ECO is the single stage ``5_eco``
(``flow/eco.tcl`` with ``flow/eco_passes.tcl`` and ``flow/eco_extract.tcl``), followed
by the clock trim ``5_trim``. Nothing in this folder is part of the build or of CI.

They run only at commit 7dbc800, where that commit's Makefile calls them with its own
``flow/eco.tcl``, ``flow/eco_passes.tcl``, ``flow/eco_extract.tcl`` and
``flow/common.tcl``, which differ from today's; ``make signoff`` there rebuilds
release 1.2's database (run r16):

==========  ==========================================  ===================================
Stage       Scripts                                     Round
==========  ==========================================  ===================================
5_eco       ``eco_before.tcl``, ``eco.tcl``,            timing before the round, the first
            ``eco_report.tcl``                          repair, timing after it
5_eco2      ``eco_second.tcl``                          slew and hold from the first
                                                        round's extraction
5_eco3      ``eco_third.tcl``                           clock gate sizing and hold repair
5_eco4      ``eco_balance.tcl``,                        core clock balance at the leaves,
            ``eco_balance_plan.tcl``                    then hold repair
5_eco5      ``eco_trim.tcl``, ``eco_trim_plan.tcl``     clock trim, then hold repair
5_eco6      ``eco_slew.tcl``                            pins over the slew limit, mended by
                                                        their drivers' threshold voltage
==========  ==========================================  ===================================

Each script's own header says what its round does.
