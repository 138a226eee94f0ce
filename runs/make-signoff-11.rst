Make signoff 11
===============

One ``make signoff-1.4 NUM_CORES=8`` in a fresh clone of commit 057eb53, with an empty ``build/``,
from 05:14:02 to 06:31:06 UTC (77 minutes), exit 0. At that commit ``make signoff`` moved to release 1.5 and
release 1.4 kept its step list under ``make signoff-1.4``, and the spare ECO script had gained
release 1.5's kind, so this run shows that release 1.4 builds and signs off as before with that
script. Partial sign-off runs of release 1.5's fix ran beside it in the dev build. No run
recorded, so each level's record check compared its figures with the committed ``runs/signoff.csv``.

The clone's layouts are byte for byte those of the dev build, but for the first line that names
the layout tool's build: the SHA-1 of the tile's ``6_final.def``, of the top's after its timing
ECO and of all four dry runs' ``6_final.def`` are equal in both builds.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_spare: 32 passed; not applicable: frozen, rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_spare:   PASS  goals     3 of 3 items passed
                    PASS  faults   12 of 12 items passed
                    PASS  record   18 of 18 items passed

    SIGNOFF PARTIAL xe_tile_spare.dryrun (inverter pair and register): frozen, equiv, slack, routing passed
    SIGNOFF PARTIAL xe_top_spare.dryrun (inverter pair and register): frozen, equiv, slack, routing passed
    PASS  spare paths fail on an unused spare: 5 lines

Own checks, hand-off and model
------------------------------

Every own check passed as in ``make-signoff-10``: the four-state runs (21 items each), scan shift,
the tile's model (0.001 ns at each corner), flat timing (0.027, 0.014 and 0.010 ns), insertion,
skew, the RTL break cases, the outlines, the floorplan and scan targets, the spare report and its
far-cluster bad input (696.4 um from a complete cluster, as intended). The hand-off of release 1.4
wrote 28 files from commit 057eb53 with a clean tree, and the model check of the top's views gave
0.007, 0.004 and 0.002 ns. The paths through the dry runs' spares equal those of
``make-signoff-10``.
