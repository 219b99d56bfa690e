DRC windows
===========

Sign-off's DRC runs the kit's deck on 97 of the die's 483 windows in each run. The
windows are the die split evenly into 23 columns by 21 rows of 9.633 by 9.926 um, and
the draw favours windows with more signal wire, so the squares over the SRAM macros
are drawn rarely. Each ``--seed`` gives another draw, and ``check/drc_windows.py``
(the flow document, section DRC windows) places each draw's window files on the
squares and counts the union.

Release 1.3
-----------

On run r22's ``6_final.gds`` (SHA-256 ``fe733715...cb1243425``) the release run's
default draw and 12 further draws, each run from r22's checkout at 0784947 with
its own output folder, two cores each, all passed:

.. code-block:: sh

    signoff run signoff/raycaster.toml --only drc --seed N -j 2 --out DIR/seedN   # N = 1 to 12

A draw took 1,714 to 1,843 s, up to seven side by side. ``make signoff``'s own sign-off run drew the same 97
windows as the release run. Together the draws have checked **362 of the 483
windows (74.9%)**, and the other 121 have not been checked:

=======  ===  =====     =======  ===  =====     =======  ===  =====
Seed     New  Union     Seed     New  Union     Seed     New  Union
=======  ===  =====     =======  ===  =====     =======  ===  =====
default  97   97        4        29   278       9        5    346
1        68   165       5        20   298       10       8    354
2        53   218       6        19   317       11       5    359
3        31   249       7        11   328       12       3    362
--       --   --        8        13   341       --       --   --
=======  ===  =====     =======  ===  =====     =======  ===  =====

The script's output, with the box and the signal wire of every square never drawn, is
in ``runs/drc_windows_r22.txt``. As on release 1.2, each draw adds fewer new squares
than the one before, so the whole die stays out of reach of the draws, and the squares
never drawn are mostly those with little signal wire (over the SRAM macros and at the
die's edge). Whether those squares are clean is not known.

Release 1.2
-----------


Sign-off's DRC runs the kit's deck on 97 of the die's 483 windows in each run. The
windows are the die split evenly into 23 columns by 21 rows of 9.633 by 9.926 um, and
the draw favours windows with more signal wire, so the squares over the SRAM macros
are drawn rarely. Each ``--seed`` gives another draw. Run r16 passed seven draws on the
release database without counting how far they overlap. We counted them and ran 14
more draws on the same database. Every one of the 21 draws passed, and together they
have checked **381 of the 483 windows (78.9%)**. The other 102 have never been checked.

Method
~~~~~~

All draws read the same ``6_final.gds`` (SHA-256 ``8ba586b4...cdd2855c5``) and
``6_final.odb`` of build 7. The 14 new draws ran from a scratch copy of the repository
at cbf7a9e whose build folder linked build 7's final files, two draws at a time, each
with its own output folder under ``/var/cache``:

.. code-block:: sh

    signoff run signoff/raycaster.toml --only drc --seed N -j 2 --out DIR/seedN   # N = 7 to 20

A draw took 24 to 28 minutes on two cores (191% to 194% CPU, about 2,900 CPU
seconds), with one KLayout process of about 0.4 GB per window and up to 3.4 GB in the
sign-off process itself. ``check/drc_windows.py`` (the flow document, section DRC windows) placed
each of the 2,037 window files on exactly one square, and checked for each draw that
its drc status was pass and that it held the 97 different windows of its note. In one
file (seed 8, window 94, square 11,8, mostly over an SRAM bank) most vias lay in the
margin of the square above, so a count of vias alone would have misplaced it. The
window files of seeds 7 to 20 were deleted once counted, and their ``report.json``
files and the counts' JSON were kept outside the repository. The script's output on
all 21 draws, with the box and the signal wire of every square never drawn, is in
``runs/drc_windows.txt``.

Union
~~~~~

Seeds 1 to 6 and the default draw of the release run are r16's, the rest are new:

=======  ===  =====     =======  ===  =====     =======  ===  =====
Seed     New  Union     Seed     New  Union     Seed     New  Union
=======  ===  =====     =======  ===  =====     =======  ===  =====
default  97   97        7        12   332       14       3    372
1        69   166       8        12   344       15       3    375
2        53   219       9        6    350       16       1    376
3        32   251       10       8    358       17       0    376
4        30   281       11       4    362       18       1    377
5        21   302       12       3    365       19       1    378
6        18   320       13       4    369       20       3    381
=======  ===  =====     =======  ===  =====     =======  ===  =====

Of the 102 squares never drawn, 80 lie mostly over an SRAM macro, 14 on the die's edge
and 8 elsewhere:

================  =====  =====  =====  ================  ==========================
Squares           All    Drawn  Never  Draws per square  Median wire pieces of the
                                       and draw          squares never drawn
================  =====  =====  =====  ================  ==========================
Over a macro      117    37     80     0.031             60
Die edge          78     64     14     0.188             73
Rest of the core  288    280    8      0.273             269
================  =====  =====  =====  ================  ==========================

Wire pieces are the routed segments of the regular nets in ``final.def`` that cross a
square. The squares drawn hold a median of 2,047. Few signal wires pass over the
macros, and five squares near the die's corners hold none, so these squares weigh little
in the draw. None is left out of it, though: seed 7 took square 22,1, which holds no
signal wire at all. At one to three new squares a draw, covering the whole die by
further draws would take hundreds of them.

What this count does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Whether the 102 squares never drawn are clean. The die has not been checked whole.
- How the draw weighs the windows. Only which squares the draws took was read.
- Whether a seed always gives the same draw. No seed was run twice.
