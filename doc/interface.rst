===================
Raycaster interface
===================

The raycaster has two data streams on the core clock (rays in, records out), an AXI4
read master on the core clock that fetches bricks and the occupancy pyramid, and an
AHB-Lite register slave on the fabric clock. This document gives what is seen at
those ports. The internal rules behind it are in the Raycaster specification.

Ports
=====

==================  =====  =====  ==========  ================================================
Port                Dir    Width  Clock       Description
==================  =====  =====  ==========  ================================================
``clk_core``        in     1                  Core clock, 1.0 GHz
``rst_core_n``      in     1                  Core reset, active low, asserted asynchronously
``clk_fabric``      in     1                  Fabric clock, 500 MHz, asynchronous to
                                              ``clk_core``
``rst_fabric_n``    in     1                  Fabric reset, active low, asserted
                                              asynchronously
``ray_valid``       in     1      clk_core    A ray is offered
``ray_ready``       out    1      clk_core    The block accepts the ray in this cycle
``ray_data``        in     172    clk_core    Ray payload
``hit_valid``       out    1      clk_core    A record is offered
``hit_ready``       in     1      clk_core    The consumer accepts the record
``hit_data``        out    96     clk_core    Record payload
``axi_arvalid``     out    1      clk_core    Read address valid
``axi_arready``     in     1      clk_core    Read address ready
``axi_araddr``      out    40     clk_core    Byte address of the burst
``axi_arlen``       out    8      clk_core    Beats minus one (63 or 1)
``axi_rvalid``      in     1      clk_core    Read data valid
``axi_rready``      out    1      clk_core    Read data ready
``axi_rdata``       in     128    clk_core    Read data, byte k at bits ``[8k+7:8k]``
``axi_rresp``       in     2      clk_core    Read response
``axi_rlast``       in     1      clk_core    Last beat, not used by the block
``ahb_hsel``        in     1      clk_fabric  Slave select
``ahb_haddr``       in     12     clk_fabric  Byte address, bits 1:0 ignored
``ahb_htrans``      in     2      clk_fabric  Transfer type
``ahb_hwrite``      in     1      clk_fabric  Write
``ahb_hsize``       in     3      clk_fabric  Transfer size, only 2 (word) is served
``ahb_hwdata``      in     32     clk_fabric  Write data
``ahb_hready``      in     1      clk_fabric  Bus ready
``ahb_hreadyout``   out    1      clk_fabric  Slave ready
``ahb_hrdata``      out    32     clk_fabric  Read data
``ahb_hresp``       out    1      clk_fabric  Response, 1 is ERROR
``scan_en``         in     1                  Scan shift enable, 0 in functional mode
``scan_mode``       in     1                  Scan mode, holds both resets inactive, 0
                                              in functional mode
``scan_in``         in     17                 Chain inputs, chain 16 on the fabric clock
``scan_out``        out    17                 Chain outputs
==================  =====  =====  ==========  ================================================

The AXI4 signals that are not ports take the protocol's defaults: one ID, 16-byte
beats (ARSIZE 4) and INCR bursts. The NoC port ties any others that it needs.

Payloads
========

Every field is little-endian within the payload, and signed fields are two's
complement.

Ray
---

=======  ================  ==================================================
Bits     Field             Format
=======  ================  ==================================================
23:0     origin x          signed 9.15
47:24    origin y          signed 9.15
71:48    origin z          signed 9.15
86:72    direction x       signed 1.14, +1.0 sent as 0x3FFF
101:87   direction y       signed 1.14
116:102  direction z       signed 1.14
132:117  entry distance    unsigned 9.7, 0 to 511.99
148:133  exit distance     unsigned 9.7, 0 to 511.99
171:149  pixel ID          23 bits, returned unchanged
=======  ================  ==================================================

The direction must have unit length, and the producer clips the entry and exit
distances to the volume. The first sample is taken at the entry distance even when
it lies beyond the exit distance.

Record
------

=====  ======================  ===================================================
Bits   Field                   Format
=====  ======================  ===================================================
22:0   pixel ID                as sent with the ray
24:23  status                  0 hit, 1 miss, 2 fill error, 3 never sent
43:25  distance                unsigned 9.10
59:44  gradient x              signed 16
75:60  gradient y              signed 16
91:76  gradient z              signed 16
95:92  smallest corner weight  4 bits
=====  ======================  ===================================================

A miss or fill-error record has every field other than the pixel ID and the status
at 0.

Ray and record streams
======================

Both streams use valid and ready. A transfer happens in a cycle where both are high.
The producer holds ``ray_data`` stable while ``ray_valid`` is high and ``ray_ready``
low, and the block does the same for ``hit_data``. The producer may drop ``ray_valid``
before the transfer. The block never withdraws ``hit_valid`` before the transfer.
``hit_valid`` and ``hit_data`` come straight from flops, and a record reaches them one
cycle after it is finished.

