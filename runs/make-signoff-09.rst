Make signoff 09
===============

One ``make signoff-1.3 NUM_CORES=8`` in a fresh clone of commit ee72ff6, with an empty ``build/``,
from 23:50:20 UTC. The target builds and signs off release 1.3 alone, the 160 MHz grade: its tile
and top, their own checks and floorplan targets, release 1.3's hand-off and the top's model check.
No run recorded, so each level's record check compared its figures with the committed
``runs/signoff.csv``. Release 1.4's ``make signoff`` (``make-signoff-08``) and the release runs of
the spare levels ran beside it.

Between e2bb062, whose ``make signoff`` built the grade in ``make-signoff-06``, and ee72ff6 the
grade's constraints, flow scripts, sign-off configurations, design files and RTL copies are
unchanged; the make rules gained the spare levels.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_160: 32 passed; not applicable: frozen, rebuilt

    xe_tile_160:  PASS  record   17 of 17 items passed
    xe_top_160:   PASS  goals     3 of 3 items passed
                  PASS  faults   12 of 12 items passed
                  PASS  record   18 of 18 items passed

The figures are those of ``grade-160-01`` and ``make-signoff-06``: tile +1.422 / +0.069 ns and
13.29 mW, top +0.049 / +0.090 ns and 72.40 mW, IR drop 0.088%.

Own checks, hand-off and model check
------------------------------------

Every step passed, and the target ended at 01:07:20 UTC, after 1 hour 17 minutes (``real
76m59s``), with 175 PASS lines and no FAIL::

    PASS  chains hold 2650 flops, all 2650 scan flops of the netlist
    PASS  chains hold 13772 flops, all 13772 scan flops of the netlist
    PASS  slow: worst difference 0.032 ns (limit 0.100) at u_tile0/rst_n setup, flat 2.197, model 2.229
    PASS  slow insertion from clk to any flop: 3.051 ns (limit 4.600) at u_front.g_fifo[6].u_fifo.in_index[4]$_DFF_P_
    PASS  slow skew between the top's flops at the xe_tile ports and the xe_tiles' flops: 0.286 ns (limit 0.600)
    PASS  xe_tile   utilization   58.8% placed (297177 um2 of cells in 505797 um2 of core), 60.8% with 1.035 ...
    PASS  xe_top    tile channels 4 tiles, channels 29.76, 29.76, 29.76 um, at most 30
    handoff: 26 files in build/handoff-1.3, listed in build/handoff-1.3/manifest.txt
    PASS  slow: worst difference 0.006 ns (limit 0.100) at u_block/dump_tdata[44] setup (top model)

The hand-off's manifest names commit ee72ff6 with a clean tree.
