xe_top synthesis 01
===================

The first synthesis of the top's own logic ran with ``make synth-top`` on the RTL of the working
tree on top of commit 4da016b. The four tiles are black boxes and the ten SRAMs are macros with
their slow-corner Liberty. The speed goal, which the tile uses, built the top for a period of its
own::

    Note: [FLOW-040] 13749 cells, 3167 of them registers, area 838639.3; the period comes to
    3.06 ns under a clock of 7.27 ns, by an estimate of the layout

The balanced goal builds for the clock and misses it by 0.01 ns before any layout repair, on the
path from the ``dump_tready`` input (2.9 ns budget) to the output stage's word index::

    Endpoint u_output_stage.out_index[2]$_DFFE_PP0P_/D, slack -0.0104
    Startpoint dump_tready, rising edge of clk

==============================  ==================  ==================
Figure                          speed goal          balanced goal (kept)
==============================  ==================  ==================
Standard cells                  13,735              12,096
Without buffers and ties        12,979              11,445
Registers                       3,167               3,175
Standard cell area              256,370 um2         240,286 um2
Worst slack before repair       +1.684 ns           -0.010 ns
==============================  ==================  ==================

The top keeps the balanced goal, since layout repair closes a 0.01 ns miss easily and the
speed goal's 13% of cells buys nothing. The two builds keep different numbers of registers
(3,167 and 3,175) under the same register policy, which was not followed up.

The early sign-off run on the netlist passed lock (2 of 2), exceptions (3 of 3), constrained
(12 of 12) and sdc (21 of 21), SIGNOFF PARTIAL. The multicycle paths from the SRAM clock pins rest
on the wrappers' assertion, which the early run notes as unproved there. The tiles have no Liberty
yet, so paths into and out of them were not judged.
