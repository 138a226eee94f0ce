xe_top global route 01
======================

The top was rebuilt from an empty build folder and taken to global routing on the stand-in tile
(``make top-grt TOP_TILE=standin NUM_CORES=4``), on commit 367d6fa with the reader and input FIFO
RTL of the working tree (12,406 cells from synthesis). It is the first run through the flow's
global routing step and ``global_route.tcl``. The same run was then repeated on the hardened
tile's views, which is recorded in xe_top-route-01.

Flow
----

Each stage now keeps the sums of its inputs (``tools/top.mk``). Before that, the flow judged its
stages by file date, and the netlist is hidden from it by ``-o``, so a new synthesis, a new tile view
or an edited hook script left the old layout in place. On the change from the stand-in to the
hardened views every stage restarted, as it must::

    top floorplan: inputs changed, the layout restarts at floorplan
    top place: inputs changed, the layout restarts at place

The placement step also ran the flow's optional timing repair after placement (3_6) and reported
it, but the clock tree step reads ``3_place.odb``, so that repair was lost and the placement
report described a database that the flow did not carry on. Placement figures of records
xe_top-place-01 to 03 after timing repair are of that kind. The step is no longer run, and the
placement report reads ``3_place.odb``.

Clock tree
----------

With the SRAM clock pins held off the tree and hung on register leaves afterwards, the stand-in run
gave these arrivals at the slow corner::

    clock clk      slow  registers 2945  min 1.358  mean 2.660  max 2.721  spread 1.363 ns
    clock clk pin u_tile2/clk slow 1.358 fast 0.600
    clock clk pin u_front.g_fifo[7].u_fifo.u_sram.u_macro/A_CLK slow 2.721 fast 1.182

The tile pins arrive about 1.3 ns ahead of the top's registers, which the stand-in's 1.22 ns of
insertion inside the tile makes up. Hold repair behind the tree added 1,219 buffers.

Global route
------------

Timing before the repairs of global routing missed on the reset recovery of the Walsh registers
(-0.669 ns, 45 endpoints), which the repair closed (+0.592 ns). Setup then ended at +0.45 ns and
hold at the 0.10 ns margin. The 414 diodes beside the tile pins and 61 more from antenna repair
leave ``check_antennas`` clean. Congestion stayed above the adjusted capacity but within the real
tracks: 1,495 gcell edges over the adjusted capacity by 2,150 tracks, all with free tracks, and
121% of what detailed routing can fill in the tightest area, with 3.1% of the die above 100%
(``tools/logs/xe_top-grt-01.log``).

The overflow is horizontal (Metal3 1,402 of 2,328 tracks, Metal5 659) and lies in the strip between
the dump buffers and the tile row, from x = 800 to 1,900 um. Of the nets listed in the congested
gcells, 3,242 entries are deskew read data (``u_fifo.u_sram.read_data``), 577 the bus
(``u_front.bus_data``) and about 400 the dump buffers' write data and addresses. The reader's
lane selection is placed in that strip, under the bus driver, and pulls the read data of all eight
deskew FIFOs there across the SRAM rows. The floorplan plans the reader in the strip between the
deskew rows, which is too small for the FIFO logic of eight lanes. The logic spreads east of the
SRAM rows and north into the collector strip.

=======================  ================  ================
Figure                   Clock tree        Global route
=======================  ================  ================
Setup WNS (slow)         +0.19 ns          +0.45 ns
Setup TNS                0.00              0.00
Hold WNS (with margin)   +0.10 ns          +0.10 ns
Overflow, adjusted       n/a               2,150 tracks
Overflow, real tracks    n/a               0
Cells and macros         80% of core       80% of core
Standard cell area       351,700 um2       362,746 um2
=======================  ================  ================

The global route with the hardened views (xe_top-route-01) was detail-routed with no violation
after eight iterations, so the congestion was left as it is. The stand-in was not detail-routed.

Not checked
-----------

- Every figure that involves a tile pin rests on the stand-in's estimated timing.
- The cause of the congestion, the reader placed away from its FIFOs, was not changed.
