=======================
Raycaster specification
=======================

Design
======

The raycaster marches camera rays through a 256-cubed TSDF volume and returns, for
each ray, the first crossing of the surface with its depth and its gradient. It is
one flat ASAP7 hard macro, ``raycaster``, closed at 1.0 GHz at SS (0.63 V, 100 C).

Rays are independent of each other, so we interleave up to ``RAYS`` of them through
one pipelined march loop. A ray never has more than one sample in the loop, which
means the loop carries no data hazard from one sample of a ray to the next, and it
takes one sample per cycle whenever enough rays are ready. The pipelined systolic
cell of the FPGA pairwise statistical significance estimator (section 4.1, Pipelined
systolic cell) hides its own loop hazard the same way, by interleaving independent
alignments.

The data flow of one sample is a loop around the floorplan:

1. A ray enters through the ray port in the west and is written into the context
   file.
2. The scheduler picks a ready ray. Its distance is multiplied by its direction and
   added to its origin, which gives the sample position, the base voxel and the
   fractions.
3. The eight corners of the trilinear cell are looked up in a 16-slot brick tag
   array. Each corner lives in a different cache bank, so every sample reads each
   of the eight banks once. The occupancy pyramid is read in the same cycle.
4. Three interpolation levels reduce the eight corners to one TSDF value, which is
   scaled into a step. The step, the minimum step or the pyramid's skip distance
   moves the ray forward.
5. A ray that crosses the surface or leaves its exit distance goes east to the hit
   unit, which refines the distance with a divider, computes the gradient and sends
   a 96-bit record.

Bricks that are not in the cache are fetched over a 128-bit AXI4 read port in the
north. Software configures the block and starts frames through a 32-bit AHB-Lite
port on a separate fabric clock.

Names
=====

=============================  =======================================================
Item                           Name
=============================  =======================================================
Top module and sign-off level  ``raycaster``, limits in
                               ``signoff/raycaster.limits.toml``
Clocks                         ``clk_core`` at 1.0 GHz and ``clk_fabric`` at 500 MHz,
                               asynchronous to each other
Resets                         ``rst_core_n`` and ``rst_fabric_n``, active low
Modes                          ``func``, and ``shift`` with both clocks at 100 MHz and
                               ``scan_en`` = ``scan_mode`` = 1
Parameters                     ``RAYS`` (rays in flight, default 18, legal 18 to 24),
                               ``OUT_DEPTH`` (output FIFO entries and credits, 8)
Macro wrappers                 ``bank_sram`` (``fakeram_256x64``), ``pyramid_sram``
                               (``fakeram7_256x256``), ``clock_gate``
                               (``ICGx2_ASAP7_75t_L``)
Crossing cells                 ``sync_bit`` (two-flop synchronizer), ``reset_sync``
=============================  =======================================================

The ports, the payload bit tables and the register map are given in the Raycaster
interface document. AXI4 runs on the core clock, because its 550 ps budget sits
beside the 400 ps of the neighbour ports on the same clock, so fills need no
crossing. Only AHB-Lite is on the fabric clock.

Payload formats
===============

Every signed field is two's complement. Distances and steps share one unit, the
unsigned 9.7 format, in which 1 is 1/128 of a voxel and 0xFFFF is 511.99 voxels.

=======================  =============================  ========================================
Quantity                 Format                         Note
=======================  =============================  ========================================
Ray origin               signed 9.15, 24 bits per axis  May lie outside the volume
Ray direction            signed 1.14, 15 bits per axis  Unit length. +1.0 does not fit, so it is
                                                        sent as 0x3FFF
Entry and exit distance  unsigned 9.7                   Clipped to the volume by the producer,
                                                        so both lie in 0 to 511.99
Pixel ID                 23 bits                        Returned unchanged in the record
Voxel                    16 bits                        Bits 15:4 a signed 12-bit TSDF, bits 3:0
                                                        the weight (0 is unobserved)
Refined distance         unsigned 9.10, 19 bits
Gradient                 signed 16 bits per axis        Sign-extended from 15 bits
Record status            2 bits                         0 hit, 1 miss, 2 fill error. Code 3 is
                                                        never sent
=======================  =============================  ========================================

A miss or fill-error record carries only the pixel ID and the status, and every
other field is 0.

Memory layout
=============

Volume
------

The volume is 32 x 32 x 32 bricks of 8 x 8 x 8 voxels. Brick ``b = {bz, by, bx}``
(five bits each, ``bz`` in bits 14:10) is 1 KiB at ``volume_base + 1024 * b``, so the
whole volume takes 32 MiB. Inside a brick, the voxel at local coordinates (x, y, z)
is at byte ``2 * (8 * cell + parity)``, where

* ``cell = 16 * (z >> 1) + 4 * (y >> 1) + (x >> 1)``
* ``parity = 4 * (z & 1) + 2 * (y & 1) + (x & 1)``

Each 16-byte AXI4 beat therefore holds one 2 x 2 x 2 cell. Beat n of a brick's burst
is cell n, and its parity-p voxel is ``rdata[16p+15:16p]``.

Cache banks
-----------

Bank p (0 to 7) holds the parity-p voxels of the 16 resident bricks. For a voxel at
global coordinates (x, y, z) resident in tag slot s:

* word address ``16 * s + 4 * ((z >> 1) & 3) + ((y >> 1) & 3)``
* lane ``(x >> 1) & 3``, at bits ``[16l+15:16l]`` of the 64-bit word

Beats ``4w`` to ``4w+3`` of a brick give word w (0 to 15) of every bank, beat
``4w+l`` filling lane l. The eight corners of any trilinear cell have eight different
parities, so they fall in eight different banks. Corner k of a sample whose base
voxel has parity q is read from bank ``k XOR q``.

Both macro types are single ported, with one address for read and write and no
write mask. The project's behavioural models (``sim/fakeram_256x64.v`` and
``sim/fakeram7_256x256.v``) return data the cycle after a read with ``ce_in`` = 1,
return the old word on a read during a write, and return all ones after a cycle
with ``ce_in`` = 0, so the design cannot depend on stale output.

Pyramid
-------

The fine level holds one 4-bit code for each of the 32,768 bricks, 16 KiB at
``pyramid_base``. The code of brick b is the nibble at byte ``b >> 1``, the low nibble
for an even b. In the macros, ``b[14]`` picks the macro, ``b[13:6]`` the word and
``b[5:0]`` the nibble i at bits ``[4i+3:4i]`` of the 256-bit word. One macro word is two
beats (the first beat is bits 127:0). Burst k (k = 0 to 15, 64 beats, at
``pyramid_base + 1024 * k``) fills macro ``k >> 3``, words ``32 * (k & 7)`` to
``32 * (k & 7) + 31``.

The coarse level holds 64 codes, one for each region of 8 x 8 x 8 bricks, 32 bytes at
``pyramid_base + 16384``, read as one burst of two beats. Code j, with
``j = {bz[4:3], by[4:3], bx[4:3]}``, is at bits ``[4j+3:4j]`` of the 256 bits. It is
kept in 64 x 4 flops.

Both base addresses are 1 KiB aligned, so no burst crosses a 4 KiB boundary.

Arithmetic
==========

The results are bit-exact, and the reference model (``model/raycaster_model.py``) is
the judge. Below, ``>>>`` is an arithmetic shift of a signed value, which floors.

Sample position
---------------

For each axis a, with the ray's current distance t (9.7) and direction ``d_a`` (1.14):

* ``prod_a = t * d_a``, exact, signed with 21 fraction bits
* ``p_a = o_a + (prod_a >>> 6)``, signed with 15 fraction bits and 26 bits wide, which
  cannot overflow
* base voxel ``v_a = p_a >>> 15`` (signed 11 bits) and fraction ``w_a = p_a[14:0]``
  (unsigned 0.15)

Corner ``k = 4 dz + 2 dy + dx`` is the voxel ``(v_x + dx, v_y + dy, v_z + dz)``. A
corner is in the volume when every coordinate lies in 0 to 255. A corner outside the
volume makes no tag lookup and no fill, and counts as a zero weight. This keeps a
sample at x = 255.4 from wrapping its +1 corner to brick column 0 on the far face.

Pyramid codes
-------------

If the base voxel lies outside the volume on any axis, both codes are 0. Otherwise
the coarse code is ``coarse[{v_z[7:6], v_y[7:6], v_x[7:6]}]`` and the fine code is the
code of the base voxel's brick ``{v_z[7:3], v_y[7:3], v_x[7:3]}``.

The outside rule is new in this specification. Without it, a sample at x = -0.0006
has base voxel -1, whose bits 7:3 select brick column 31, and the ray would take the
far face's skip distance. With both codes 0 the sample is invalid (one corner is
outside), takes the minimum step and finds a surface just inside the face.

Interpolation
-------------

Each corner value is ``c_k = 4 * TSDF_k``, a signed 14-bit value in units of 1/4 TSDF
LSB. Each level uses

``lerp(a, b, w) = a + (((b - a) * w + 16384) >>> 15)``

on signed 14-bit a and b and an unsigned 0.15 w. This rounds half up (towards plus
infinity) to 14 bits. The result always lies between a and b, so it fits 14 bits.
For example, ``lerp(0, 1, 0x4000)`` is 1 and ``lerp(0, -1, 0x4000)`` is 0.

* L1 (x): ``x[dz][dy] = lerp(c[dz][dy][0], c[dz][dy][1], w_x)``, four values
* L2 (y): ``y[dz] = lerp(x[dz][0], x[dz][1], w_y)``, two values
* L3 (z): ``f = lerp(y[0], y[1], w_z)``

