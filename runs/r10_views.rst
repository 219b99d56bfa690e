r10: hand-off views
===================

The hand-off views were built from r10's final database, SPEF, DEF and GDS (the
second pass routed to the end, without the ECO, RTL of 8ee22b7) by ``make views`` at
commit a86d62c. The target ran on a copy of r10's final files, so no stage of the flow
ran::

    make views VIEWS_FROM=R10 BUILD_DIR=OUT NUM_THREADS=4

It took 1,164 s in all, and each view was read back in the tool that uses it. Every
read-back passed. The Liberty models are optimistic against the flat block, by up to
37 to 53 ps at the inputs and 40 ps at the outputs at SS, and they hide output hold.

Times
-----

Each OpenSTA session loads the final database and the 145 MB SPEF, which takes about a
minute of each figure below (``views/check/views.time``).

==================================================  ===========  ===========
Step                                                SS           FF
==================================================  ===========  ===========
Abstract (two ``write_abstract_lef`` forms, merge)  50 s
Netlists                                            6 s
Block constraints, ``func`` and ``shift``           90 s, 69 s   100 s, 66 s
Hand-off constraints, ``func`` and ``shift``        70 s, 76 s   76 s, 73 s
Liberty model                                       97 s         112 s
Abstract read-back                                  0 s
Model read-back and comparison                      1 s          1 s
Netlist and SPEF read-back                          84 s         80 s
Physical netlist and SPEF read-back                 99 s
GDS read-back                                       14 s
==================================================  ===========  ===========

Read-back
---------

==========================  ==============================  ======================================
View                        Read by                         Result
==========================  ==============================  ======================================
``raycaster.lef``           OpenROAD ``read_lef``           221.562 x 208.44 um, CLASS BLOCK; 581
                                                            signal pins, one shape each, directions
                                                            as the ports; ``VDD`` and ``VSS`` 10
                                                            M9 straps each; M1 to M7 covered, 30
                                                            M8 and 10 M9 mesh shapes
``raycaster_ss.lib``,       OpenROAD ``read_liberty`` with  the model read without a warning; 371 inputs with
``raycaster_ff.lib``        the abstract and a wrapper      setup and hold, 186 outputs with a
                                                            clock-to-output delay, both resets with
                                                            setup, both clocks with insertion
                                                            delay, 20 ports without arcs as listed
``raycaster.v``             OpenROAD with the SPEF at SS    93,352 standard cells and 10 SRAMs; port
                            and at FF                       slacks equal to the database's (0.000
                                                            ps); setup -36.96 ps, hold -16.08 ps at
                                                            SS; setup +189.56 ps, hold -18.03 ps at
                                                            FF
``raycaster_physical.v``    OpenROAD with the SPEF at SS    252,939 instances (77,898 fill, 74,865
                                                            decap, 6,814 tap); port slacks equal;
                                                            20 warnings for the SRAMs' ``VDD`` and
                                                            ``VSS``
``raycaster.gds``           KLayout Python                  top cell ``raycaster`` alone, 193
                                                            cells, 43 layers, 252,939 placed cells
                                                            as the DEF's components, 1,003,696 via
                                                            instances, extent equal to the die,
                                                            only the two SRAM cells empty
``raycaster_*.sdc``         OpenROAD ``read_sdc``           ``func`` on the flat block, the
                                                            wrapper and both netlists, ``shift`` on
                                                            the wrapper: no warning
==========================  ==============================  ======================================

The pin sides agree with the Raycaster integration notes, section Pins: ``ray_*``,
``ahb_*``, ``clk_fabric`` and ``rst_fabric_n`` west on M4, ``hit_*`` east on M4,
``axi_*`` north on M5, ``clk_core``, ``rst_core_n`` and ``scan_*`` south on M5.

Each read-back was seen to fail once on a bad input. A model whose ``ray_valid`` hold
arc was renamed failed with ``ray_valid: no hold_rising arc``. An abstract without the
``hit_valid`` pin failed with ``hit_valid: port without a pin``. A DEF that counted one
component more failed the GDS check with ``252939 cells placed in the top cell, the DEF
has 252940 components``. A database table with one slack changed failed the netlist
check with ``port slacks differ from the database's by up to 328.816 ps``. A block SDC
with an added ``set_false_path -from [get_ports {ray_valid}]`` stopped the hand-off
constraints with ``no reason is written for``.

