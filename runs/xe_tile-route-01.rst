xe_tile route 01
================

The placed tile of ``xe_tile-place-01`` was taken on to a routed, filled layout with its GDS and
hand-off views, with ``make views-tile`` on commit 8fab665 and the working-tree flow files. The
netlist is the speed-goal synthesis of that record (13,601 cells). This run decided the scan
stitching, the clock tree settings, the routing and the views, and it is the layout that
``xe_tile-signoff-01`` judged.

Scan chains
-----------

After global placement every scan flop is stitched by location. The clk flops are cut into four
vertical stripes of equal count, and each chain climbs the west half of its stripe and returns down
the east half, so that it starts and ends on the south edge beside its ports. A flop whose output
feeds only the next flop's data pin is kept directly ahead of it, which holds each synchronizer's
first stage inside its chain. The four reset and request synchronizers, and the three-flop
``first`` and ``last`` pipelines of every unit, were kept together this way::

    Scan stitch: kept together u_ring.u_request_sync.stage1$_DFF_PP0_ -> u_ring.u_request_sync.stage2$_DFF_PP0_
    Scan stitch: chain 0 on clk, 635 flops, 11074 um from first to last flop
    Scan stitch: chain 4 on ring_clk, 113 flops, 2801 um from first to last flop

The routed layout was traced from each ``scan_in`` to its ``scan_out`` (``final_scan.rpt``): 635,
634, 634 and 634 flops on clk and 113 on ring_clk, 2,650 of 2,650, with no break, branch,
inversion or mixed clock. The same trace fails on the placed database before stitching. Repair
gave ``scan_en`` a tree of 491 buffers and inverters in 19 levels, with at most eight loads on a
net, to the 2,650 flops and 32 clock gates.

Clock tree
----------

The tree was built with leaves of eight sinks, the kit's fanout limit, and a skew bound of 150 ps.
The tree builder raised the buffer distance of 100 um to its least, 40 rows (151.2 um). The
constraints were read again behind the tree, so that the port delays count from the mean arrival,
and setup and hold were repaired with a hold margin of 50 ps. The tree builder gave ``clk`` a
latency of 1.339 to 1.378 ns (59,045 um of wire) and ``ring_clk`` 0.612 to 0.619 ns, and reported
that ``clk`` reaches a clock gate 593 ps before its last register (``tools/logs/xe_tile-route-01.log``).

The clock gates are reached early on purpose, so that their enable paths keep time, and the
report's 0.82 ns of skew is that of a gate against a register. Among the registers the routed
arrivals at the slow corner spread by 80 ps on clk (1.186 to 1.266 ns) and 14 ps on ring_clk, well
inside the 300 ps port-skew window and the 2.7 ns insertion limit.

Routing
-------

Global routing on Metal1 to Metal4, with the layer adjustments of ``fastroute.tcl`` (0.80, 0.65,
0.15 and 0.25), overflowed 455 tracks after its first pass and none after four extra iterations.
Its tightest area was 97% of what detailed routing can fill. Antenna repair on the global routes
put in 31 diodes with a margin of 20% under the kit's ratios, and detailed routing bridged 29 more
nets with jumpers. Detailed routing ended with no violation after three iterations in 4 s, at
654,703 um of wire (``tools/logs/xe_tile-route-01.log``).

Fill uses the kit's plain fill cells without decap.

Figures
-------

Setup is at the slow corner, hold at the fast one, both with the constraints read after the tree.

===========================  ===========  ==========  ===========  ===========  =========  ==========
Stage                        Setup WNS    Setup TNS   Hold WNS     Overflow     DRC        Cell area
===========================  ===========  ==========  ===========  ===========  =========  ==========
Placement (ideal clocks)     +1.406 ns    0.000       +0.286 ns    0.100 (gp)   n/a        283,823
Clock tree, repaired         +1.369 ns    0.000       +0.063 ns    n/a          n/a        292,088
Global route, repaired       +1.379 ns    0.000       +0.075 ns    0 tracks     n/a        293,626
Routed, extracted            +1.436 ns    0.000       +0.037 ns    0 tracks     0          293,795
===========================  ===========  ==========  ===========  ===========  =========  ==========

The routed tile holds 15,944 cells (2,650 scan flops, 32 clock gates, 627 clock buffers and
inverters, 2,270 repair buffers and inverters, 31 diodes) at 53.3% of the core, against the
floorplan's assumption of 58%: the tree and repair added 3.5% of area, not the 15% that the
floorplan allowed for.

Views
-----

``make views-tile`` writes ``build/xe_tile/views/``: the abstract (``xe_tile.lef``, with the
Metal5 straps as VDD and VSS pins), the GDS, and Liberty and SPEF at slow, typical and fast, each
corner in a session of its own from the routed constraints without their input driving cells.

Not checked here
----------------

* The chains were traced, not simulated: no shift pattern was run through them.
* The views were not read back into the top's flow, and the top's stand-in is of the same size.
