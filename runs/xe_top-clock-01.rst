xe_top clock 01
===============

The clock tree of release 1.1 after the clock gate copies of commit 3c55b67. The run was one
``make signoff-tile``, ``make signoff-top RECORD=1``, ``make checks``, ``make check-targets``,
``make handoff`` and ``make check-model-top`` at eight threads, in a working checkout whose files
equalled commit 3c55b67 and whose ``build/`` was empty, followed by ``make top-power-placed``. The
top's record that it wrote is commit ebc2f3c. Every step passed, in 44 minutes.

Cause
-----

With the 55 gates of release 1.1 the top's tree came out about 0.75 ns later at every sink than
release 1.0's, and the tile clock pins at 2.06 to 2.15 ns, over the architecture's 1.9 ns share of
the insertion (``xe_top-power-01``). On the placed top of this run, before the tree, 34 of the 138
clock gates drive registers that lie further apart in x than the tree builder's buffer reach, which
its log gives as 151.2 um on this layout (``scripts/gate_spans.tcl`` on ``3_place.odb``): up to
1,112 um for the ring's 105 field registers and 768 um for the 64 write data registers of the dump
SRAM ``u_dump_lsb``, whose bits follow the macro's pin row. 16 of the 34 are release 1.1's SRAM
wrapper gates (all eight FIFO read gates, four FIFO write gates and the four dump buffer gates). A
gate is one sink of the upper tree, so the subtree below it has to cross the whole span from one
point, and the tree builder delays the other branches to balance it.

Fix
---

Before the tree is built, ``flow/xe_top/cts_prepare.tcl`` sorts each gate's registers by x and
cuts them into groups no wider than 151.2 um. The gate stays with the first group, at its centre,
and each further group gets a copy of the gate (same clock, enable and test enable, output net
``<net>_copy<k>``) at its centre, after which the placement is legalized. That gave 73 copies.
The copies compute the same enable from the same nets, so the gated clock of every register is
unchanged: the sign-off command's equivalence checks proved the clocks and edges of all 3,169
registers equal to the synthesized netlist and to the RTL.

Result
------

::

    clock tree: 73 clock gate copies for registers more than 151.2 um apart
    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, record

The top's record check is not applicable in a recording run. ``make-signoff-03`` compares it. The
tree builder's own lines of this run are in ``tools/logs/xe_top-clock-01.log``: before the routing
and its repairs it gave ``clk`` a latency of 1.63 to 2.85 ns at the slow corner.

=======================================  ======================  ======================
Figure of the routed top                 Without the copies      With the copies
                                         (``make-signoff-02``)   (this run)
=======================================  ======================  ======================
``clk`` mean arrival, slow               3.198 ns                2.980 ns
Latest flop, slow (limit 4.6 ns)         3.516 ns                3.246 ns
Tile clock pins, slow                    2.058 to 2.150 ns       1.883 to 1.904 ns
Tile clock pins, typical                 1.254 to 1.342 ns       1.156 to 1.190 ns
Tile clock pins, fast                    0.811 to 0.899 ns       0.754 to 0.792 ns
Skew, port flops to tile flops, slow     0.353 ns                0.249 ns
``ring_clk`` mean arrival, slow          1.727 ns                1.863 ns
Setup, slow, func                        +0.403 ns               +0.647 ns
Hold, fast, func and shift               +0.088 ns               +0.094 ns
Hold buffers of the ECO                  307                     290
Cell area                                343,246 um2             341,626 um2
Wire length                              2,025,130 um            2,011,063 um
Power, placed (make top-power-placed)    63.51 mW                63.38 mW
Power, routed (power check)              63.74 mW                63.59 mW
=======================================  ======================  ======================

==============================  ==========  ==========
Group (mW), with the copies     Placed      Routed
==============================  ==========  ==========
Four tiles, 11.60 each          46.39       46.39
Ten SRAMs                       2.27        2.30
Top: clock tree and gates       5.27        5.08
Top: registers                  6.79        6.92
Top: rest of the logic          2.68        2.91
Total                           63.38       63.59
==============================  ==========  ==========

The copies saved 0.13 mW placed and 0.15 mW routed, in the clock tree. The tree has 1,008
buffers on ``clk`` at a depth of 22 to 33 levels (23 to 38 without the copies) and 132 on
``ring_clk``. The worst setup path is still the reader's lane select into the bus register
(``set_lane[1]`` to ``bus_data[37]``).

The tile clock pins now stand at the architecture's 1.9 ns share: two of the four are 2 and 4 ps
over it (``u_tile2`` at 1.904 ns, ``u_tile3`` at 1.902 ns). The latest flop of a tile is at the
pin's arrival plus the frozen tile's own 1.2 ns.

Not checked
-----------

* The copies took back about 0.22 ns of the 0.75 ns by which release 1.1's tree was later than
  release 1.0's. The rest was not traced to one sink. Release 1.0 had 18 wide gates of its own and
  a tree 0.75 ns earlier, so the span of the gates is not the whole cause.
* Other group widths were not tried. The tree builder's result is sensitive to the placement it
  is given, and the width is the buffer reach that it reports, not a value fitted to this layout.
* ``ring_clk`` came out 0.14 ns later than without the copies. Its port spread is 0.007 ns at the
  slow corner and its registers are far inside their limits, so it was left as it is.