``ray_ready`` is high only while all of these hold: a ray slot is free, the frame is
valid, no command is pending, the core clock runs behind its root gate and the core
is out of reset. When the block is idle, a rising ``ray_valid`` opens the root gate,
``ray_ready`` rises at the first core edge after it, and the first ray transfers at
the second edge. The ready of either stream may fall in any cycle.

Every accepted ray gives exactly one record, except rays dropped by a core reset.
Records leave in any order, so the consumer matches them by pixel ID. ``hit_ready``
may stay low for any time. The block then stops finishing rays once its eight
output credits are spent and loses no record.

AXI4 read master
================

The block issues only reads, always in 1 KiB or 32-byte bursts that never cross a
4 KiB boundary.

=====================  ==============================  =============  ==================================
Read                   ``axi_araddr``                  ``axi_arlen``  When
=====================  ==============================  =============  ==================================
Brick fill             ``volume_base + 1024 * brick``  63             A cache miss
Fine pyramid, burst k  ``pyramid_base + 1024 * k``     63             Frame start, k = 0 to 15 in order
Coarse pyramid         ``pyramid_base + 16384``        1              Frame start, after the fine bursts
=====================  ==============================  =============  ==================================

At most four bursts are outstanding. The NoC port must return the bursts in the
order they were issued, without interleaving, with exactly ``axi_arlen + 1`` beats
each. The block counts beats and ignores ``axi_rlast``. ``axi_araddr`` and
``axi_arlen`` are stable while ``axi_arvalid`` is high, and ``axi_arvalid`` stays high
until ``axi_arready``. ``axi_rready`` may fall in any cycle. It is high while at least
two of the four word buffer entries are free of finished words, because every beat is
registered at the port and reaches the buffer one cycle after its transfer. Brick
words are written into the banks one per bubble, and a bubble is inserted only once
the previous one has reached T, so a brick burst moves one bank word of four beats
every five cycles. ``axi_rready`` is therefore low for about one beat cycle in five
during brick bursts, and never during pyramid loads.

``axi_rresp`` OKAY (0) and EXOKAY (1) are good beats. SLVERR (2) and DECERR (3) are
errors. A brick burst with an error beat still takes all 64 beats, and every ray that
samples that brick while the brick stays in the cache ends with a fill-error record.
A brick that is replaced is fetched again when a ray next needs it. A pyramid beat
with an error is written as code 0 for all 32 codes it covers, which only makes rays
sample more. Either sets the sticky fill-error bit in ``STATUS``.

AHB-Lite slave
==============

The slave decodes ``ahb_haddr[11:2]`` and ignores bits 1:0. A word transfer
(``ahb_hsize`` = 2) completes with zero wait states and an OKAY response. A transfer
of any other size gets the two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high) and has no effect. IDLE and BUSY transfers get
OKAY and have no effect.

Offsets without a register read 0 and ignore writes, with OKAY. Reads of write-only
registers return 0, writes to read-only registers are ignored, and bits without a
field read 0. A read that follows a write to the same register returns the written
value.

Registers
=========

============  ===================  ======  ======  ==============================================
Offset        Name                 Access  Reset   Fields
============  ===================  ======  ======  ==============================================
0x000         CTRL                 W       0       Bit 0 issues frame start, bit 1 issues cache
                                                   invalidate. Frame start wins if both are set.
                                                   A write with neither bit has no effect.
                                                   Ignored while a command is pending. Reads 0
0x004         STATUS               R               See below
0x008         VOLUME_BASE_LO       RW      0       Bits 31:10 of ``volume_base``, bits 9:0 read 0
0x00C         VOLUME_BASE_HI       RW      0       Bits 7:0 are ``volume_base[39:32]``
0x010         PYRAMID_BASE_LO      RW      0       Bits 31:10 of ``pyramid_base``, bits 9:0
                                                   read 0
0x014         PYRAMID_BASE_HI      RW      0       Bits 7:0 are ``pyramid_base[39:32]``
0x018         MIN_STEP             RW      0x0040  Bits 15:0, unsigned 9.7
0x01C         STEP_SCALE           RW      0x1000  Bits 15:0
0x020         SNAPSHOT             W               Any write requests a counter snapshot.
                                                   Ignored while one is pending. Reads 0
