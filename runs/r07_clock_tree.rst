r07: scan chains and the first clock tree
=========================================

r07 is ``make cts NUM_THREADS=8`` on commit 5fa2230 (same RTL as r06): chains stitched
after global placement, repair and detailed placement, then ``flow/clock_tree.tcl``. Two
trial runs before it decided how the chains are ordered and how the SRAMs are clocked.

Trials
------

The first tree was built on the r06 placement with the SRAM clock pins disconnected
before the tree and then connected straight to the leaf net of the nearest ungated
flop. Four macros landed on one leaf, and the report showed the damage::

    15  141.7  120.9   47.3  519.2 ^ clkbuf_3_3__f_clk_root_regs/Y (BUFx12_ASAP7_75t_L)
               596.9  196.5  715.7 ^ u_fill_unit.word_count[1]$_SDFF_PP0_/CLK

A 597 ps slew on a register clock pin. Each macro now gets a buffer of its own, beside
its clock pin and driven from the same net as that leaf buffer.

The second trial stitched the chains in plain serpentine order over the whole core.
Hold repair after the tree then found 16,833 endpoints, nearly every scan input, because
neighbouring flops sat under different clock gates. It was stopped at 6,000 hold buffers
with 36 ns of hold TNS left. The stitch now groups flops by the net on their clock pin,
orders the groups by centroid and each group in serpentine order. The same repair then
found 5,689 endpoints.

Result
------

=======================================  =====================================
Figure (r07, estimated parasitics)       Value
=======================================  =====================================
Chains                                   16 of 952 or 953 flops on ``clk_core``,
                                         one of 1,429 on ``clk_fabric``
Detailed placement WNS (slow)            +10.6 ps (r06: -9.8, +39.1 before the
                                         chains were stitched)
Core register clock latency, slow        426 to 580 ps, median 483 ps
Core register clock latency, fast        257 to 365 ps, median 290 ps
SRAM clock latency, slow                 514 to 580 ps
Hold endpoints before repair             5,689
Hold buffers inserted                    9,458
Setup WNS / TNS after repair (slow)      -125.8 ps / -3.29 ns
Hold WNS after repair (slow, fast)       +11.9 ps, +4.9 ps
Instances                                104,248
=======================================  =====================================

The tree builder balances the gated branches against the free ones with chains of
delay buffers. Two effects dominate the result:

- ``u_root_gate`` sits at the root, with its clock pin at about 113 ps at SS, while its
  enable comes from registers at 430 to 540 ps. The gating check at its ENA pin lost the
  whole insertion delay and still failed by 117 ps after repair. The enable is an OR of
  busy terms that are themselves computed from many registers, so the fix is in the RTL.
- The SRAM buffers hang from a net near the end of the ungated branch, so the macros
  are the latest sinks (pyramid 0 at 580 ps at SS). Their write data needs hold buffers,
  and those push the write data and the read path into the remaining setup failures
  (``u_position.coarse_q[68]`` at -125.8 ps, ``gen_pyramid[1]`` ``wd_in[50]`` at -116.6 ps).

The insertion delay is over the specification's 350 ps at the slow corner, and the
skew between the earliest and latest register is about 150 ps there. Neither is met
by this tree.