The RTL forms each level as ``(a * (32768 - w) + b * w + 16384) >>> 15``. That is the
same number, because ``a * 32768`` is a multiple of 32768, and it needs no subtraction
ahead of the multiply. Which bank holds the low corner then only decides which value
gets which weight, and both weights are ready a stage before the data.

Step scale
----------

``scaled = trunc0(f * step_scale / 65536)``, truncated toward zero, with
``step_scale`` an unsigned 16-bit register value. For f > 0, ``scaled`` fits 16 bits.
Note that truncation toward zero differs from an arithmetic shift for negative f,
and a negative f never becomes a step.

Sample classes
--------------

Each sample belongs to the first class that applies:

1. Skip. A non-zero coarse code gives ``step = COARSE_SKIP[coarse]``, otherwise a
   non-zero fine code gives ``step = FINE_SKIP[fine]``. A skip sample needs no bank
   data, never misses and is not a valid sample.
2. Cache miss. The brick of some in-volume corner is not valid in the cache. The ray
   is written back unchanged and retried (see Volume cache).
3. Fill error. The brick of some in-volume corner is valid with its error flag set.
   The ray ends with a fill-error record.
4. Invalid. Some corner is outside the volume or has weight 0. The step is the
   minimum step.
5. Valid. If the previous sample was valid with ``f_prev`` > 0 (``prev_pos`` = 1)
   and ``f`` <= 0, the ray has crossed the surface and ends with a hit record.
   Otherwise, for ``f`` > 0 the step is ``max(scaled, min_step)`` and the ray stores
   ``f_prev = f``, ``step_prev = step`` and ``prev_pos = 1``. For ``f`` <= 0 with no
   positive sample before, the step is the minimum step and ``prev_pos = 0``.

Classes 1 and 4 store ``step_prev = step`` and ``prev_pos = 0``. Any step of 0, from
a zero minimum step or a zero skip entry, is raised to 1 (1/128 voxel), so a ray
always advances.

Distance and exit
-----------------

``t_new = t + step`` is kept to 17 bits. If ``t_new > t_exit`` in a 17-bit compare,
the ray ends with a miss record. Otherwise ``t = t_new[15:0]`` is written back. The
first sample of a ray is at ``t = t_entry`` whatever ``t_exit`` is, and ``prev_pos``
starts at 0. Without the seventeenth bit, a skip of 80 from t = 440 would give 520,
wrap to 8 and loop for ever.

Refinement
----------

A hit has ``f_prev`` > 0 and ``f`` <= 0, so ``den = f_prev - f`` lies in 1 to 16383.

* ``q = floor(f_prev * 1024 / den)``, 11 bits, 0 to 1024, from a restoring radix-2
  divider with one quotient bit per stage
* ``distance = ((t - step_prev) << 3) + ((step_prev * q) >> 7)``, unsigned 9.10

Here t is the distance of the sample after the crossing, and ``step_prev`` the step
that led to it. Note that q can be 0 (for example ``f_prev`` = 1 and f = -8192 give
``den`` = 8193), so the divider must not assume a leading one.

Gradient and weight
-------------------

The gradient is the analytic gradient of the trilinear field at the sample after
the crossing. ``lerp15`` is the same formula on signed 15-bit values, and each result
is sign-extended to 16 bits.

* ``d[dz][dy] = c[dz][dy][1] - c[dz][dy][0]``,
  ``gx = lerp15(lerp15(d[0][0], d[0][1], w_y), lerp15(d[1][0], d[1][1], w_y), w_z)``
* ``e[dz][dx] = c[dz][1][dx] - c[dz][0][dx]``,
  ``gy = lerp15(lerp15(e[0][0], e[0][1], w_x), lerp15(e[1][0], e[1][1], w_x), w_z)``
* ``g[dy][dx] = c[1][dy][dx] - c[0][dy][dx]``,
  ``gz = lerp15(lerp15(g[0][0], g[0][1], w_x), lerp15(g[1][0], g[1][1], w_x), w_y)``

The first index of each difference is the axis of the outer lerp. The record's
weight field is the smallest of the eight corner weights of that sample.

Worked example
--------------

A ray has origin (10.25, 20.5, 30.0), direction (0x2AAA, 0x2E1B, -0x0C3B), which is
(0.66663, 0.72040, -0.19110), and its distance is t = 12.5 (0x0640 = 1600). The
configuration has its reset values (``MIN_STEP`` = 0x0040, ``STEP_SCALE`` = 0x1000),
and both pyramid codes are 0.

====  ========  ==========  ================  =================  =======  ================
Axis  ``o_a``   ``prod_a``  ``prod_a >>> 6``  ``p_a``            ``v_a``  ``w_a``
====  ========  ==========  ================  =================  =======  ================
x     0x052000  17,475,200  273,050           608,922 (18.5828)  18       0x4A9A (0.58282)
y     0x0A4000  18,884,800  295,075           966,819 (29.5050)  29       0x40A3 (0.50497)
z     0x0F0000  -5,009,600  -78,275           904,765 (27.6112)  27       0x4E3D (0.61124)
====  ========  ==========  ================  =================  =======  ================

All eight corners, (18 or 19, 29 or 30, 27 or 28), lie in brick
``{3, 3, 2}`` = 0x0C62. The base voxel has parity 6 (odd z and y, even x), so corner k
is in bank ``k XOR 6``. Corner 0, voxel (18, 29, 27), is local (2, 5, 3) in its brick,
so it sits in cell 25 (byte 412 of the brick) and, with the brick in slot s, at word
``16 * s + 6``, lane 1 of bank 6. The fine code is read from macro 0, word 49,
nibble 34.

With the corner TSDF values below (every weight non-zero), the levels give:

==================  ==========  ==========  =====  =========================  ===========  ======
Level               a           b           w      ``(b - a) * w + 16384``    ``>>> 15``   Result
==================  ==========  ==========  =====  =========================  ===========  ======
L1, dz = 0, dy = 0  1200 (300)  1148 (287)  19098  -976,712                   -30          1170
L1, dz = 0, dy = 1  1004 (251)  964 (241)   19098  -747,536                   -23          981
L1, dz = 1, dy = 0  1240 (310)  1188 (297)  19098  -976,712                   -30          1210
L1, dz = 1, dy = 1  1048 (262)  996 (249)   19098  -976,712                   -30          1018
L2, dz = 0          1170        981         16547  -3,110,999                 -95          1075
L2, dz = 1          1210        1018        16547  -3,160,640                 -97          1113
L3                  1075        1113        20029  777,486                    23           1098
==================  ==========  ==========  =====  =========================  ===========  ======

The exact products are -30.31, -23.31, -95.44, -96.96 and 23.23, so every level
rounds to the nearest value. The step scale gives ``1098 * 4096 / 65536`` = 68.625,
truncated to 68, and the step is ``max(68, 64)`` = 68. The new distance is 1668
(13.031). Had f been -1098, the scaled value would be -68, not the -69 that a shift
would give.

If the next sample has f = -300, the ray has crossed: ``den`` = 1398,
``q = floor(1098 * 1024 / 1398)`` = 804, and the distance is
``((1668 - 68) << 3) + ((68 * 804) >> 7)`` = 12800 + 427 = 13227, which is 12.917
voxels in 9.10. The reference model gives the same f, step, q and distance for this
ray.

March loop
==========

Stages
------

========  ======  ============================================================
Stage     Cycle   Work
========  ======  ============================================================
I         0       Round-robin choice among ready rays or a fill bubble,
                  context read on port A (all but the origin)
M1, M2    1, 2    Three 16 x 16 multiplies, distance times direction, as 16 x 8
                  partial products in M1. The origin is read in M1 from a
                  registered copy of the choice and added to both partial
                  products in M2
P         3       Split voxel and fraction, corner bricks per axis, coarse code
T         4       Tag compare for the eight corners, fill-count sample, bank
                  and pyramid addresses into the macros, or a fill word into
                  the banks
R         5       Bank and pyramid reads, lane select, 64-way fine code select
L1a, L1b  6, 7    Four x interpolations (products of 4-bit weight pieces in L1a,
                  their sum and rounding in L1b)
L2a, L2b  8, 9    Two y interpolations
L3a, L3b  10, 11  One z interpolation
S1, S2    12, 13  Step scale multiply, truncated toward zero
S3        14      Sample class, step choice, 17-bit new distance, sign-change
                  test
W         15      Exit test, miss and allocation, output credit, context write
                  on port A, hand-off to the hit unit
========  ======  ============================================================

The loop is 16 cycles from context read to context write. The requirements allow
18, so two stages are held in reserve for timing.

Stage budget
------------

Each stage has 1000 - 30 = 970 ps after the setup uncertainty. A scan flop
(``SDFHx1``) at SS takes about 70 to 90 ps from clock to output and about 25 ps of
setup at ordinary slews and loads (kit Liberty tables), which leaves about 850 ps for
logic and wire, or about 810 ps of nominal delay under the 5% late derate. The R
stage starts at a macro output, 218 ps plus the 10% derate on the typical-only SRAM
model, or 240 ps, which leaves about 700 ps for the lane select and the 64-way code
select. The T stage ends at a macro input with 50 ps of setup, 55 ps derated. The
SRAM figures rest on the typical-only macro model and are estimates.

Throughput
----------

The context written at W in cycle 15 is read again at I in cycle 16 at the earliest,
so a ray can issue at most once every 16 cycles. The loop therefore issues every
cycle when at least 16 rays are issued or ready. With ``RAYS`` = 18, the two rays
beyond the loop depth cover the cycles that a slot spends finishing and being
refilled through the intake. The plan chose 20; the first synthesis came out well
above the planned cell count, so we set the smallest legal value, 18, once the
``workload`` bench run still measured 1000 samples per 1,000 cycles with it. On cache hits this gives 1.0 G samples/s. A
640 x 480 frame at 30 frames/s is 9.216 M rays/s, which at 100 samples per ray needs
0.92 G samples/s. Fill bubbles (16 per brick), misses and credit retries take issue
slots from this figure.

