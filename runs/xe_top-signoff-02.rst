xe_top sign-off 02
==================

The top on the frozen tile (``xe_tile-route-02``) as built in ``xe_top-route-03`` was judged by one whole
sign-off run in the same clean clone of commit 91b2dbb as ``xe_tile-signoff-03``, with the RTL of
the freeze: ``signoff run signoff/xe_top.toml --out build/signoff/xe_top -j 10 --record``. It took
46 minutes, 37 of them in the kit's DRC deck. The project's own checks ran on sign-off's exports of the same
layout (``make checks``, ``make checks-bad``).

Result
------

``SIGNOFF OPEN``, with 29 checks passed and only the two pending equivalence rows open::

    PASS  slack        45 of 45 items passed, 151 s
    PASS  gatesim      16 of 16 items passed, 535 s
    OPEN  equiv        5 of 6 items passed, 573 s
    PASS  ir           2 of 2 items passed, 645 s
    OPEN  rtl          5 of 6 items passed, 665 s
    PASS  lvs          12 of 12 items passed, 807 s
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       6 of 6 items passed, 215 s
    SIGNOFF OPEN xe_top (not signed off): 29 passed; open: equiv, rtl; not applicable: frozen, rebuilt, record

``levels`` found the tile's own PASS on the same GDS and RTL, and LVS compared 74,608 instances,
20,092 nets and 328 ports with no fault. DRC ran 862 rules of the kit's deck with no marker.

========  ===========  ==========  ==========
Mode      Corner       Setup WNS   Hold WNS
========  ===========  ==========  ==========
func      slow         +0.318 ns   +0.250 ns
func      typical      +2.123 ns   +0.152 ns
func      fast         +2.549 ns   +0.099 ns
shift     slow         +13.524 ns  +0.250 ns
shift     typical      +16.080 ns  +0.152 ns
shift     fast         +17.490 ns  +0.099 ns
========  ===========  ==========  ==========

No slack is negative, so TNS is zero in every mode and corner. Other figures of the run: 19,335
placed cells of 351,587 um2, static IR drop 0.077% (limit 2%), 70.3 mW on the workload (48.7 mW of
it in the four tiles and the SRAMs together, 46.4 and 2.3 mW; corrected in release 1.1), clock latency 2.276 ns and port-register skew 0.127 ns at the slow corner, clock
slew 64 ps.

Open items
----------

Equivalence and the RTL comparison prove all 98 outputs and 3,169 registers, and fail only on the
inputs ``u_tile0/scan_in[0..4]``. Scan stitching hangs them on the ends of the top's own chains,
which the plan's chain order asks for, and ``[[inserted]]`` accepts top ports only. Both rows stay
pending as a limit of the command, with the scan shift simulation standing in.

Own checks
----------

======================================  ==========================================  ======
Check                                   Figure                                      Result
======================================  ==========================================  ======
Scan shift, top                         3,274, 3,269, 3,270, 3,269 and 687 flops    pass
Scan shift, tile                        635, 634, 634, 634 and 113 flops            pass
Four-state reset, RTL and netlist       21 of 21 outputs known                      pass
Clock insertion, ``clk`` to any flop    2.575 ns slow (limit 4.6)                   pass
Clock insertion inside a tile           1.203 ns slow (limit 2.7)                   pass
Skew, top port flops to tile flops      0.236, 0.129, 0.109 ns (limit 0.6)          pass
Model check, tile alone                 0.001 ns at every corner (limit 0.100)      pass
Flat timing against the tile's views    slow 0.124 ns, typical 0.039, fast 0.023    miss
======================================  ==========================================  ======

Flat timing finds setup +0.318 ns and hold +0.250 ns at the slow corner, the same as sign-off. The
one miss is the hold slack through ``u_tile3/ring_out`` at the slow corner, 1.449 ns flat against
1.325 ns on the view. ``ring_out`` passes straight from the last tile to the top's port, and its
budget counts from the register nearest the mean ``ring_clk`` arrival, which is a tile flop in the
flat session and a top flop on the view. The two sessions judge the same path against edges 124 ps
apart, with more than a nanosecond of slack in both. Every own check failed as it should on its bad
input (``make checks-bad``: four-state, scan, model, clock and three RTL break cases).

Not checked
-----------

* Metal density, which the deck leaves out.
* The stricter antenna deck of the kit's notes was run on the first ECO layout only.
