Make signoff 10
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit 58d185d, with an empty ``build/``,
from 02:45:19 to 04:02:43 UTC (77 minutes), exit 0. Against ``make-signoff-08`` the target now also
runs the reports of the paths through the spares that the inverter dry runs used, both register
dry runs (``spare-register-01``) and the report's bad input, and the dry runs read their layouts
through the configurations' ``variant``. CI on e95833e (``ci-12``) ran beside it for its first 9
minutes. No run recorded, so each level's record check compared its figures with the committed
``runs/signoff.csv``.

The clone's layouts are byte for byte those of the dev build: the tile's ``6_final.def`` and
``6_final.odb``, the top's ``6_final.def`` after its timing ECO, and both register dry runs'
``6_final.def`` have the same SHA-256 in both builds. The commit has a later comment-only change
to the ECO script (388522e).

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_spare: 32 passed; not applicable: frozen, rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_spare:   PASS  goals     3 of 3 items passed
                    PASS  faults   12 of 12 items passed
                    PASS  record   18 of 18 items passed

    SIGNOFF PARTIAL xe_tile_spare.dryrun (inverter pair): frozen, equiv, slack, routing passed
    SIGNOFF PARTIAL xe_top_spare.dryrun (inverter pair): frozen, equiv, slack, routing passed
    SIGNOFF PARTIAL xe_tile_spare.dryrun (register, -D variant=eco_dry_reg): the same four passed
    SIGNOFF PARTIAL xe_top_spare.dryrun (register, -D variant=eco_dry_reg): the same four passed
    PASS  spare paths fail on an unused spare: 5 lines

Own checks, hand-off and model
------------------------------

Every own check passed as in ``make-signoff-08``: four-state runs, scan shift through all chains
(2,690 flops in the tile, 13,980 in the top), the tile's model (0.001 ns at each corner), flat
timing (0.027, 0.014 and 0.010 ns), insertion (tile 1.353 ns, top 3.334 ns) and skew (0.266, 0.157
and 0.086 ns), the RTL break cases, the outlines equal to release 1.2's, the floorplan and scan
targets (57.2% placed), the spare report (worst 139.4 and 188.0 um) and its far-cluster bad input.
The hand-off of release 1.4 wrote 28 files from commit 58d185d with a clean tree, and the model
check of the top's views gave 0.007, 0.004 and 0.002 ns.

The paths through the used spares equal those of ``spare-register-01``.