The figure also assumes that the rays in flight share bricks. Rays scattered over
the scene can need more than 16 bricks at once, and replacement then refetches a
brick for nearly every sample, as bench runs of the ``sphere`` case with all its rays
sent at once showed. The producer should therefore send rays in small screen tiles,
so that neighbouring rays are in flight together.

Ray states
----------

Each ray slot has a state in flops beside the context file. The state cannot live
in the file, because I marks a ray issued in the cycle it is chosen and the file has
no write port free then. The scheduler chooses only ready rays, so a ray never has
two samples in the loop.

=========  =========  ========================================================
From       To         When
=========  =========  ========================================================
free       ready      The intake accepts a ray and writes it on port B
ready      issued     I chooses the ray
issued     ready      At W: the sample stepped and the ray goes on. A miss
                      whose brick the allocator finds valid, or whose fill
                      count moved since T. A miss that could not allocate
                      while no fill is outstanding. A ray that needs a credit
                      and has none
issued     waiting    At W: a miss whose brick is filling or was just
                      allocated, with the fill count unchanged since T. A miss
                      that could not allocate while a fill is outstanding
issued     finishing  At W: a hit, an exit or a fill error, with a credit
                      taken
waiting    ready      Any fill completes
finishing  free       The next cycle, after the pixel ID is read on port B and
                      handed to the hit unit
any        free       Core reset, with no record
=========  =========  ========================================================

The context of each ray holds the origin, direction, t, ``t_exit``, pixel ID,
``f_prev`` (14 bits), ``step_prev`` (16 bits) and ``prev_pos``. Port A serves the loop
(read at I, write at W), and port B the intake's write and the pixel read for the hit
unit. The intake raises ``ray_ready`` only while a slot is free, the frame is valid,
no command is pending, the root clock runs and the core is out of reset.

Volume cache
============

Tags and misses
---------------

Each of the 16 tag slots holds a brick index (15 bits), a state (invalid, filling,
valid), an error flag, a lock bit and a recency order for replacement. The slots that
a sample hits at T, a slot just allocated and a slot whose fill has just completed
become the most recently used. The last rule keeps a fresh brick from being the
victim before the rays it woke come back for it. A 4-bit fill count counts
completed fills and is sampled by every sample at T.

A sample misses when the brick of some in-volume corner is not valid, unless it
skips. At W the ray is written back unchanged, and the brick of the lowest missing
corner k goes to the allocator, which compares it with all 16 tags again in that
cycle:

==========================================  ==================================================
Allocator finds the brick                   Outcome
==========================================  ==================================================
valid                                       The ray is ready
filling                                     The ray waits, or is ready if the fill count moved
                                            since T
absent, a slot can be taken                 The slot becomes filling with the new brick, a
                                            fill request goes to the fill unit, and the ray
                                            waits, or is ready if the fill count moved
absent, no slot, or no fill place           The ray waits if any fill is outstanding,
                                            otherwise it is ready. The holder has a fill
                                            place while fewer than four fills are
                                            outstanding, any other ray while fewer than
                                            three are
==========================================  ==================================================

A slot can be taken if it is invalid (lowest index first), or else if it is the least
recently used valid slot that is not locked and that the token holder's sample at T
does not lock in the same cycle. A filling slot is never taken. Rays that
miss the same brick in nearby cycles share one fill, because the allocator checks
the tags again at W.

Wake-up by fill count
---------------------

When a brick's last word is written, its slot becomes valid with the fill's error
flag, the fill count goes up by one, and every waiting ray becomes ready. A sample
that read the tags at T while the brick was still filling can reach W after that
completion. It would then go to sleep with no later fill to wake it. The count
sampled at T shows that a completion happened in between, so the ray goes back ready
instead. A completion in the same cycle as W also wakes the ray being written back,
because that ray is not yet waiting when the completion wakes the others. Between T and
W lie 11 cycles, and every completion needs its own bank-write bubble, so fewer than
16 completions can happen in that window and the 4-bit count cannot return to the
value sampled.

Token and locks
---------------

Each ray has a ``missed`` flag, set at W on a miss and cleared at W on any other
outcome, a credit retry included. One token guarantees forward progress. If no ray holds
it, a ray that misses at W takes it. While a ray holds the token, the slots its
samples hit at T and the slot of the brick it requests at W are locked against
replacement. When the holder completes a sample with any outcome other than a miss or
a credit retry, ending included, every lock clears and the token passes to the next
ray with ``missed`` set, in round-robin order after the holder. With no such ray the
token is free.

A ray other than the holder allocates only while at most two fills are outstanding,
so the fourth fill place is kept for the holder. Without that rule, every fill
completion wakes all waiting rays, the others reach W first and take every free
place, and the holder can miss for ever (the ``axi_errors`` and ``reset_core`` bench
runs showed this with eight rays waiting and six slots locked).

A fill place is the only resource that an allocation takes from the fill unit. Every
request waits in the fill unit's four-entry burst queue until its last beat, and the
address channel reads the queue in order, so a request is refused only while four
bursts are outstanding, never while an address waits for ``axi_arready`` or in the
cycle after another request. A burst is outstanding only while its slot is filling,
so whenever a fill place is free for a ray at W, its request is taken in that cycle.

The holder needs at most eight slots, one for each corner's brick, so eight slots
remain unlocked. With at most four of them filling, at least four can be replaced,
and each fill that the holder requests stays resident until it is used. The holder
therefore completes within eight fills, and every ray that misses gets the token
within ``RAYS`` passes.

The architecture plan passed the token in arrival order. We pass it in round-robin
order after the holder instead, which needs no age queue and is still free of
starvation, because the round-robin pointer reaches every ray with ``missed`` set
before it returns to any ray twice.

Fills and bank writes
---------------------

The fill unit keeps up to four brick fills outstanding, each one 64-beat burst
(``axi_arlen`` = 63), presents their addresses in order from the burst queue, and
gathers four beats into one 64-bit word for each bank. Bank
writes use issue slots that the scheduler leaves empty. When the fill unit has a word
ready, I inserts one bubble instead of a ray, and when the bubble reaches T the eight
banks take the word at ``16 * slot + word``. No second bubble is inserted for a word
whose bubble is in flight. A brick therefore costs 16 issue slots, and a fill never
takes a bank away from a sample, so a fill and a sample never meet on one bank.

A slot's first bank write comes at least two cycles after it becomes filling, which
holds because the first word needs four beats of a new burst. Any sample that matched
the slot's old brick at T has read the banks by then.

Errors
------

A brick fill that returns an error response on any beat still completes all 64
beats. Its slot becomes valid with the error flag set, and every ray that samples it
ends with a fill-error record. Any error beat sets the sticky fill-error bit
(``STATUS`` bit 3), which frame start and the core reset clear. Invalidate and frame
start clear the error flags with the tags.

Protocol models
---------------

The fill and replay protocol is where ordering faults hide, so it is checked in
Murphi with rumur before its RTL is trusted. ``make model`` runs both models, outside
CI, and fails on an error, a deadlock, a time-out or a missing result. They are sized
at the smallest point where requests collide: 2 rays, 2 fills outstanding and 2 words
per brick, with 2 slots and 3 bricks. The cycle model also runs a second time at 3
slots and 5 bricks, without the liveness pass. With five bricks the other ray can keep
missing bricks that the holder does not need, so it competes with the holder for the
fill unit's request port.

``model/murphi/fill_protocol.m`` models the messages between the loop, the tags with
the allocator, and the fill unit. Each ray passes T and W as separate steps, so any
number of fill words, completions and other samples can fall between them. The
allocator answers a miss report at W, and the fill request, the fill words and the
wake-up travel on one-place channels. A message that its receiver does not expect is
an error. The replacement choice among unlocked valid slots is left free, which
covers the recency order and every other policy.

``model/murphi/loop_pipeline.m`` is cycle-level, one rule for each clock cycle. It
holds every table the loop keeps (ray states, the bricks each sample needs, the
``missed`` flags, tags with state, brick, lock and recency, the bank words, the fill
queue, the fill count, the token, the round-robin pointer, the credits and the
registered ``loop_idle``), and only the stalls and bypasses stated above. Fill words
enter as bubbles at I. ``axi_arready``, an AXI4 beat, a credit return, the arrival of
a command, ``ray_valid`` and whether a completing sample ends its ray are free inputs
in every cycle. The request port follows the RTL at the model's size. A ray other than
the holder allocates only while no fill is outstanding, so the second fill place is
kept for the holder. Every accepted request waits in a burst queue of two entries, the
address register loads the oldest request not yet sent once it is empty, and the beats
of a fill start only after its address has been taken. A burst leaves the queue with
its last beat, and a request is refused only with the queue full.

Both models check the following.

* Data. A sample that hits reads only bank words written by the fill of its own
  brick.
* Ownership. A fill word goes only to a slot that is filling with that fill's brick,
  no slot is replaced while locked or filling, a brick has at most one slot, and the
  filling slots are exactly the outstanding fills.
* Order. Locks exist only while the token is held, and a command runs only with every
  ray free, the loop empty and no fill outstanding.
* Progress. Both models use rumur's liveness check: from every reachable state, each
  ray can still reach a completed sample. That pass runs on one thread and does not
  finish at 3 slots, so the wider run of the cycle model checks instead that a waiting
  ray always has a fill outstanding to wake it and that the token holder misses at
  most three times before it completes. The cycle model also checks that an issued ray
  has exactly one sample in the loop, that every locked slot holds a brick that the
  holder's present sample needs, and that addresses go out in the order of the
  outstanding fills.

