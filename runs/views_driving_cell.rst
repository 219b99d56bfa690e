Liberty models: driving cells and derates
=========================================

The r10 views run found the Liberty models optimistic against the flat block at the
inputs, and we suspected the driving cells in the constraints that
``write_timing_model`` reads. The hand-off constraints had no driver on the clock
ports already, since ``views_sdc.tcl`` takes it off, so the clock driver cannot explain
r10's figures. The data ports kept their ``BUFx4_ASAP7_75t_L``, and the trial below
shows that the model counted it into each input arc while the top drove the pin again.
It also shows that the model carries none of the derates, which explains most of what
r10 measured.

Trial
-----

There is no routed database of the current pass, so the trial used the placed database
of build 5 (``3_placed.odb``, SHA-256 ``805b0ae1...48e24f8``, 91,621 instances, SS WNS
-15.8 ps with ideal clocks in its own report). A small Tcl wrapper, which is not
committed, replaced ``read_spef`` with ``estimate_parasitics -placement`` (the flow's
layer values, clock wires on M5) and sourced each views script in turn:
``views_lef.tcl``, then ``views_sdc_block.tcl`` and ``views_sdc.tcl`` for both modes at
both corners, ``views_liberty.tcl`` and ``views_model_check.tcl``. The constraints were
built once with the scripts of 16ca190, and the models were written from them by the
scripts of 16ca190 (before) and of this change (after). Each session ran on 2 threads,
with the SS and FF sessions side by side. A model session took 113 to 156 s.

The database has no clock tree, and the views scripts propagate the clocks, so each
clock net is timed as one unbuffered net through the clock gates. The ``clk_core``
insertion delay runs from 35 ps to 4.56 ns at SS, and some gate clock pins see slews of
7 to 8 ns. The figures below therefore compare the model with the flat block on this
database, and their size says nothing about a routed block.

Driving cells
-------------

The model pins carry the whole port load (``scan_in[4]`` has 1.5671 fF in the model and
1.57 fF on the flat port), and the top's driver sees that load. With the driver also
inside the arcs, every input was pessimistic in setup and optimistic in hold by one
driver delay. The model is now written from the hand-off constraints without their
``set_driving_cell`` lines, which are read back afterwards for the flat port slacks. The
flat slacks agree to 0.00 ps between the two scripts. Moving from the old model to the
new one changed the model's port slacks as follows (ps):

==============  ===========================  ===========================
Check           SS                           FF
==============  ===========================  ===========================
Input setup     +5.0 to +26.7, median +8.7   +2.1 to +10.6, median +3.9
Input hold      -24.2 to -4.8, median -8.1   -10.6 to -2.2, median -3.9
Outputs         0.00                         0.00
==============  ===========================  ===========================

For the size of the clock driver, one more model was written with ``BUFx4_ASAP7_75t_L``
put back on both clock ports and compared with the same flat block. At SS its input
setup slacks rose by 27 to 88 ps (median 41.6) and its input hold slacks fell by 44 to
124 ps, and the outputs moved by 44 to 115 ps (setup down, hold up). At FF the medians
were about 18 ps. The clock driver is therefore kept off, as before.

Derates
-------

Timed without its derates, the flat block matches the new model to within 7 ps at
every data input. At ``scan_in[4]`` (SS) the flat setup slack is 424.87 ps with the
derates, 623.53 ps without them, and 628.39 ps in the model. ``write_timing_model``
leaves the derates out, although the model header claimed that the arcs included them.
r10's own figures agree. At ``ahb_hready`` the path inside takes 271.9 ps, the clock
arrives at 159.0 ps and setup needs 21.3 ps, and 271.9 / 1.05 - 159.0 / 0.95 + 21.3 =
112.9 ps is exactly the model's setup value there. The 21.3 ps was thus not missing
from the model. Only the derates were.

``views_model_check.tcl`` now compares the model with the flat block timed without
derates, and it still reports the difference against the derated block. The header of
each model and the documents now say that the models carry no derates.

Results
-------

Largest difference, model slack less flat slack, in ps. The underated rows are the
check's own comparison, and the derated rows are the earlier comparison, which includes
the derates that the model lacks.

=====================================  ========  ========  ========  ========
Comparison                             SS,       SS,       FF,       FF,
                                       before    after     before    after
=====================================  ========  ========  ========  ========
Input setup, flat without derates      -23.9     +6.9      -11.4     +2.6
Input hold, flat without derates       +21.0     -6.0      +11.4     -3.4
Output setup, flat without derates     -12.7     -12.7     -6.5      -6.5
Output hold, flat without derates      +3187.2   +3187.2   +1514.8   +1514.8
Reset setup, flat without derates      +31.3     +39.4     +34.5     +38.0
Input setup, flat with derates         +196.1    +203.5    +130.4    +133.8
Input hold, flat with derates          +238.7    +231.8    +157.3    +154.0
Output setup, flat with derates        +236.1    +236.1    +154.5    +154.5
Output hold, flat with derates         +3204.1   +3204.1   +1525.3   +1525.3
=====================================  ========  ========  ========  ========

From ``views/check/liberty_ss.rpt`` after the change::

    input  setup 371 ports, largest difference     6.92 at scan_in[3]       (flat -422.25, model -415.34)
    input  hold  371 ports, largest difference    -5.96 at scan_in[3]       (flat -167.02, model -172.99)
    output setup 186 ports, largest difference   -12.65 at axi_rready       (flat -264.19, model -276.84)
    output hold  186 ports, largest difference  3187.15 at ray_ready        (flat -2522.30, model 664.85)

We take the remaining input difference to be the ideal edge at an undriven port while
the model is written, which makes the first gate a little faster. It was not traced
further. The output hold difference is the single delay table of each output,
and the reset difference is the block's ``-ignore_clock_latency`` bound, as in r10.

The new corner check in ``views_liberty.tcl`` was seen to fail on a session with both
corners loaded (``more than the ss corner is loaded: slow fast, ...``). A flat table
without ``ray_valid`` made the model check fail with ``ray_valid: missing from the model
or a table``. Before this change such a port was skipped.

Not run
-------

- No ``make views`` ran, and no model was written from a routed database with its SPEF.
  The r10 figures were not reproduced, and the derate explanation rests on the
  ``ahb_hready`` arithmetic above.
- The trial's clock nets had no tree. A trial with ideal clocks was tried and dropped,
  because its models came out 1.4 to 4.6 ns off the flat block at input hold and output
  setup.
- The shift constraints were read on the wrapper only, as before.
- Nothing here restores the derates in the model or gives outputs a shortest delay.

Reverted after the first routed build
-------------------------------------

The first ``make views`` on a routed database (run r12, after the first ECO round)
failed its netlist read-back with this change: the flat port slacks, now taken after
``write_timing_model``, differed from the netlist and SPEF's by up to 13.5 ps at the
outputs (``hit_data[29]``). Reading the derates again before taking them left the
difference as it was, and the script of 16ca190, which takes them before the model,
gave 0.000 ps on the same database. ``write_timing_model`` therefore changes more of the
session's timing than the derates. The model and the flat comparison went back to that
script (commit c4eeb8d), with the corrected header. The models therefore again carry
each data port's driving cell in its input arcs, and the model check again compares
them with the derated flat block, so the differences it reports include the derates.

