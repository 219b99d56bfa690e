r05: interpolation without a subtraction ahead of the products
==============================================================

After r04 the first and third interpolation levels failed by 232 and 119 ps. In both
the parity select (67 loads on ``parity_x``) and a 15-bit subtraction sat ahead of the
partial products in one cycle. Commit 3bab95c moved the parity swap into a weight
worked out one stage early (``w`` or ``32768 - w``), with one copy of the x weight
for each bank row, and split the products into 4-bit weight pieces. Commit aad0b90
formed each piece straight from both operands, so no subtraction is left ahead of the
multiply. Commit 3bab95c also read the origin one cycle later, in M1, and added it in
M2, which took 72 loads off the issue select. The loop stayed at 16 stages and every
bench run stayed bit-exact.

``make place`` of a snapshot of commit aad0b90 (6 threads):

====================  =================  =================
Group                 r04                r05
====================  =================  =================
interpolation L1      -232.5 ps          +102.4 ps
interpolation L2      -32.4 ps           +127.3 ps
interpolation L3      -119.3 ps          +111.2 ps
``m1_t_q``            -44.4 ps           +49.5 ps
``gen_sample_stage``  -35.0 ps           +156.8 ps
design WNS, TNS       -232.5 ps, -60.6   -90.9 ps, -0.30
====================  =================  =================

TNS is in ns.

What was left failing started at ``axi_rvalid``: ``axi_rready`` (-90.9 ps), the fill
unit's ``word_count`` (-70.0) and ``beat`` (-24.0). A separate placement of commit
4ba92f9, which registered the beat buffer's lanes raw with a per-lane zero flag and
moved the gradient operands a cycle early, had shown the same ports and the
``hit_data`` outputs (-20.2 ps) as its worst paths. Commit 3c0ed9a then registered the
AXI4 R channel at the port (``axi_rready`` reserves one more buffer word) and drove
``hit_valid`` and ``hit_data`` from flops, which gave 347 and 481 ps of unplaced slack
on those paths. The issue path from the round-robin choice keeps only 35 to 50 ps.