The run of ``make -C model/murphi clean all`` with rumur 2025.02.02 and 4 threads
(5 min 14 s in all) gives:

=============================  =====  ==========  ===========  =============  ==============
Model                          Slots  States      Rules fired  Verifier time  Result
=============================  =====  ==========  ===========  =============  ==============
``fill_protocol``              2      1,473,143   5,943,282    47 s           no error
``loop_pipeline``              2      715,864     2,644,972    91 s           no error
``loop_pipeline``, wide        3      6,945,408   27,901,348   143 s          no error
Wide, old request handshake    3      1,307,690   4,607,352    22 s           fourth holder
                                                                              miss, expected
=============================  =====  ==========  ===========  =============  ==============

The copy with the old request handshake stops at its first error, so its counts change
from run to run with the way the threads share the search.

The cycle model found three faults in the protocol as first decided. All three are
fixed in the rules above, and the results are for the fixed protocol.

1. A fill that completes in the same cycle as a W that saw its brick filling. The
   count as first stated (compared with the present count) has not moved yet, and the
   completion wakes only the rays already waiting, so the ray at W sleeps with no fill
   left to wake it (5,126 states). With the allocator's second tag compare at W, this
   same-cycle case is the only lost wake-up left, so the same-cycle term is what
   matters. The rule in section Wake-up by fill count closes it.
2. A command captured in the cycle its request arrives, against a ``loop_idle`` taken
   from the present state. A ray accepted at the intake in the cycle before is not
   counted, and the command runs with that ray in flight (22 states). ``loop_idle``
   is therefore registered from the next state, including the intake write, the issue
   and a pending fill bubble.
3. A stale lock. The holder's sample hits slot S at T in the same cycle in which
   another ray's miss at W picks S as its replacement victim. S takes the other
   ray's brick and the lock from T lands on it, so the holder misses again, fills its
   brick in another slot and locks that one too. Each repetition costs one more locked
   slot, until the holder has no slot left for its last brick and the token never
   passes (339,944 states at 2 slots). W's victim choice therefore excludes every slot
   that the holder's sample hits at T in the same cycle.

The fourth fault, a token holder starved of the fill unit's request port, was found by
the bench (``holder_port`` run). The port was busy in the cycle after every accepted
request and while an address waited on AR, and the other rays, woken by the same
completion, reached W before the holder and took it. With the request port in the cycle
model, the old handshake costs the holder a fourth miss at 3 slots and 5 bricks and
nothing at 2 slots and 3 bricks, where the other ray runs out of bricks to miss. The
lasting starvation that the bench showed needs a second other ray to take the port in
turn, and a third ray makes the cycle model too large to check. rumur's liveness check
catches neither form, because some order of the free inputs always lets the holder
complete.

Each of the first two has a bench test that sweeps its timing cycle by cycle. The
``lostwake`` run holds the last beat of a fill for 0 to 31 cycles while two more rays
on the same brick are in the loop, and the ``ahb`` run writes frame start and
invalidate at eight core-cycle phases against a held stream of rays. Neither sweep has
been run against a design with the fault put back. The third shows in the
bench as a livelock of the ``axi_errors`` and ``reset_core`` runs. Copies of the cycle
model with a fix removed fail as expected: without the count check or with the count
as first stated (5,126 states), without the issued state (22 states, one ray chosen at
I in two successive cycles), with the present-state ``loop_idle`` (22 states) and with
the victim chosen from the locks at the start of the cycle (339,944 states). The wide
run with the old request handshake fails the holder's bound after 45 cycles, in which
the other ray reaches W one cycle before the holder twice in a row and takes the port
each time. ``make model`` runs that copy and passes only on that error.

The models settle these points, which are part of this specification:

* A fill that completes in the same cycle as a miss at W counts as a moved count.
* ``loop_idle`` is registered from the next state.
* A ray that finds no output credit leaves the token and the locks as they are,
  because it has not completed a sample. The models also leave its ``missed`` flag
  set, while the RTL clears it as for any outcome other than a miss. That only
  changes which ray the token passes to next, never whether it passes.
* A ray that takes the token at W also locks the slot of the brick it requests in
  that cycle.
* W never chooses as its victim a slot that the holder's sample locks at T in the same
  cycle. The recency order that W compares is the one from the start of the cycle.

The models leave out the sample arithmetic, the pyramid codes, the hit unit, the AXI4
channels themselves, error responses on the pyramid load, the clock crossing of
commands and both resets. A sample needs zero, one or two bricks, not eight, and the
fill count is kept modulo 2. In the cycle model at most one fill completes between T
and W, so nothing is lost by that. In the message model two completions in that window
look like none, which can only make a ray wait on a fill that is still outstanding.
The message model has no loop timing, no output credits and no fill error flag. With
two slots its token holder can lock every slot. The cycle model has three stages
after I instead of fifteen, one output credit, and a fill unit that offers a word at
most every third cycle and never before the fill's address has been taken. Its burst
queue has as many entries as there are fill places. Both use two rays, so the token
always passes to the other ray. The bench runs carry the full sizes.

Pyramid and skips
=================

Each pyramid level maps a code to a skip distance through its own 16-entry table
(``FINE_SKIP`` and ``COARSE_SKIP``, 9.7 each). Code 0 means the brick must be sampled,
so entry 0 of each table is never used. The software that builds the pyramid must
make the codes conservative. The skip distance of a code must never carry a ray, from
any point whose base voxel lies in that brick or region, past a sample position
whose corners include an observed voxel. The fine code is that of the base voxel's
brick, so a corner in the next brick is covered only by this rule.

At frame start the block reads the 16 fine bursts and then the coarse burst. A beat
with an error response writes code 0 for every code it covers (32 fine codes or, in
the coarse burst, 32 coarse codes) and sets the sticky fill-error bit. Code 0 is
always safe, because it only makes rays sample bricks that they could have skipped.
The pyramid macros are written only during frame start, when the loop is empty, so
pyramid writes never meet a read.

Hit unit and output credits
===========================

A ray that ends goes to finishing, its pixel ID is read on port B in the next cycle,
and the hit unit takes it with the status, t, ``step_prev``, ``f_prev``, f, the eight
12-bit corner TSDF values, the three fractions and the smallest weight. The unit is a
pipeline with no back-pressure: the 11-stage restoring divider, the refinement, the
gradient, and an output FIFO of ``OUT_DEPTH`` = 8 records in front of ``hit_valid``.

The loop holds ``OUT_DEPTH`` credits. It takes one at W for every record (hit, miss
or fill error) and gets one back when a record moves from the FIFO into the hit port's
output register, so up to nine records can wait behind the port, eight in the FIFO
and one in the port register. A ray
that ends with no credit left is written back unchanged and stays ready, so it
repeats the same sample later. The records in the hit unit and the FIFO can never
outnumber the credits taken, so a FIFO of ``OUT_DEPTH`` entries never overflows, even
when ``hit_ready`` stays low for ever, and the hit pipeline never needs to stall.

The architecture plan counted the hit unit's stages as credits too. A long stall then
fills the FIFO while records are still in the divider, and they have nowhere to go.
We count the FIFO alone because it is the only storage that can hold a record
indefinitely.

Records leave in any order. Every accepted ray gives exactly one record unless a core
reset drops it.

Control and commands
====================

Software writes the configuration over AHB-Lite and then issues a command by writing
``CTRL``. The block has two commands, frame start and cache invalidate, and a counter
snapshot, which is not a command.

Command sequence
----------------

1. A ``CTRL`` write that sets bit 0 or bit 1 with no command pending copies every
   configuration register and the command code into the shadow copy and raises
   ``req``. A ``CTRL`` write while a
   command is pending is ignored.
2. The core sees ``req`` through a two-flop synchronizer. From then on ``ray_ready``
   is low.
3. The rays in flight finish with the old configuration. When every ray slot is free,
   the loop is empty and no fill is outstanding, the core captures the shadow copy
   into its own configuration registers in one cycle.
4. Cache invalidate makes every tag invalid and clears the locks and the token.
   Frame start does the same, clears ``frame_valid`` and the sticky fill-error bit,
   loads the fine pyramid (16 bursts) and then the coarse level (one burst), and sets
   ``frame_valid``.
5. The core raises ``ack``. The fabric clears ``req`` when it sees ``ack``, and the core
   clears ``ack`` when it sees ``req`` low. The fabric issues no new command until both
   are low. ``STATUS`` bit 0 (command pending) is ``req`` or the synchronized ``ack``.

A command waits for the loop to drain, because invalidating with a fill outstanding
would let the rest of an old fill land in a reused slot, and a pyramid load beside
running rays would feed them old codes.

A frame
-------

The frame sequence from software is:

1. Program ``VOLUME_BASE``, ``PYRAMID_BASE``, ``MIN_STEP``, ``STEP_SCALE`` and both skip
   tables.
2. Write ``CTRL`` = 1 (frame start).
3. Wait until ``STATUS`` shows no command pending and frame valid.
4. Send rays. ``ray_ready`` is high while the frame is valid and a slot is free.
5. Collect one record for each ray. ``STATUS`` bit 2 (rays in flight) can clear
   before the last records have left the hit port.

Software may issue the next frame start while rays are still in flight. It takes
effect once they have drained.

Frame valid
-----------

``frame_valid`` is cleared by the core reset and at the start of a frame start, and
set only when a frame start completes. ``ray_ready`` is low while it is clear, and it
shows in ``STATUS`` bit 1. The architecture plan did not say that intake stays closed
after a core reset. A core reset during a pyramid load leaves the macros half old
and half new, and nothing but a complete frame start can repair that, so rays must not
enter before one.