0x040 + 4i    FINE_SKIP[i]         RW      0       Bits 15:0, unsigned 9.7, i = 0 to 15
0x080 + 4i    COARSE_SKIP[i]       RW      0       Bits 15:0, unsigned 9.7, i = 0 to 15
0x100         PERF_SAMPLES         R       0       Samples issued
0x104         PERF_MISSES          R       0       Samples that missed the cache
0x108         PERF_FILLS           R       0       Brick fills started
0x10C         PERF_RAYS            R       0       Rays accepted
0x110         PERF_RECORDS         R       0       Records moved to the hit port
                                                   register, one more than those
                                                   transferred while one waits there
0x114         PERF_BUSY            R       0       Core cycles with the root clock gate open
============  ===================  ======  ======  ==============================================

The ``PERF_*`` registers show the values of the last completed snapshot, and the
fabric reset clears them. The counters behind them are 32 bits, wrap, and are
cleared only by the core reset.

===  ================  ============================================================
Bit  STATUS field      Meaning
===  ================  ============================================================
0    command pending   A command is issued and its handshake has not completed
1    frame valid       The last frame start completed and no core reset followed
2    rays in flight    Some ray slot is not free
3    fill error        An error beat was seen since the last frame start or core
                       reset (sticky)
4    core in reset     The core's synchronous reset is active
5    snapshot pending  A snapshot is requested and not yet copied
===  ================  ============================================================

Bits 1 to 4 come from the core through synchronizers and lag it by two or three fabric
cycles.

Concurrent requests
===================

Two rays on one brick
   The brick is fetched once while it stays in the cache. Whichever ray reaches the
   allocator first starts the fill, and the other finds the brick filling and waits
   for the same fill. Either ray may finish first, and both records are the same as
   if each had been alone.

A fill and a sample on one bank
   They never meet. A bank write takes an issue slot that no ray uses, so no sample
   reads the banks in that cycle.

A command during traffic
   ``ray_ready`` falls once the core sees the command. The rays in flight finish with
   the old configuration and give their records, then the command runs. Rays held at
   the intake enter after the command completes, with the new configuration.

AHB-Lite access during a frame
   Any register may be read or written at any time. A configuration write changes only
   the software register. The running frame keeps the configuration captured at its
   frame start, and the new value takes effect with the next command.

A ``CTRL`` write while a command is pending
   It is ignored, with OKAY. Software sees the pending command in ``STATUS`` bit 0 and
   writes ``CTRL`` again after it clears.

A ``SNAPSHOT`` write while a snapshot is pending
   It is ignored, with OKAY.

A fabric reset in the middle of a command handshake
   Either the command is dropped before the core captures it, or the core captures the
   values offered at the ``CTRL`` write and runs the command to its end. Which of the
   two happens depends on the phase, and both are allowed. The captured values are
   never the reset defaults or a mixture. ``STATUS`` bit 0 reads 0 at once after the
   fabric reset, even while a command that the core captured is still running, and a
   command issued then runs after it. Software that cannot tell which happened
   waits for ``STATUS`` bit 0 to clear and issues the command again, which is
   harmless for both commands.

A core reset in the middle of a command handshake
   The command in progress stops, and the core runs it again from the start if the
   request is still high after the reset. A frame start stopped this way leaves frame
   valid clear until a frame start completes.

Records leaving
   The order of records is free. It does not follow the order of the rays.

Ray intake while the frame is not valid
   ``ray_ready`` stays low after a core reset and during a frame start, until the
   frame start completes. A producer may hold ``ray_valid`` high meanwhile.

Resets at the ports
===================

The logic behind each clock enters reset on the second clock edge after its reset
pin falls and leaves it on the fourth edge after the pin rises (one edge later if the
rise lands near an edge). A reset pulse must last at least 8 cycles of its own clock.
Each port closes at the edge that the table gives, and transfers completed before
then are dropped by the reset.

======================  ================================================================
Reset                   Seen at the ports
======================  ================================================================
``rst_core_n`` alone    ``ray_ready`` is low from the second edge after the pin falls,
                        ``hit_valid``, ``axi_arvalid`` and ``axi_rready`` from the
                        third. Every ray in flight is dropped without a record. After
                        the reset, ``ray_ready`` stays low until a frame start
                        completes. AHB-Lite keeps working, and ``STATUS`` shows core
                        in reset, then frame valid clear
``rst_fabric_n`` alone  Every register returns to its reset value. A transfer whose
                        address phase is taken up to the second edge after the pin
                        falls gets its whole response. From the third edge
                        ``ahb_hreadyout`` stays high, and transfers have no effect
                        and read 0. The core and its streams keep running with the
                        configuration they captured
======================  ================================================================

The NoC port must be reset with the core, or hold ``axi_arready`` low with no read
outstanding from before ``rst_core_n`` falls until it rises, because the block forgets
its outstanding reads and can present an address until the third edge after the pin
falls.
