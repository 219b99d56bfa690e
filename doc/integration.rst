=============================
Raycaster integration notes
=============================

The raycaster is one flat hard macro with two asynchronous clocks. The ray producer
sits to its west, the vertex-map writer to its east and the NoC port across the
cluster to its north. These notes cover what the SoC must provide around it. The
ports and registers themselves are given in the Raycaster interface document.

Clocks
======

================  =========  ================  =========================================
Clock             Frequency  Pin               Serves
================  =========  ================  =========================================
``clk_core``      1.0 GHz    south, middle     Ray and hit streams, AXI4, the whole core
``clk_fabric``    500 MHz    west, lower half  AHB-Lite and the registers
================  =========  ================  =========================================

The two clocks are asynchronous, and every crossing inside the block is synchronized,
so the SoC may derive them from any sources. Inside the block the core clock has up
to 350 ps of insertion delay and 80 ps of skew. The port budgets below count from the
mean clock arrival at the port registers, and the block's timing model carries that
insertion delay, so the SoC must balance its own clock to the block's model rather
than to the clock pin.

In scan shift mode both clock pins run at 100 MHz.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at any time,
asynchronously to their clocks. Each is released synchronously inside the block. A
pulse must last at least 8 cycles of its own clock, which is 8 ns for the core and
16 ns for the fabric, and the clock must run during it. The logic enters reset on the
second edge after the pin falls and leaves it on the fourth edge after the pin rises.

The two resets are independent and may be released in either order. At power-up we
assert both, release both, and then let software program the registers and start a
frame. The NoC port must be reset together with the core, or have no read outstanding
when ``rst_core_n`` is asserted, because the core reset makes the block forget its
outstanding reads, and a beat that arrives afterwards would be taken as part of a
later burst.

=======================  ==========================================================
Event                    What the other side sees
=======================  ==========================================================
Core reset alone         The fabric side keeps running. ``STATUS`` shows core in
                         reset while it lasts and frame valid clear afterwards.
                         Rays in flight are dropped without a record, and
                         ``ray_ready`` stays low until software completes a new
                         frame start
Fabric reset alone       The core and its streams keep running, and a running
                         frame finishes with its captured configuration. The
                         registers return to their reset values, so software
                         must program them again before the next command
=======================  ==========================================================

No port accepts a transfer while the logic behind it is in reset.

Port budgets
============

Each budget is the delay allowed outside the block, counted from the mean clock
arrival at the port registers. The block meets the rest of the period, less the setup
uncertainty. The block is timed with a ``BUFx4_ASAP7_75t_L`` driving every input and
4 fF on every output, so the SoC must drive each input at least as strongly and load
each output no more.

===============  ==========  =======  ==============  =============================
Interface        Clock       Outside  Inside          Neighbour
===============  ==========  =======  ==============  =============================
``ray_*``        clk_core    400 ps   570 ps          Ray producer, adjacent, west
``hit_*``        clk_core    400 ps   570 ps          Vertex-map writer, adjacent,
                                                      east
``axi_*``        clk_core    550 ps   420 ps          NoC port, across the cluster,
                                                      north
``ahb_*``        clk_fabric  1.0 ns   940 ps          Fabric, west
``scan_*``       both        2 ns     about 8 ns      Tester, south (shift mode)
===============  ==========  =======  ==============  =============================

The inside figure is the period less the outside budget and the setup uncertainty
(30 ps on the core clock, 60 ps on the fabric clock), for example
1000 - 550 - 30 = 420 ps for AXI4. The scan ports get a fifth of the shift period
outside the block. The reset pins are asynchronous and carry only a 1.0 ns bound from
the pin to their synchronizer, and ``scan_mode`` is static.

Pins
====

===========================================  ================
Signals                                      Edge
===========================================  ================
``ray_*``                                    west, upper half
``ahb_*``, ``clk_fabric``, ``rst_fabric_n``  west, lower half
``hit_*``                                    east, middle
``axi_*``                                    north
``clk_core``, ``rst_core_n``                 south, middle
``scan_*``                                   south, west part
===========================================  ================

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh, which the
SoC's grid connects to.

Power
=====

No power of the block has been measured yet. For IR analysis the specification
counts the SRAM macros at fixed figures, which rest on the typical-only macro models
and are estimates:

====================  =====  ========  ========
Macro                 Count  Each      Total
====================  =====  ========  ========
``fakeram_256x64``    8      2.5 mW    20 mW
``fakeram7_256x256``  2      6 mW      12 mW
All macros                             32 mW
====================  =====  ========  ========

The standard-cell power at full load and at idle will come from the bench run
``workload`` once the routed design exists. The block's own limit is a static IR drop
of at most 3% per rail inside the block. The SoC's grid adds its own drop to that, so
the SoC must budget its share of the total drop above the block.

The block idles for most of each frame time, because space skipping ends most frames
early. At idle the core's root clock gate is closed, and the block wakes by itself when
``ray_valid`` rises or software writes a command.

Scan
====

Every flop except those of the reset synchronizers is a scan flop. There are 17
chains, stitched in the layout after placement.

===============  =====  =============================================
Port             Width  Use
===============  =====  =============================================
``scan_in``      17     Chain inputs. Chains 0 to 15 shift on
                        ``clk_core``, chain 16 on ``clk_fabric``
``scan_out``     17     Chain outputs, in the same order
``scan_en``      1      1 to shift, 0 to capture and in functional use
``scan_mode``    1      1 throughout test, which holds both reset pins
                        inactive. 0 in functional use
===============  =====  =============================================

In shift mode both clocks run at 100 MHz with ``scan_en`` = ``scan_mode`` = 1. No chain
mixes clocks. In functional use the SoC ties ``scan_en`` and ``scan_mode`` to 0 and
``scan_in`` to any constant.

Software
========

Software must do the following.

* Program ``MIN_STEP`` with a non-zero step. A zero is raised to 1/128 voxel, which is
  correct but slow.
* Fill both skip tables and build the pyramid so that the codes are conservative, as
  the Raycaster specification, section Pyramid and skips, defines. An aggressive code
  makes rays jump over surfaces and return miss records.
* Program the base addresses 1 KiB aligned, and keep the volume and the pyramid
  unchanged in memory while a frame runs.
* Issue a frame start and wait for ``STATUS`` to show no command pending and frame
  valid before the producer sends rays. Rays offered before that are held at the
  port.
* After a core reset, which drops every ray in flight without a record, issue a new
  frame start and send the dropped rays again.
* Check ``STATUS`` bit 3 after each frame. A fill error gives records with status 2
  for the affected rays, and the next frame start clears it.

The producer sends unit directions with +1.0 as 0x3FFF and clips the entry and exit
distances to the volume. It should send rays in small screen tiles, because the 16
cached bricks serve only rays that are close together. The consumer matches records by pixel ID, since they leave
in any order, so pixel IDs should be unique within a frame.

To read the counters, software writes ``SNAPSHOT``, waits for ``STATUS`` bit 5 to clear
and then reads the ``PERF_*`` registers, which hold one consistent copy.