Counter snapshot
----------------

The six performance counters are 32 bits, wrap, and are cleared only by the core
reset. A write to ``SNAPSHOT`` asks the core to copy them into a held register, which
the fabric then copies into the readable ``PERF_*`` registers through a request and
acknowledge handshake. ``STATUS`` bit 5 is high until the copy is done, and a
``SNAPSHOT`` write while it is high is ignored.

Crossings and resets
====================

Crossings
---------

Every crossing between the two clocks is either a ``sync_bit`` two-flop synchronizer
or data held static and qualified by a synchronized handshake. The path delay of every
crossing, and of each reset pin to its synchronizer, is bounded to one core period
(1000 ps). Held data is captured at least two core cycles after its qualifier changes,
so that bound keeps it settled at capture.

=====================================================  ==============  ======================================
Signal                                                 Direction       Scheme
=====================================================  ==============  ======================================
Command request ``req``                                fabric to core  ``sync_bit``
Shadow copy (configuration and command code)           fabric to core  Static while ``req`` is high, captured
                                                                       after the synchronized ``req``
Command ``ack``                                        core to fabric  ``sync_bit``
Status bits (frame valid, rays in flight, fill error)  core to fabric  ``sync_bit`` each
Snapshot request and acknowledge                       both ways       ``sync_bit`` each
Counter snapshot                                       core to fabric  Static while the acknowledge is high
Core reset (``STATUS`` bit 4)                          core to fabric  ``sync_bit``
=====================================================  ==============  ======================================

Reset synchronizers
-------------------

Each reset pin feeds a ``reset_sync``. The pin, forced inactive while ``scan_mode`` is
1, clears a two-flop synchronizer asynchronously and is released through it
synchronously. Its output passes through two more flops without asynchronous reset,
and only that last output, active high and synchronous, feeds logic and clock-gate
enables. The logic enters reset on the second clock edge after the pin falls and
leaves it on the fourth edge after the pin rises, or one edge later when the rise
lands near an edge. A reset pulse must last at least 8 cycles of its own clock.
Transfers in the cycles before the logic enters reset complete normally and are then
dropped by the reset.

The two extra flops are new in this specification. A reset asserted asynchronously
into synchronous logic reaches some flops before a clock edge and others after it
(a FIFO pointer can clear while ``hit_valid`` stays high), and a clock-gate enable
that changes as its latch closes can cut a short pulse. Static timing has no launch
edge for that assertion, so neither fault would show in sign-off. With both edges
synchronous, the assertion is timed like any other path.

Core reset alone
----------------

The core reset drops every ray without a record, invalidates the cache, clears the
locks, the token, ``frame_valid``, the counters, the sticky fill-error bit and the fill
unit, and holds ``ray_ready`` low from the second edge after the pin falls and
``axi_arvalid``, ``axi_rready`` and ``hit_valid`` from the third.
The captured configuration registers keep their values. If ``req`` is still high when
the reset ends, the core runs the command again. Because the fill unit forgets its
reads and the address it presents, the NoC port must be reset with the core or hold
``axi_arready`` low with no read outstanding from before the pin falls until it rises.
The fabric side keeps running, and sees the reset only as ``STATUS`` bit 4 and
``frame_valid`` clear.

Fabric reset alone
------------------

The fabric reset returns the software-visible registers to their defaults and clears
``req``. A response to a transfer taken before the reset completes, the second cycle
of an ERROR response included, and ``ahb_hreadyout`` then stays high. Transfers during the reset are not
accepted: they have no effect and read 0. The shadow copy and the core are left
alone, and a command that the core has captured runs to its end with the captured
values, as does a running frame. The fabric's ``ack`` synchronizer is not cleared by
the fabric reset, so the fabric never issues a command over an ``ack`` that is still
high.

A fabric reset in the middle of the handshake either drops the command before the
core captures it or lets the core capture intact values, because the shadow copy's
clock gate is enabled only by a command issue and is blocked during the fabric
reset. Without that exemption the reset term would open the gate and load the default
register values into the shadow copy while the core waits for the loop to drain.

Clocking and clock gating
=========================

Every clock gate is an ``ICGx2_ASAP7_75t_L`` behind the ``clock_gate`` wrapper, with
its test enable on ``scan_en``, so every gated flop shifts in scan mode.

In the core domain one root gate stops every gated flop when the block is idle. Its
enable is high while a ray is in flight, the loop is not idle, a fill is outstanding,
a command is pending or running, a record is in the hit unit or the FIFO,
``ray_valid`` is high, or the core is in reset. A free-running flop
(``clock_running``) samples that enable and so records that the root clock runs, and
``ray_ready`` stays low until it is set.

Below the root, second-level gates serve each context entry (enabled by its writes),
each loop stage group (enabled while the group holds a valid sample), the hit unit
and the fill unit. The interpolation levels have one gate for each bank row. In the
fabric domain, each register group is gated by its write enable or the reset, and the
AHB-Lite address phase runs free. Every enable includes its domain's synchronous
reset, so a synchronous reset reaches flops behind gates. The shadow copy's gate is
the one exception. At least 90% of the flops must be behind gates, and we plan for
95%.

Clock tree
----------

The core clock's tree is built by the flow's own script (``flow/clock_tree.tcl`` with
the procedures in ``flow/clock_build.tcl``) after detailed placement. It finds every
sink by query and builds five parts, from the registers up, and then balances them.
Every cell of the tree is placed at the centre of its loads' bounding box, which keeps
the farthest load as near as it can be. With every cell at its loads' centroid
instead, the built tree's latest register came 18 ps later at SS (release 1.2's placed
database).

1. **Gate clones.** Each second-level gate is split by location into copies with the
   same enables (``ICGx4_ASAP7_75t_SL``). A gate's registers are shared evenly among as
   few copies as 32 registers a copy allow, a part wider than 28 um (half perimeter) is
   halved again, and a part of fewer than four registers joins the nearest part of the
   same gate if the two still fit. A gate of 40 registers thus gets two copies of 20,
   not 32 and 8. The gate is then the last stage before its registers, so no buffer
   sits between a gate and its flops and the idle tree stops right at the registers.
   The 243 gates of the frozen netlist become 1,290 gates and copies. Every copy's
   clock pin and the leaf wire up to it switch at every edge, whether its registers
   load or not, so the count matters for power. Copies of up to 64 registers within
   56 um gave 660 gates and copies and saved 1.3 mW at the workload on run r24's tree
   stage, but the largest gate (``ICGx5``) left up to 90 ps of clock pin slew at TT on
   their registers (run r26), so the limits stay.
2. **Stand-in buffers.** The few registers on the root clock with no gate of their
   own are clustered (12 within 16 um) and get one buffer per cluster, and each SRAM
   gets a buffer beside its clock pin. These buffers stand in the place of a gate, so
   every sink sits at the same depth.
3. **Trunk.** From the root gate down, each buffer drives four buffers, each over a
   quarter of its parent's sinks split at the median across the longer side, down to
   leaf buffers of at most 32 gates. Every branch then holds the same number of sinks,
   and no wire runs back across its parent's region. The trunk has four levels (1, 4,
   16 and 64 buffers, ``BUFx24`` at the top, ``BUFx16f`` below it and ``BUFx12f`` at the
   leaves, all SLVT). Larger buffers below the top were slower, since their input
   capacitance loads the long trunk nets.
4. **Root gate and port.** The root gate (``ICGx4_ASAP7_75t_SL``) sits beside the
   trunk's top buffer, near the middle of the core, and drives only that buffer. The
   ``clk_core`` pin is on the south edge at the spine, between the two bank columns. A
   ``BUFx24_ASAP7_75t_SL`` beside the pin drives the 120 to 135 um of the spine up to
   the gate (a repeater would come every 160 um). Each repeater makes the whole tree
   later, 13.7 ps at SS at 65 um and 27 ps at SS at 67 um on a 134 um line.
5. **Early branch.** The flops that take ``clk_core`` ahead of the root gate, found as
   every load of the pin's net other than the gate (``clock_running``, ``req_sync``,
   ``snap_req_sync`` and the core reset synchronizers, nine flops in the frozen
   netlist), get a branch of their own from the end of the port line: a
   ``BUFx24_ASAP7_75t_SL`` beside the root gate drives a long wire back to them. They
   lie up to about 120 um apart, so each cluster of them gets a ``BUFx4f_ASAP7_75t_SL``,
   and a chain of ``BUFx2_ASAP7_75t_SL`` delay buffers above those brings their latest
   arrival to within half a buffer's delay below the 95th percentile of the tree at SS.
   The cluster buffers are then sized toward that aim, and the sizes are taken back if
   they leave the branch more than 5 ps late, because every cluster buffer loads the
   chain's last ``BUFx2`` and slows its siblings. Without it these flops would be
   clocked about 220 ps before the rest at SS. Sharing the port line and running a wire
   of its own, the branch has about as much of its delay in wires as the tree, so it
   keeps its place in the tree from SS to FF. A branch from the pin, all cells, came
   last of the tree at SS and 14 ps ahead of its first percentile at FF (run r32).

