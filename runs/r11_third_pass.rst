r11: third pass, with the floorplan's bank gaps and the flow's own clock tree
============================================================================

r11 rebuilds the frozen RTL (8ee22b7) from the floorplan on, with the fixes that the
second pass (r10) pointed to: a 0.96 um gap between the two banks of each stack, a
buffer on every scan input at the stitch, per-layer global-route reductions, padded
legalization, and a clock tree built by the flow's own script in place of the tree
builder. Synthesis was not rerun: its inputs are unchanged, so the stamp kept r10's
netlist.

Commands, with ``build`` on a fresh cache folder and 8 threads throughout::

    make $PWD/build/raycaster/3_placed.odb NUM_THREADS=8        # at b060a2c
    make $PWD/build/raycaster/4_cts.odb NUM_THREADS=8           # at 641cefd
    make $PWD/build/raycaster/5_route.odb NUM_THREADS=8 ROUTE_THREADS=8   # at db2c64c

The global-route and detailed-route scripts of db2c64c are those of 11bb85e.

Placement
---------

Placement ran as in r10 with the new floorplan (global placement 1,337 s on a
machine shared with other jobs). After detailed placement the worst setup slack at SS
was -15.8 ps (TNS -0.016 ns), against -33.9 ps (-0.086 ns) in r10's placement, with
91,621 instances. The stitch now adds a ``BUFx2_ASAP7_75t_R`` beside each of the 17
scan inputs, which ``buffer_ports`` had left bare because nothing read them before the
chains existed::

    scan stitch: buffer scan_in_0_buffer added after scan_in[0]

Clock tree trials
-----------------

The tree script was developed on r10's detailed placement (the same netlist, with the
old floorplan), each trial stopped after the tree was built and timed with placement
estimates (clock wires on M5). Figures are the mid arrival of the core clock's 15,265
register and SRAM clock pins at SS, as the script's ``clock`` log lines give them.

=====================================================  ==========  ===================
Trial                                                  Median      1% to 99%
=====================================================  ==========  ===================
Bottom-up levels of 8 (512, 64, 8), root gate          391.4       (not logged)
``ICGx8DC`` at the trunk's centre, port wire unbuffered
Levels of 16 (256, 16)                                 392.0       (not logged)
Levels of 16, 16 and 4                                 383.6       (not logged)
Port line with repeaters every 40 um                   338.5       (not logged)
Top-down quarters, 1/4/16/64/256 buffers               326.2       306.3 to 349.3
Early flops on a branch of their own, gate clones of   304.2       283.8 to 335.3
at most 16 registers within 20 um (2,377 gates)
The same with three levels and leaves of 40 gates      326.0       303.1 to 361.8
The tree builder on the root gate's net, same clones   326.6       302.1 to 375.3
=====================================================  ==========  ===================

The breakdown of the first trial showed where the time went: 166 ps from the port
buffer to the root gate's output, over an unbuffered wire of about 125 um that also
fed the nine early flops, and 115 ps through the first trunk level, whose buffer drove
16 loads spread over the whole core. A chain printed for the worst register of the
top-down trial read::

    clkport_0/A      4.9    clktree0_381/A  124.9    clktree2_231/A  248.2
    root gate/CLK  102.2    clktree1_295/A  189.9    clktree4_213/A  312.8

which is about 100 ps to the root gate, 23 ps for the gate, 65 ps down to the
south-east quarter's buffer, and 25 to 60 ps a level below. The south-east quarter
(the east bank column, the pyramids and the east strip) holds few sinks over a large
area, and its branch was 20 to 25 ps later than the other three at the second level.

Balance
-------

The first balance stepped each buffer one size at a time toward the median and did not
converge: the spread grew from 283.8-335.3 to 290.2-344.3 ps over three rounds. The
second sized each buffer against its siblings from a measured shift, and also wandered.
The cause was found afterwards: ``swapMaster`` drops the wire parasitics of the
instance's nets, so every arrival measured after a size change saw bare wires. On one
trunk buffer::

    before: 268.8    after swapping to BUFx12f and back: 242.0
    after estimate_parasitics: 268.8

