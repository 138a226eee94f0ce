Make signoff 18
===============

One ``make signoff-1.4 NUM_CORES=8`` in a fresh clone of commit 533d514, with an empty ``build/``,
from 17:54:50 to 18:27:23 UTC on 2026-12-22 (33 minutes), exit status 0, with nothing else running
on the machine. The clone had the locked files beside it, so every run's ``lock`` check compared
them, and each level's ``record`` check compared its figures with the committed
``runs/signoff.csv``. The last such run of release 1.4, ``make-signoff-11``, was at 057eb53; the
make files that it reads have changed since: ``git diff --stat 057eb53 533d514 -- Makefile tools/``
lists 8 files, 323 lines added and 25 removed, among them release 1.5's targets, the hand-off
manifest's note and the spare report's note.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_spare: 32 passed; not applicable: frozen, rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_spare:   PASS  levels    1 of 1 items passed
                    PASS  goals     3 of 3 items passed
                    PASS  faults   12 of 12 items passed
                    PASS  record   18 of 18 items passed

    SIGNOFF PARTIAL xe_tile_spare.dryrun and xe_top_spare.dryrun (inverter pair, then register):
        frozen, equiv, slack and routing passed in each of the four
    PASS  spare paths fail on an unused spare: 5 lines

Own checks, hand-off and model
------------------------------

::

    scan chains: PASS, 2690 of 2690 flops (tile); chains hold 13980 flops, all 13980 scan flops
    tile model    slow/typ/fast worst difference 0.001 / 0.001 / 0.001 ns (limit 0.100)
    flat timing   slow/typ/fast worst difference 0.027 / 0.014 / 0.010 ns (limit 0.100)
                  flat setup slack 0.6129 / 2.0132 / 2.5356 ns, hold 0.237 / 0.1494 / 0.098 ns
    insertion     slow clk to any flop 3.334 ns (limit 4.600); in a tile 1.289 to 1.304 ns (limit 2.700)
    skew          top's port flops against the tiles' flops 0.266 / 0.157 / 0.086 ns (limit 0.600)
    spare report  tile: worst register 139.4 um from a cluster (limit 200), top: 188.0 um;
                  the far-cluster bad input fails at 696.4 um, as intended
    hand-off      28 files in build/handoff-1.4, commit 533d514, working tree clean
    top model     slow/typ/fast worst difference 0.007 / 0.004 / 0.002 ns (limit 0.100)

The figures that ``make-signoff-11`` gives (flat timing, both models, the far-cluster distance,
the verdicts) are equal here. For later comparison, the first 16 hex digits of
the SHA-256 of each ``6_final.def`` without the layout tool's first line::

    931f8689e5422804  xe_tile_spare  base
    7712b553998b7ee0  xe_top_spare   eco (the released top, after its timing ECO)
    bc4f5168fcdb7476  xe_top_spare   eco_dry (inverter pair dry run)
    8056b34f7afc9f80  xe_top_spare   eco_dry_reg (register dry run)

The same build then ran ``make signoff-1.2``, ``make signoff-1.3``, ``make signoff`` and ``make
handoff`` of all four releases (``make-signoff-19``).