The tree is balanced at SS from placement estimates, by size and by lift buffers, in
the tree stage and again on a first global route, before any wire is routed in detail. Level by level from the top, each trunk buffer is sized (x4 to
x24, SLVT or LVT) so that the arrival that 99% of its registers reach meets that of its
siblings, so that no subtree with a late tail is sized down, and the stand-in buffers are sized toward the tree's median. A leaf sized down for delay
leaves more than 60 ps of slew at TT on its gates' clock pins, and so does the early
branch's delay chain on its cluster buffers (up to 92.4 ps, 38 pins over 60 ps, on run
r34's tree stage). The registers' own
clock pins stay within 60 ps. Each leaf buffer is then
sized so that the latest register below it meets the median of the leaves' latest
arrivals. No gate size is faster than ``ICGx4`` below the same leaf, so late registers
are brought in at the leaves and early ones are lifted at the gates. Every gate clone
is then sized toward one aim, the arrival that 90% of the registers reach (``ICGx1`` to
``ICGx5``, SLVT or LVT). The sizes' delays come from a table by register count,
measured once on up to three clones of each count, and a size whose register clock
pin slew at SS exceeded 70 ps there is never taken, because the smallest gates slow a
clone of 16 registers mostly by slew (172 ps at SS with ``ICGx1``). A clone that no
size can slow enough, mostly a gate of one to five registers, gets a lift buffer
(``BUFx2_ASAP7_75t_SL``, about 21 ps at SS) between its leaf and its clock pin, and so
does a stand-in buffer more than 12 ps early. A clone may take up to three lifts and
a stand-in two. A clone whose own registers see more than 72 ps of clock pin slew at
SS is stepped up a size, which it then keeps as its smallest, because the table's slew
comes from a few clones of each count, and clones that spread wider came out up to
70 ps at TT after the route (run r19) against sign-off's 60 ps. A lift drives one pin and tracks the
trunk's buffers from corner to corner better than a smaller gate, which adds only 0.3
to 0.5 of its SS delay at FF. The stand-ins are then brought to the same aim.

The routed tree drifts from the placement estimates by the layers that the router
picks for the trunk's long wires, which the estimate cannot know. The global route does
know them, so its estimate of each register's arrival less the placement estimate is
kept as an offset, and the leaves, clones, stand-ins and the early branch's cluster
buffers are balanced a second time with those offsets added (stage 5_balance). The
clones' slew limit is held there in the same way, against each register's slew with
its offset between the two estimates. The
resizes are still tried against placement estimates. After the detailed route the ECO
balances the clones, stand-ins and the early branch once more in the same way, with the
offsets between the extraction and the placement estimates; it moves only clones more
than 8 ps from the median and splits a clone whose registers the largest gate leaves
over 66 ps of clock pin slew at SS. The trunk and leaves keep their sizes and wires.
A clock trim on the ECO's database then moves toward the median every clone and
stand-in with a register more than 10 ps below or 15 ps above it at SS, since the
check's skew is set by the earliest and latest registers, not the clones' means.

The tree stage's own estimate is judged before the route: ``check/clock_tree.py``
runs on the stage's database with placement estimates at SS, TT and FF, clock wires on
M6, which came within 0.9 ps of run r32's routed tree on average where M5 came 19.7 ps
above it (``4_cts_clock.rpt``), and the global route does not start unless it passes. The
fabric gates are cloned the same way, and OpenROAD's tree builder then builds the
fabric clock's tree on the ``clk_fabric`` net alone, with the clones' clock pins and
the free-running fabric flops as its sinks. Clock nets route on M4 to M7, and until
they are routed the flow estimates them on M5.

The tree has two limits on ``clk_core``, at the slow, fast and typical corners:

* insertion delay at most 350 ps, the latest arrival at any flop or SRAM clock pin
* skew at most 80 ps, the latest late arrival less the earliest early arrival over
  the same pins

A clock gate's clock pin counts as a node of the tree, not as a leaf. The timing
derates of 5% either way count in the skew, and with the slew that each derated stage
passes on, the check's late arrivals at SS run about 8% above the flow's own arrivals
and its early ones about 8% below. A perfectly balanced tree with 320 ps of insertion
therefore still shows about 50 ps of skew at SS, the flow's own arrivals must stay
within about 28 ps of each other, and its latest arrival under about 324 ps.

The SRAM clock pins hang from the trunk like the gates, through their stand-in
buffers, and are balanced with a lead that the script sets (``sram_lead``). A lead
clocks the macros ahead of the registers that feed them, which covers the macros'
50 ps hold time without hold buffers and gives the read paths out of the macros the
same amount, at the cost of setup on the paths into them. Since the skew limit counts
the SRAM pins, any lead comes out of the 80 ps. The present tree uses no lead, and the
hold buffers on the macro inputs are left to timing repair.

The tree is the project's own because OpenROAD's tree builder over the whole clock
misses both limits: it gave 10 to 17 stages from the port to a register, and 455.7,
355.1 and 311.7 ps of insertion and 188.5, 142.3 and 128.7 ps of skew at SS, TT and FF
from extracted wires (run r10).

Root gate enable
----------------

The root gate's clock pin sits at the top of the tree, so it sees each clock edge
about one insertion delay before the flops that launch its enable. In the first
clock tree (run r07, slow corner) the flops sat at 426 to 580 ps
of latency and the gate's clock pin at about 113 ps, and an enable built from
comparisons and wide reductions failed the gating check at ``u_root_gate`` by 80 ps
after repair. We therefore build the enable as a plain OR of flop outputs and the
``ray_valid`` port:

* ``rst_core``, ``req_sync`` and ``snap_req_sync``, which sit on the ungated core clock
* the busy flag of ``cmd_ctrl`` and the busy flag of ``hit_unit``
* ``rays_in_flight`` and ``loop_idle`` (inverted) from the march loop
* ``fill_idle`` (inverted), the AND of two flops in the fill unit
* ``ray_valid``

In the synthesized netlist (``1_synth`` at commit 19dd7df) the enable is 11 cells
over those nine flops and the port. Its longest path is five cells, three logic gates
(AND2, AND5, NAND2) and two buffers of the reset net. At commit 9336632 it was 84 cells
over 119 flops, with a longest path of 10 cells.

Each flag stands where a combinational term over many flops would normally be, and
is a flop that holds exactly the term's value. The rule is the same for all of
them. The new flop sits on the same clock as the flops it covers, loads
the term evaluated on their next-state signals (the very signals those flops load),
and resets to the term's value in the reset state. After the reset edge both sides
agree. At every later edge of that clock the covered flops take their next state and
the new flop takes the term of that next state, so they still agree, and between
edges neither changes. The flags therefore match the terms they stand for in every
cycle after the first core reset, and no other behaviour changes.

==================  ==============  ==============  =====  ======================================================
Flop                Module          Clock           Reset  Equals in every cycle
==================  ==============  ==============  =====  ======================================================
``busy_q``          cmd_ctrl        root clock      0      ``(state != IDLE) | ack | snap_ack | (|event_seen)``
``busy_q``          hit_unit        root clock      0      ``(arrive_entry != read_entry) | hit_valid |
                                                           credit_return | valid_in``, or a valid divider stage
                                                           (1 to 11) or gradient flag
``in_flight_q``     ray_scheduler   ``state_clk``   0      ``~&free`` (any slot ready, issued, waiting or
                                                           finishing)
``requests_idle``   fill_unit       ``clk_unit``    1      ``(queue_count == 0) & ~pyr_active``
``buffer_empty``    fill_unit       root clock      1      ``word_count == 0``
``head_brick``      fill_unit       root clock      0      ``(word_count != 0) & (out_kind == BRICK)``, which is
                                                           ``fill_wr_valid``
==================  ==============  ==============  =====  ======================================================

The command busy flag covers the state register, both acknowledges and the five
registered events. The command FSM computes ``state_next`` and ``ack_next`` in one
block, the snapshot handshake computes ``snap_ack_next``, and the flops load these
signals. The flag loads
``(state_next != IDLE) | ack_next | snap_ack_next | (|event_now)``, where
``event_now`` is what ``event_seen`` loads. In reset the state is ``IDLE`` and the
acknowledges and events are 0, so the flag resets to 0. Note that the unused state
codes are covered as well, because ``state_next`` is the value the state register
really loads.

The hit unit busy flag covers the FIFO's arrive and read pointers, ``hit_valid``,
``credit_return``, ``valid_in``, the valid bits of divider stages 1 to 11 and the
gradient's ``loaded``, ``outer_ready`` and ``finish``. It loads
``arrive_entry_next != read_entry_next``, ``hit_valid_next``, ``pop`` (which
``credit_return`` loads) and ``hit_out_valid`` (which ``valid_in`` loads). The divider
reports ``busy_next = |valid[10:0]``, because stage s + 1 loads the valid bit of stage
s and stage 0 is ``valid_in``. The gradient reports ``busy_next`` from
``loaded_next``, ``outer_ready_next`` and ``finish_next``, which its flops load.
Every covered flop is on the hit unit's clock and clears in reset, so the flag
resets to 0.

The scheduler's four state vectors and ``in_flight_q`` share ``state_clk``. The flag
loads ``~all_free_next``, the NOR of the four next-state vectors that ``loop_idle``
already uses, and it resets to 0 with the vectors. While ``state_gate`` is closed
neither the vectors nor the flag are clocked. The flag also drives the enables of
``state_gate`` and the loop's ``control_gate``, and ``cmd_ctrl`` sees it through
``idle_now`` and ``status_rays``.

The fill unit's covered flops are on two clocks, so it has one flag for each.
``requests_idle`` is on ``clk_unit`` with the queue count and ``pyr_active`` and
loads ``(queue_count_next == 0) & ~pyr_active_next``. ``buffer_empty`` is on the root
clock with the word count and loads ``word_count_next == 0``. Both reset to 1, and
``fill_idle`` is their AND. The unit's own gate opens whenever ``fill_idle`` is low,
so ``clk_unit`` stops only while the queue is empty, no pyramid load runs and
``requests_idle`` is already 1.