The balance that built r11's tree (commit 641cefd) has this fault. The script now
estimates a resized buffer's nets at once and tries each size in SLVT and LVT (commit
cf153b9). A trial of that code on r10's placement brought the largest offset between
siblings from 29.2 to 6.2 ps at the top, 12.3 to 6.3 ps at the second level and 7.4 to
4.9 ps at the third, and narrowed the spread of mid arrivals (ps)::

    clock built:    slow 1/5/50/95/99 283.8/286.5/304.3/328.5/335.3, max 352.0
                    fast 1/5/50/95/99 201.0/202.5/214.1/235.7/240.9
    clock balanced: slow 1/5/50/95/99 303.9/306.9/315.5/326.1/332.2, max 349.3
                    fast 1/5/50/95/99 202.0/203.7/213.1/232.3/236.5

With the 5% derates, a latest mid arrival of 349 ps reads about 367 ps late, over the
specification's 350 ps, so the tree also needs a shorter path, not only a narrower one.

r11's tree
----------

From the tree stage's log (``4_cts.log``), SS then FF, mid arrivals in ps::

    clock built:    slow 67.7 to 354.8, 1/5/50/95/99 285.2/288.0/304.5/327.0/334.3
    clock balanced: slow 67.7 to 357.1, 1/5/50/95/99 294.2/296.9/311.1/334.3/342.8
    clock: early branch at 91.3 ps, median 311.1 ps
    clock: 13 delay buffers ahead of 9 registers, 309.5 ps
    clock final:    slow 288.4 to 356.5, 1/5/50/95/99 293.6/296.2/310.7/333.6/341.7
                    fast 181.3 to 256.3, 1/5/50/95/99 199.2/200.8/212.9/235.8/239.1

The faulty balance moved the median up by 7 ps and did not narrow the spread.

The 243 gates became 2,334 copies, under 256 leaf, 64, 16, 4 and 1 trunk buffers. The
early branch's LVT delay buffers, balanced at SS, left those nine flops about 30 ps
ahead of the rest at FF (181.3 ps against a 1% point of 199.2 ps), so the branch is
SLVT from commit 8d4abc5 on. With the 5% derates on top of a 68 ps spread of mid
arrivals at SS, the specification's 80 ps skew and 350 ps insertion are not expected
to be met by this tree; the routed figures come from ``check/clock_tree.py``.

After the tree, repair inserted 325 buffers for slew and capacitance, 17 for setup and
4,721 for hold (r10's tree stage: 4,528), and the stage report (``4_cts.rpt``) read
setup +16.2 ps at SS and hold +7.1 ps at FF, with 99,243 instances at 58%
utilization. The stage took 1,465 s.

Global route
------------

With the new per-layer reductions the router moved wire up from M2 and M3 (demand in
the router's units, r10 then r11)::

    M2  281,377 -> 193,750     M5  137,784 -> 218,217
    M3  453,855 -> 364,830     M6   99,563 -> 123,424
    M4  122,621 -> 199,986     M7   32,999 ->  44,804

with no overflow and 831,228 um of wire (r10 800,861 um). After its repair (21
buffers for slew, 8 for setup, 313 for hold) the stage report read setup -21.0 ps at
SS (TNS -0.022 ns) and hold +7.6 ps at FF, with 99,585 instances, in 856 s.

Equivalence with the gate clones
--------------------------------

``signoff run signoff/raycaster.toml --only equiv -D odb=.../5_grt.odb`` on r11's
global-route database passed (1 of 1 items, compared with ``scan_en`` and
``scan_mode`` at 0, scan outputs not compared), so sign-off's equivalence check
matches each gate of the RTL to its 2,334 copies.
