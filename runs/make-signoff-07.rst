Make signoff 07
===============

One ``make signoff-1.2 NUM_CORES=8`` in a fresh clone of commit 033532d, with an empty ``build/``,
from 21:42 UTC. The target builds and signs off releases 1.1 and 1.2 alone, now that ``make
signoff`` builds release 1.4: release 1.1's tile and top, release 1.2's ECO on that top, then their
own checks, floorplan targets, release 1.2's hand-off and the top's model check. No run recorded,
so each level's record check compared its figures with the committed ``runs/signoff.csv``. The
spare levels' builds ran beside it on the same machine.

Between 033532d and the later commits of release 1.4 the constraints, flow scripts, sign-off
configurations, design files, RTL and synthesis script of these levels are unchanged; the make
rules gained the spare levels, and the top's timing ECO margin became a per-level setting that
stays 0.1 ns for ``xe_top``.

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt

    xe_tile:      PASS  record       17 of 17 items passed
    xe_top:       PASS  faults        9 of 9 items passed
                  PASS  record       18 of 18 items passed
    xe_top_stall: PASS  frozen        6 of 6 items passed
                  PASS  goals         8 of 8 items passed
                  PASS  faults        3 of 3 items passed
                  PASS  record       18 of 18 items passed

The figures are those of ``make-signoff-06``: tile +1.371 / +0.055 ns and 11.60 mW, release 1.1's
top +0.647 / +0.094 ns and 63.59 mW, release 1.2's top +0.647 / +0.094 ns and 63.60 mW with 9 cells
added and 48 nets routed again.

Own checks, hand-off and model check
------------------------------------

Every step passed, and the target ended with status 0 at 23:36:55 UTC, after 1 hour 55 minutes
(``real 114m48s``). Among the 292 PASS lines and no FAIL::

    PASS  chains hold 13769 flops, all 13769 scan flops of the netlist
    PASS  chains hold 13772 flops, all 13772 scan flops of the netlist
    PASS  slow: worst difference 0.032 ns (limit 0.100) at u_tile0/ring_rst_n setup, flat 2.774, model 2.807
    PASS  slow insertion from clk to any flop: 3.247 ns (limit 4.600) at u_dump_lsb.u_macro, 13093 flops
    PASS  slow skew between the top's flops at the xe_tile ports and the xe_tiles' flops: 0.249 ns (limit 0.600)
    PASS  xe_tile   utilization   56.0% placed (283417 um2 of cells in 505797 um2 of core), 58.0% with 1.035 ...
    PASS  xe_top    tile channels 4 tiles, channels 29.76, 29.76, 29.76 um, at most 30
    handoff: 26 files in build/handoff, listed in build/handoff/manifest.txt
    PASS  slow: worst difference 0.007 ns (limit 0.100) at u_block/scan_out[2] setup (top model)

The hand-off's manifest names commit 033532d with a clean tree.