The last flop in the table is not a root gate term. Most second-level gate
enables are an event of the current cycle ORed with the reset (an issue at I, a
write-back at W, an allocation), and such an event cannot come from a flop without
moving it by a cycle. Their gates sit lower in the tree than the root, so these
enables have most of the cycle. One state term made several of them deeper than they
need to be, and we gave it the same treatment. ``fill_wr_valid`` feeds the loop's
bubble insertion and through it the issue, the stage-1 gates, ``control_gate`` and
``state_gate``. Decoded from the fill unit's read pointer and the head entry's kind,
it would put the whole buffer head ahead of those enables. It comes from
``head_brick``, which loads ``word_count_next != 0`` and the kind of the entry at
``read_entry_next``. When the word being finished in this cycle goes into that same
entry, the kind is taken from the word itself, because the entry's own gate loads it
at the same edge. In reset the word count clears, so 0 is right whatever the entry
flops hold.

The issue still waits on ``|ready_q`` over every ray slot. A flop for it cut the
stage-1 gates to 7 levels in the synthesis of commit 100344c, but synthesis then no
longer saw that an issue select is non-zero exactly when the issue is valid, and the
``origin_select_gate`` enable (an OR over the issue select) grew to 25 levels through
the round-robin logic. We therefore left the reduction in place.

The enables changed as follows in synthesis (cells on the longest path from a flop or
port to ``ENA``, buffers and inverters included).

=================================================  ==============  ==============
Gate                                               Commit 9336632  Commit 19dd7df
=================================================  ==============  ==============
``u_root_gate``                                    10              5
``m1_gate``, ``origin_select_gate``, ``ray_gate``  16              13
``control_gate``                                   8               5
``state_gate``                                     8               9
``u_config_gate``                                  9               8
=================================================  ==============  ==============

The remaining deep enables (``tag_gate``, the fill unit's ``u_unit_gate``,
``track_gate``, the context entry gates, ``credit_gate`` and the F stage gates, 13 to
19 levels) are all events of the current cycle.

``loop_idle`` is a flop of the march loop already. Note that the equality holds only
from the first core reset on. Scan shifting loads arbitrary values into the new flops
as into every other flop, so functional operation after a scan test starts with a
core reset, as it must anyway.

Power
=====

Space skipping finishes most frames early, so the block idles for most of each frame
time. At idle almost nothing but the clock tree up to the root gate runs. The idle
standard-cell power must be at most 15% of the full-load power, compared at the
typical corner, where sign-off computes power, with the slow corner's ratio reported
beside it.

