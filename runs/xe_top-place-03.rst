xe_top placement 03
===================

The top's netlist from ``make synth-top`` (balanced goal, 12,110 cells, tiles as black boxes,
working-tree RTL on top of commit 4da016b) was placed with ``make top-place`` on the floorplan of
records 01 and 02. The tile abstract is still the stand-in of ``flow/xe_top/tile_placeholder.tcl``,
now of the tile floorplan's die (531.84 x 1,062.18 um, 11.34 um taller than planned). The die
grew by the same three rows to 2,450.40 x 1,711.50 um, so that the channel under the tile row keeps
its 40 um. Every figure that involves a tile pin rests on the stand-in's estimated timing.

Floorplan
---------

=======================  ======================  =============
Macro                    Lower left (um)         Orientation
=======================  ======================  =============
u_tile0 .. u_tile3       x 70.08, 631.68,        R0
                         1,193.28, 1,754.88;
                         y 627.48
deskew 0 .. 3            x 100.32, 537.12,       MX (pins north)
                         973.92, 1,410.72;
                         y 22.68
deskew 4 .. 7            x 100.32, 557.28,       R0 (pins south)
                         1,034.40, 1,491.36;
                         y 272.16
u_dump_usb, u_dump_lsb   x 189.44, 1,034.40;     MX (pins north)
                         y 400.68
=======================  ======================  =============

The core is 20.16 to 2,430.24 um across and 22.68 to 1,689.66 um up. The keep-out holds no cell,
pin or supply wire (the report's own count, which found the one cell moved into it on a test copy).
Both supply nets pass the grid check after legal placement, SRAM and tile pins included. With the
Metal5 straps of VSS and their vias removed from a copy, the check named the SRAMs' VSS! columns as
unconnected.

Results
-------

From ``build/xe_top/place-base-3_6_place_repair_timing.rpt``::

    cells 16131, 274207 um2 in 886202 um2 of rows (30.9 %); macros 2841908 um2; cells and macros
    77.6 % of the core
    worst slack max 1.02
    tns max 0.00
    The design will route. The tightest area, (1166.4, 576.0) (1195.2, 604.8) um, asks for 102%
    of what detailed routing fills with ease; 0% of the die asks for over 100%
    Percentage drop  : 0.12 %     (VDD)
    Percentage drop  : 0.15 %     (VSS)

=====================  ===================  ===================
Figure                 legal placement      after timing repair
=====================  ===================  ===================
Cells                  15,480               16,131
Cell area              266,062 um2          274,207 um2
Worst setup slack      +0.46 ns             +1.02 ns
Total negative slack   0.00 ns              0.00 ns
Tightest routing area  110%                 102%
=====================  ===================  ===================

The worst setup paths by group are clk +1.02 ns (the reader's launch to the read pointer of FIFO 0,
fanned out over the whole deskew strip), max-delay exceptions +1.02 ns (the shadow length into the
reader), recovery +1.28 ns and ring_clk +17.39 ns. Global placement ran at a target density of 0.60
and ended at an overflow of 0.099.

Not checked
-----------

- Clocks are ideal, and hold was not judged.
- The IR figures come from a 10% activity everywhere at the slow corner and the default bump array
  (140 um pitch, one bump in three), with each tile drawing an assumed 20 mW through its Metal5
  pins. They say the grid is sound, not that it meets the limit at sign-off's sources.
- The netlist has no scan flops or chains yet. Swapping its 3,175 registers for scan flops adds
  roughly 48,000 um2, which the rows (31% full) take easily.
- Detailed routing was not run.
