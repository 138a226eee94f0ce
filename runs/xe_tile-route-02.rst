xe_tile route 02
================

The tile outline was set again at RTL freeze, from the routed area of ``xe_tile-route-01`` in place
of the synthesis estimate, and the tile and the top were rebuilt on it in a clean clone of commit
b58b9a5 with the changed flow files. The RTL is that of commit d818f14, unchanged since.

Cause
-----

The first outline allowed 15% of cell area for the clock tree and timing repair. The routed tile of
``xe_tile-route-01`` grew by 3.5% from placement (283,823 um2) to the end (293,795 um2), so it filled
only 53.3% of its 550,765 um2 core against the target of 58%. The placed-utilization check in CI
projected with the same 15%, and it would have failed the new outline (64.4% projected).

Fix
---

* The core is sized from the routed area, 293,795 / 0.58 = 506,543 um2, twice as tall as wide, on
  whole sites and rows: 503.04 x 1,005.48 um (1,048 sites by 266 rows, 505,797 um2). The margins
  stay at 4.80 um and 3.78 um, so the die is 512.64 x 1,013.04 um (height over width 1.976).
* Nothing else in the tile's flow had to follow. The supply straps keep their pitches (50.4 um on
  Metal4, 75.6 um on Metal5), and the top's TopMetal1 straps still cross ten pairs in each tile. The
  87 side pins end at 197.5 um, inside the lower fifth of the west edge (202.6 um). The 89 south
  pins still fit, from 35.52 um to 462.72 um.
* The placed-utilization check projects with the measured growth of 1.035 in place of 1.15.
* The top's tile stand-in takes the new size, so that CI places the top around the same outline.

The tile was built with ``make views-tile NUM_CORES=4 SYNTH_THREADS=4``. A second tile build
gave the same DEF, netlist, LEF and Liberty byte for byte. Its GDS and SPEF differ in their date
lines only (KLayout finds the GDS equal).

Tile
----

Placement started at 56.0%, and the tree and repair brought the tile to 58.0%, a growth of 1.035
as measured before. Global routing took the same passes as on the larger outline (1,076 and 455
tracks over after the first two there, 950 and 458 here) and ended with no overflow. Its tightest
area was 97% of what detailed routing can fill, and detailed routing ended with no violation.

The tree is shorter on the smaller die: ``clk`` at 1.150 to 1.203 ns, with 57,109 um of wire. The
layout tool's lines for both are in ``tools/logs/xe_tile-route-02.log``.

The worst setup path is still the ring's pass-through from ``ring_update_in`` to ``ring_update_out``.
The five scan chains trace from pin to pin on the routed layout (635, 634, 634, 634 and 113 flops).

===============================  ====================  ====================
Figure                           route-01              route-02
===============================  ====================  ====================
Die                              531.84 x 1,062.18 um  512.64 x 1,013.04 um
Core                             550,765 um2           505,797 um2
Placed cells, utilization        283,823 um2, 51.5%    283,417 um2, 56.0%
Routed cells, utilization        293,795 um2, 53.3%    293,330 um2, 58.0%
Cells (without fill)             15,944                15,916
Setup WNS, slow (flow)           +1.436 ns             +1.336 ns
Hold WNS, fast (flow)            +0.037 ns             +0.060 ns
Setup WNS, slow (sign-off)       +1.483 ns             +1.371 ns
Hold WNS, fast (sign-off)        +0.062 ns             +0.055 ns
Global route overflow, end       0 tracks              0 tracks
Router violations                0                     0
Wire length                      654,703 um            643,739 um
Clock arrival, clk, slow         1.186 to 1.266 ns     1.010 to 1.121 ns
Clock arrival, ring_clk, slow    0.561 to 0.574 ns     0.513 to 0.574 ns
Scan chains                      2,650 of 2,650 flops  2,650 of 2,650 flops
===============================  ====================  ====================

Sign-off's slack, electrical and clock checks passed on the new tile::

    PASS  electrical   19 of 19 items passed, 76 s
    PASS  slack        39 of 39 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 116 s
    figures: period_ns=7.27 setup_slack_ns=1.3711 hold_slack_ns=0.055397

Its clock latency is 1.110 ns against 1.278 ns before, with 117 ps of skew (82 ps before), 29 ps
at the port registers and a 50 ps slew. The project's insertion check gives 1.228 ns from the clk
pin at the slow corner, against 1.387 ns before and a limit of 2.7 ns.

Top
---

The top was rebuilt on this tile in the same clone. Its run has a record of its own,
``xe_top-route-03``.

Not checked
-----------

* No whole sign-off ran on the tile. Its slack, electrical and clock checks did, on the layout in
  the clone.