Both figures come from the bench run ``workload`` on the final netlist, simulated at
gate level, which records the switching activity of a busy window (steady intake
between the run's two throughput snapshots) and of an idle window (5,000 core cycles
once the frame's records are out). OpenSTA computes the standard-cell power of each
window from that activity with the extracted parasitics, at the typical and the slow
corner.

For IR analysis each ``fakeram_256x64`` counts 2.5 mW and each ``fakeram7_256x256``
6 mW, 32 mW for the ten macros. Static IR drop must be at most 3% per rail. On the
global-route database of run r09, with placement parasitics, the standard cells take
37.3 mW busy and 1.1 mW idle at the typical corner (3.1%), and 34.4 and 4.4 mW at the
slow corner (12.7%), where leakage is most of the idle figure.

Synthesis maps the flops to LVT. The clock tree's trunk buffers and gate clones are SLVT
or LVT, and they count toward the SLVT share like any other cell. Otherwise SLVT is kept
for paths that need it, and the share stays at or below 25% of cells. On the routed
and extracted database, every flop whose paths in and out keep 60 ps of setup slack
moves to RVT, which spends about 7% less internal energy at each clock edge, and every
SLVT logic cell with 250 ps of slack moves to LVT, after which the ECO repairs what
fell short. The swap keeps each cell's layout. The first
synthesis (``flow/synth.tcl``) has 12,064 SLVT cells of 77,052, or 15.7%, before any
timing repair.

Test
====

Scan flops (``SDFH*``) replace every flop except the four of each reset
synchronizer. They have no reset pin, so the RTL uses synchronous resets everywhere
else. There are 17 chains. Chains 0 to 15 serve the core domain and chain 16 the
fabric domain, and no chain mixes clocks. The RTL ties ``scan_out`` to 0, and the
chains are built in the layout.

In shift mode both clock ports run at 100 MHz with ``scan_en`` = ``scan_mode`` = 1.
``scan_mode`` holds both reset pins inactive, and ``scan_en`` opens every clock gate.

Chains
------

Synthesis maps every flop to a plain ``DFFHQNx`` cell, and the flow swaps each one for
the ``SDFHx`` cell of the same drive and threshold before placement. The chains are
stitched after global placement, when the flops have locations. The core flops are cut
into 16 chains of nearly equal length, and the fabric flops form chain 16. In run r07
that gave 952 or 953 flops on each core chain and 1,429 on the fabric chain.

Within each domain the flops are ordered by clock branch. They are grouped by the net
on their clock pin (one group for each clock gate), the groups are ordered by their
centroids, and the flops of each group follow one another. Both orders run in
serpentine over bands 5.4 um high, left to right and then right to left. Neighbours on
a chain then share a branch of the tree, and few shift paths cross between branches,
where they would need hold buffers. In r07, ordering by branch cut the shift-mode hold
endpoints after the tree from 16,833 to 5,689.

Each two-flop synchronizer (``sync_bit``) keeps its stages together. The second stage
follows the first on the chain, and its scan input is connected to its own D net,
which carries the first stage's output through one inverter. The first stage then
drives nothing but its second stage, as a synchronizer's first stage must, and it never
ends a chain. A chain that would end between the two stages takes the second stage as
well.

``SDFH`` has only an inverting output (``QN``), so every flop inverts the data it
passes on, and so does the inverter of each synchronizer link. A chain whose count of
inversions is odd delivers its data inverted at ``scan_out``. The flow writes each
chain's length and inversion count, with its flops in shift order, to
``3_stitch.chains``, and test patterns must take each chain's parity from there.

Scan timing
-----------

The scan ports get a fifth of their clock period outside the block, 2 ns in shift
mode. Where the flow times the test pins at the functional clocks, that is 200 ps on
``clk_core`` and 400 ps on ``clk_fabric``. ``scan_in[15:0]`` and ``scan_out[15:0]``
count from ``clk_core``, ``scan_in[16]`` and ``scan_out[16]`` from ``clk_fabric``, and
``scan_en`` from both. The block keeps the other four fifths, about 8 ns in shift
mode.

The flow reads the constraints with no mode and leaves both test pins free, so that
the shift paths get hold repair along with the functional ones. ``scan_en`` would then
be timed as a one-cycle path to every scan-enable pin, which no mode has. The flow's
constraints therefore give it a multicycle exception: its setup check gets one test
clock period (10 core or 5 fabric cycles), and its hold check stays at the launch
edge. This is safe because the pin is held at 0 in function and moves only between
shift and capture, which both run at the 100 MHz test clock. Its arrival on one clock
times only that clock's flops, because each chain shifts on its own clock. Sign-off's
two modes hold ``scan_en`` by case analysis (0 in ``func`` and 1 in ``shift``), so
they never see the exception.

Two checks of the project's own cover the scan and the reset on the final netlist. The
scan shift simulation traces every chain against ``3_stitch.chains`` and shifts a
pattern through all 17 chains in shift mode, comparing each scan output with the
chain's length and parity. The four-state reset simulation starts with every flop and
SRAM word unknown, releases both resets with idle inputs, and requires every control
output to be known from shortly after the release on.

Floorplan
=========

The floorplan follows the data flow. The context file and the multiplies sit in the
west, the tags at the spine, the banks either side of the spine, the interpolation
down the spine, the step unit at the center and the hit unit in the east.

All coordinates are in um from the core's south-west corner. The core sits 2.16 um
inside the die on every side, which is 8 rows of 0.27 um and 45 M4 tracks of 0.048 um,
so a macro on the core's track grid is also on the die's.

Macros
------

=============================  =============  ==============================  ======  ===============
Macro                          x (um)         y (um)                          Orient  Pins face
=============================  =============  ==============================  ======  ===============
Banks 0, 2, 4, 6 (x parity 0)  52 to 68.72    see rows                        MY      east, the spine
Banks 1, 3, 5, 7 (x parity 1)  97 to 113.72   see rows                        R0      west, the spine
Pyramid 0 and 1                127.75 to 161  104.976 to 188.976 and 0 to 84  R0      west
=============================  =============  ==============================  ======  ===============

The bank rows from the north follow the (z, y) parity: banks 0 and 1 at y 147.936 to
189.936, banks 2 and 3 at 104.976 to 146.976, banks 4 and 5 at 42.96 to 84.96, and
banks 6 and 7 at 0 to 42. The two banks of each stack stand 0.96 um (20 M4 tracks)
apart, because a bank's lowest data pin on M4 had no room beside an abutted macro. The macros sit flush with the core's south edge, so no short row
forms beneath them.

Regions
-------

===================  =====================================  ================================================
Region               Place (x from west, y from south, um)  Contents
===================  =====================================  ================================================
West region          x 0 to 52                              Intake and context file (upper and middle),
                                                            multiplies and position beside the spine, AHB-
                                                            Lite and the crossings in the south-west
Spine                x 68.72 to 97                          Bank addresses, lane selects, voxel registers,
                                                            L1 beside each bank row, L2 between rows, fill
                                                            write data
Center channel       y 84.96 to 104.976, full width         Tag array, L3 and the step unit at the spine,
                                                            scheduler and context file towards the west, the
                                                            root clock gate
Code select channel  x 113.72 to 127.75                     Pyramid code selects
North band           y 189.936 to the north edge            Fill unit below the AXI4 pins
East strip           x 161 to the east edge                 Hit unit, output FIFO and the hit port
===================  =====================================  ================================================

The position, interpolation and step registers are placed by script as ordered bit
slices beside the bank data pins before global placement and stay fixed, so that each
ends within 2 um of its scripted site after routing.

Pins
----

==========================================  ================
Interface                                   Edge
==========================================  ================
Ray intake                                  west, upper half
AHB-Lite, ``clk_fabric``, ``rst_fabric_n``  west, lower half
Hit output                                  east, middle
AXI4                                        north
``clk_core``, ``rst_core_n``                south, at the spine
Scan                                        south, west part
==========================================  ================

Signals route on M1 to M7. M8 and M9 carry the power mesh, which reaches the macros'
M4 pins through straps on M5 and M6.

Sizes and margins
-----------------

The macro area is 8 x 16.72 x 42 = 5,617.92 um2 for the banks plus
2 x 33.25 x 84 = 5,586 um2 for the pyramid, 11,204 um2 in total.

The core height is set by the macro stack. Two bank rows of 42 um 0.96 um apart, the
center channel and two more such rows give 189.936 um, and the north band above holds
the fill unit. We use 756 rows of 0.27 um, 204.12 um. At 54% starting utilization, with
utilization counted as standard cells plus macros over the core area, the core area
is (cell area + 11,204) / 0.54, and the width is that area over 204.12 um.

The plan estimated 7,700 to 8,600 um2 of scan-inserted cells, which would have given
171.5 to 179.7 um. The first synthesis (``flow/synth.tcl``, 10,876 um2, 16,517 flops)
followed by the scan swap (``flow/scan_swap.tcl``, 12,086 um2 with 16,509 scan flops)
gives (12,086 + 11,204) / 0.54 = 43,130 um2, so the first floorplan run
(``make floorplan``) sets the core to 211.3 x 204.12 um. The aspect ratio is 1.035:1,
inside the 1.5:1 limit, and the east strip is 50.3 um wide. ``RAYS`` moves the cell
count by only about -2% to +4% over its range, so it is chosen for throughput first.

The frozen RTL synthesizes to 84,292 standard cells with 16,688 flops and 244 clock
gates (``make synth`` at commit 8ee22b7, the netlist of run r10), against the estimate
of about 52,000 cells. The flow synthesizes flat, so its netlist cannot say which unit
a cell serves. ``flow/unit_sizes.tcl`` repeats the synthesis of the same RTL with the
same steps but keeps the hierarchy, and counts the cells under each instance (the unit
size run, on the frozen RTL). Its total is 79,005 cells, 6.3% below the flat netlist,
and 16,698 flops, 10 more. Mapped one module at a time, the adders come out with fewer
carry-lookahead gates (AOI21, OAI21) and more full-adder gates (XOR2, MAJ) than in the
flat netlist, so the arithmetic units are somewhat low in the table. The flop counts are
close to exact.

=================  =========================================================  ======  =====  ======
Unit               Contents                                                    Cells  Share   Flops
=================  =========================================================  ======  =====  ======
Context file       18 ray contexts of 204 bits, two read and two write ports   9,890  12.5%   3,672
Scheduler          Ray states, round-robin issue, intake slot, token           1,117   1.4%     127
Position multiply  Three 16 x 16 multiplies and the origin add (M1, M2, P),    5,545   7.0%     699
                   coarse pyramid level
Tag array          16 tags, corner compares, allocator, recency, fill count    4,265   5.4%     444
Macro wrappers     Eight bank and two pyramid wrappers, the macros only            0   0.0%       0
Code select        64-way fine code select                                       499   0.6%       0
Interpolation      Lane select, three levels as 4-bit partial products        17,551  22.2%     886
Step               Step scale multiply, skip lookup, step choice (S1 to S3)    2,510   3.2%     166
Loop stages        Ray fields carried from I to W, R-stage corner flags,       8,055  10.2%   2,996
                   miss tracking, exit test and write-back, credits
Hit divider        11-stage restoring divider with the refinement sum          3,395   4.3%     674
Hit gradient       Three pipelined lerp engines                                5,311   6.7%     530
Hit unit, rest     Record inputs, output FIFO of 8 records, port registers     5,187   6.6%   1,700
Fill unit          Request queue, beat registers, four-entry word buffer of    7,184   9.1%   2,355
                   512 bits, pyramid load
Command control    Core copy of the configuration, six 32-bit counters,        4,536   5.7%   1,007
                   snapshot, command sequence
Registers          AHB-Lite slave, software registers, shadow copy, counter    3,882   4.9%   1,417
                   copy
Crossings          Eight ``sync_bit`` and two ``reset_sync``                      50   0.1%      24
Top level          Root gate, its enable and ``clock_running``                    28   0.0%       1
Total                                                                         79,005         16,698
=================  =========================================================  ======  =====  ======

Flops are a fifth of the cells, and storage sets much of the size. The context file,
the fill unit, the loop stages, the hit unit's FIFO and port registers, the software
registers and the command control hold 13,147 of the 16,698 flops. The configuration
alone is kept three times (software registers, shadow copy and the core's copy), and
its two skip tables take 512 flops in each copy. Most of the other cells are arithmetic.
The interpolation is the largest unit, because each of its seven interpolations is
formed as four partial products of 19 bits that are registered before they are summed,
and with the position multiply, the step, the divider and the gradient it makes 43% of
the cells. The estimate is a single total, so no unit can be set against it, but the
flops and the interpolation's logic alone come to 33,363 cells, two thirds of the
estimate.

Macro pins are on M4 at a 0.048 um track pitch, so every macro's y origin must be a
multiple of 0.048 um. The bank height of 42 um (875 tracks) and the pyramid height of
84 um (1,750 tracks) keep the rows aligned, but the channel between the lower and the
upper stacks must also be a whole number of tracks. About 20 um is needed for the
tag array, L3, the step unit and the scheduler, and the next multiple of 0.048 um is
20.016 um (417 tracks). With the 0.96 um gap (20 tracks) in each stack, the upper
macros therefore start at 104.976 um (2,187 tracks) and 147.936 um (3,082 tracks).
The pyramid slot is the macro's full width, 33.25 um.

The port budgets count from the mean clock arrival at the registers, and every port
also has a minimum delay of 0 from that arrival, so hold is checked at every port
register. A port register clocked later than the mean loses setup margin by the
difference, and one clocked earlier loses hold margin, so the budgets below hold only
as far as the skew limit keeps the port registers near the mean. An input on
the ray port with 400 ps outside leaves 1000 - 400 - 30 = 570 ps inside the block,
an AXI4 input leaves 1000 - 550 - 30 = 420 ps, and an AHB-Lite input leaves
2000 - 1000 - 60 = 940 ps. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 4 fF.

Test plan
=========

The testbench ``tb/raycaster_tb.sv`` checks the block at its ports against the
reference model's expected records, with the test cases in ``tests/cases/`` that
``model/scenes.py`` generates. Every record must match the expected record for its
pixel ID, and every accepted ray must give exactly one record.

The generated cases are ``workload``, ``sphere``, ``thrash``, ``faces``, ``skips``,
``errors``, ``frame2``, ``lostwake`` and ``stall``, and each bench run draws on one or
more of them.

================  ==============================================================
Bench run         Covers
================  ==============================================================
``workload``      Sustained cache hits, the throughput figure (samples per 1,000
                  cycles from the ``PERF_SAMPLES`` snapshots, goal 1000) and
                  busy and idle windows for power
``misses``        Cache misses and replacement with well over 16 bricks in use,
                  most rays waiting, exactly one record per ray, an invalidate
                  issued while fills are outstanding
``backpressure``  ``hit_ready`` low for long stretches while many rays finish,
                  gaps on ``axi_arready``, ``axi_rvalid`` and ``ray_valid``
``ahb``           Every register's reset value and read-back, non-word sizes,
                  unmapped offsets, a ``CTRL`` write while pending, the snapshot,
                  invalidate and ``CTRL`` = 3
``axi_errors``    Error responses on brick and pyramid reads, fill-error
                  records, the sticky bit, cleared by a frame start and by a
                  core reset
``frame_change``  A second frame with a new volume, pyramid and configuration
``reset_core``    Core reset alone during rays, fills and a pyramid load,
                  ``ray_ready`` low until a new frame start completes, a ray
                  offered in the first cycle after the reset
``reset_fabric``  Fabric reset alone at a sweep of phases through a pending
                  command, intact configuration, an AHB-Lite access in the first
                  cycle after the reset
``lostwake``      Many rays sampling one or two bricks first, with no later fill
``faces_skips``   Rays through every face and entering at 0, the outside-code
                  case, long skips near the exit, t near 511, zero steps
================  ==============================================================

================================  ====================================================
Model or script                   Covers
================================  ====================================================
``model/murphi/fill_protocol.m``  Message order between loop, tags, allocator and fill
                                  unit, invalidate against outstanding fills, token
                                  passing
``model/murphi/loop_pipeline.m``  The loop's T-to-W window cycle by cycle: lost
                                  wake-up, double issue, locks, deadlock, a command
                                  against a ray just accepted
``model/check_model.py``          Hand-computed results of the reference model
                                  (rounding at exactly half, truncation of a negative
                                  product, the exit test at 511.99, q = 1024)
Four-state reset simulation       No control output unknown after reset (Icarus)
Scan shift simulation             A pattern through every one of the 17 chains in
                                  shift mode
================================  ====================================================

Both simulations run on the final netlist in ``make signoff``
(``check/reset_xprop.py`` and ``check/scan_shift.py``).

