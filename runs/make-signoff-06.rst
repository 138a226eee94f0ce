Make signoff 06
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit e2bb062, release 1.3's design files
with the recorded figures of the grade, with an empty ``build/``, from 16:45:40 UTC. It builds and
signs off all five levels in turn (release 1.1's tile and top, release 1.2's ECO, release 1.3's tile
and top), then runs the own checks on every top and grade, the hand-offs of releases 1.2 and 1.3
and the tops' model checks. No run recorded, so each level's record check compared its figures
with the committed ``runs/signoff.csv``. CI (``ci-09``) ran beside it for its first 13 minutes.

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt
    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_160: 32 passed; not applicable: frozen, rebuilt

    xe_tile:      PASS  record       17 of 17 items passed
    xe_top:       PASS  faults       9 of 9 items passed
                  PASS  record       18 of 18 items passed
    xe_top_stall: PASS  faults       3 of 3 items passed
                  PASS  record       18 of 18 items passed
    xe_tile_160:  PASS  record       17 of 17 items passed
    xe_top_160:   PASS  faults       12 of 12 items passed
                  PASS  goals        3 of 3 items passed
                  PASS  levels       1 of 1 items passed
                  PASS  record       18 of 18 items passed

All five levels passed, each with the figures of its record: release 1.1's tile +1.371 / +0.055
ns, 11.60 mW; its top +0.647 / +0.094 ns, 63.59 mW; release 1.2's top +0.647 / +0.094 ns,
63.60 mW; release 1.3's tile +1.422 / +0.069 ns, 13.29 mW, 15,481 cells; release 1.3's top
+0.049 / +0.090 ns, 72.40 mW (goal 76.8), IR drop 0.088%, 10,760 cells. The last sign-off verdict
came at 19:54 UTC, 3 hours 9 minutes after the start, the DRC of the grade's top taking
37 minutes of it. Releases 1.1 and 1.2 thus rebuild from the same make rules as before, now set by
the level, with their records compared, and release 1.3's levels rebuild from committed files to
their recorded figures.

Own checks, hand-offs and model checks
--------------------------------------

Every step that followed passed, and ``make signoff`` ended with status 0 at 19:57:44 UTC, after
3 hours 12 minutes. The clone's tree was clean afterwards. For the grade (``checks-160``,
``check-targets-160``), the same figures as in ``grade-160-01``'s build::

    PASS  chains hold 2650 flops, all 2650 scan flops of the netlist
    PASS  chains hold 13772 flops, all 13772 scan flops of the netlist
    PASS  slow: worst difference 0.032 ns (limit 0.100) at u_tile0/rst_n setup, flat 2.197, model 2.229
    PASS  slow insertion from clk to any flop: 3.051 ns (limit 4.600) at u_front.g_fifo[6].u_fifo.in_index[4]$_DFF_P_, 13093 flops
    PASS  slow skew between the top's flops at the xe_tile ports and the xe_tiles' flops: 0.286 ns (limit 0.600)
    PASS  head_behind_fill fires on tests/cases/rtl_break_head_behind_fill.patch (+test=workload)
    PASS  xe_tile   utilization                58.8% placed (297177 um2 of cells in 505797 um2 of core), 60.8% with 1.035 for the tree and repair, target 58 +- 3
    PASS  xe_top    tile channels              4 tiles, channels 29.76, 29.76, 29.76 um, at most 30

Releases 1.1 and 1.2 (``checks``, ``checks-stall``, ``check-targets``) gave their figures of
``make-signoff-05``: chains of 13,769 and 13,772 flops, flat timing 0.032, 0.016 and 0.008 ns,
insertion 3.246 and 3.247 ns, skew 0.249, 0.160 and 0.119 ns, and ``check-periods`` passed for
all five levels. Both hand-offs wrote 26 files each, from commit e2bb062 with a clean tree
(``build/handoff``: "Hand-off of release 1.2"; ``build/handoff-1.3``: "Hand-off of release 1.3"),
and the tops' model checks gave 0.007, 0.005 and 0.002 ns (release 1.2) and 0.006, 0.004 and
0.002 ns (release 1.3).

Afterwards, in the same clone, ``make checks-bad`` caught all 13 bad inputs in 46 s, the new one
among them::

    PASS  check-periods fails on the grade's design file against release 1.2's constraints

The release runs of the grade's levels on this build are ``release-05``.