Liberty against the flat block
------------------------------

Each model was timed around a wrapper under the same functional constraints as the
flat block with its SPEF, and the worst setup and hold slack of every port was
compared (model slack less flat slack, so a positive figure is optimistic). From
``views/check/liberty_ss.rpt``::

    input  setup 371 ports, largest difference    36.98 at hit_ready        (flat 52.90, model 89.88)
    input  hold  371 ports, largest difference    53.16 at scan_in[6]       (flat 18.79, model 71.95)
    output setup 186 ports, largest difference    39.70 at ahb_hrdata[3]    (flat 83.24, model 122.94)
    output hold  186 ports, largest difference   639.45 at ahb_hrdata[26]   (flat 165.95, model 805.40)
    reset  setup   2 ports, largest difference   369.93 at rst_core_n       (flat 956.27, model 1326.21)

==============================  ================  ================
Largest difference (ps)         SS                FF
==============================  ================  ================
Input setup                     +37.0             +23.2
Input hold                      +53.2             +32.2
Output setup (clock to output)  +39.7             +21.4
Output hold                     +639.5            +313.2
Reset setup                     +369.9            +254.7
Comparisons below zero          9 of 1,116,       2 of 1,116,
                                down to -14.0     down to -1.8
==============================  ================  ================

The model is optimistic at nearly every port. At ``ahb_hready`` (SS) the flat setup
path runs 271.9 ps from the port to ``u_ahb_regs.phase_addr[8]``, whose clock arrives
at 159.0 ps and needs 21.3 ps of library setup time. The model's setup value there is
112.9 ps, which is that path without the derates (271.9 / 1.05 - 159.0 / 0.95 + 21.3),
because ``write_timing_model`` leaves the derates out of the model. The later record
"Liberty models: driving cells and derates" shows this on a placed database, where the
derates account for the input hold difference as well. Each output arc has one delay
table, from the longest path, so the model's hold check at ``ahb_hrdata`` sees the
959 ps read path where the block has a much shorter one. The reset pins carry a
``set_max_delay -ignore_clock_latency`` bound in the block, which becomes an ordinary
setup arc in the model. The models are therefore fit for a first look at the top, not
for sign-off across the boundary, and top-level hold at the outputs must be taken from
the netlist with SPEF.

Hand-off constraints against the block's
----------------------------------------

The hand-off constraints take the clock driver off the clock ports and write the budgets
as plain delays. Their port slacks on the flat block differ from those of the block
constraints as sign-off reads them by at most 4.07 ps (setup) and 7.32 ps (hold) at SS
and 1.82 ps and 2.14 ps at FF. That is the clock driver's uneven share of the register
arrivals. In a trial with the driver kept, the plain form gave the reference form's
input slacks to 0.001 ps, and its output slacks showed that OpenSTA takes the late
arrival for a ``-max`` output budget and the early one for ``-min``, as the script now
does. The reference registers were chosen in one
session for each mode and corner, as sign-off chooses them, so each file names its own.

Not checked
-----------

- The shift constraints were read on the wrapper only, and their port slacks were not
  compared with the block constraints' in shift mode.
- No top-level placement, route or timing run used the abstract or the models.
- The GDS was read and counted, not compared shape by shape with the DEF. DRC and LVS
  are sign-off's.
- The SRAMs' supply connections are dropped when the physical netlist is read, because
  the fakeram Liberty has no ``pg_pin``.
- No model was made at TT, and none from an ECO database, because the ECO has not run.

While the scripts were written, the first merge of the two abstracts ran for 25 min on
a regular expression over the 5.4 MB drawn form. With a plain string search the whole
abstract step takes 50 s. The first run of ``views_sdc.tcl`` crashed in ``get_property``
on an arrival before any timing had run, and it now reports the worst slack first.
