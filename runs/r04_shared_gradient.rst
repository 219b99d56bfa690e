r04: placement with the shared gradient
=======================================

r04 placed the RTL of commit 429bc02, in which the hit unit computes its gradient
with three shared multipliers instead of nine. ``make place`` took 20.5 minutes at 8
threads (global placement 797 s, detailed placement with repair 279 s).

==================  =========  =========  ==========
Stage               WNS (ps)   TNS (ns)   Instances
==================  =========  =========  ==========
global              -210.1     -61.5      87,392
detailed            -232.5     -60.6      87,392
==================  =========  =========  ==========

Utilization was 53.2% at the floorplan and 55.1% after placement. The placer's
congestion estimate ended at a weighted 1.158, with 1.04% of the routing tiles over
capacity. The failing endpoints by group:

==========  =========  ================================================================
Worst (ps)  Endpoints  Group
==========  =========  ================================================================
-232.5      116        first interpolation level (parity select with 67 loads, 15-bit
                       difference and the partial products in one cycle)
-119.3      31         third interpolation level
-67.5       1,280      fill unit beat buffer (the error mask of ``axi_rresp`` on every
                       lane)
-44.4       71         position unit inputs (context read into M1)
-32.4       40         second interpolation level
-23.1       1          ``ray_ready``
-17.9       21         gradient multipliers
==========  =========  ================================================================

The cause in each case was a select or mask with a high fanout ahead of arithmetic.
The fixes that followed: the parity swap became a swap of precomputed interpolation
weights (commit 3bab95c), the nibble products were formed without a subtraction ahead
of them (aad0b90), the origin add moved to M2 behind a registered select (3bab95c),
the beat buffer loads raw data with a per-lane zero flag (4ba92f9), and the gradient
engines multiply from operand flops picked a cycle early (4ba92f9). A placement of
commit 4ba92f9 alone gave WNS -36.2 ps and TNS -0.88 ns, with the AXI4 R channel input
and the hit output ports as the worst paths left.
