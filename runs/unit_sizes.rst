Unit sizes: synthesis with the hierarchy kept
=============================================

The flow synthesizes flat, so its netlist of the frozen RTL (84,292 cells, 16,688
flops) cannot say which unit a cell serves. ``flow/unit_sizes.tcl`` synthesizes the same
RTL with the same steps as ``flow/synth.tcl`` but reads it with ``read_slang
--keep-hierarchy`` and leaves out ``-flatten``. It then flattens the mapped netlist
without further optimization, so that every cell name starts with its instance path,
and counts cells, flops and clock gates under each unit's instance. The result is the
unit table in the Raycaster specification, section Sizes and margins.

Commands, from the project's root on the frozen RTL (commit 8ee22b7), with the script
as committed with this record::

    make synth BUILD_DIR=$CACHE/raycaster NUM_THREADS=4
    UNIT_SIZES_DIR=$CACHE/unit_sizes SYNTH_NETLIST=$CACHE/raycaster/1_synth.v \
      FLOW_HOME=/opt/orfs/flow yosys -c flow/unit_sizes.tcl

The flat synthesis took 144 s and gave the netlist that r10 was built from, with the
same SHA-256 (0463021...). The unit run took 128 s and 843 MB. Its report
(``unit_sizes.rpt``)::

    unit                    cells   share    flops  gates
    Context file             9890   12.5%     3672     37
    Interpolation           17551   22.2%      886     21
    March loop stages        8055   10.2%     2996     51
    ...
    total                   79005            16698    244
    flat netlist            84292            16688
    difference             -6.27%           +0.06%

ABC's delay target
------------------

The first hierarchical run came out 26% above the flat netlist, at 106,339 cells, with
the interpolation alone at 32,425. The cause is the flow's ABC script. ``abc -D 1000``
sets the delay target only through ``{D}`` in Yosys's default scripts, and the flow's
own script (``+strash;dch;map,-B,0.9;...``) has no ``{D}``, so ``map`` has no target
and maps against the longest path of the network it is given. In the flat run that
network is the whole design, whose longest path in ABC's estimate is 8,347 ps
(``ABC: ... Delay = 8347.07 ps`` in ``1_synth.log``), and every shorter path gets area
recovery against it. Mapped alone, the interpolation's longest path is 842 ps, and ABC
maps it for speed.

A second run with ``-D`` raised to 8,347 ps gave the same count in every module, which
confirms that the flow's ``-D 1000`` has no effect. The script now reads the flat run's
ABC delay from ``1_synth.log`` and passes it to ``map`` as ``-D``, so that every module
is mapped against the same delay as in the flat run.

The remaining difference comes from the adders. Counted by cell family over the whole
netlist, the hierarchical netlist has 3,459 fewer OAI21, 3,006 fewer AOI21 and 1,056
fewer NAND2 cells than the flat one, and 2,010 more XOR2 and 516 more MAJ, so per module
ABC builds more of the adders as plain full-adder chains. The arithmetic units are
therefore somewhat low in the table.

==================  ============================  ==========================
Figure              Hierarchy, map without -D     Hierarchy, map -D 8347 ps
==================  ============================  ==========================
Cells               106,339                       79,005
Against the flat    +26.2%                        -6.3%
Interpolation       32,425                        17,551
Position multiply   9,999                         5,545
Flops               16,698                        16,698
==================  ============================  ==========================

The figures without ``-D`` are from a repeat of the first run with ``flatten
-noscopeinfo``. The earliest runs counted the ``$scopeinfo`` cells that ``flatten``
leaves for each removed instance (281 of them), which put 8 cells into the bank
wrappers, and the script now flattens without them.

Checks and what was not checked
-------------------------------

The script stops when the flat netlist or its log is missing, when the log has no ABC
delay line, when ``read_slang`` did not keep the hierarchy, and when a unit of its list
has neither cells nor macros, which is how a renamed instance shows. A copy with the
step unit's instance misspelled (``u_steps``) failed as it should (``unit sizes:
nothing in unit 'Step'``).

The hierarchical run has 10 flops more than the flat netlist. Which flops the flat
synthesis merges or drops across module ports was not traced. The per-unit figures
were not compared with the flat netlist unit by unit, because the flat netlist keeps
no unit for its combinational cells.
