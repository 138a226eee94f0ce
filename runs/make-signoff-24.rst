Make signoff 24
===============

``make signoff NUM_CORES=8`` (release 1.6, without ``RECORD``) in a fresh clone of commit 73fd316,
which holds the figures that ``make-signoff-23`` wrote to ``runs/signoff.csv``, with an empty
``build/`` and the locked files beside it, on 2026-12-23 from 19:09:40 to 20:19:45 UTC (70
minutes), one whole sign-off at a time. Exit status 0: every step passed, and the clone's tree was
left unchanged.

Verdicts::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_fix: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_fix_160: 32 passed; not applicable: frozen, rebuilt

    PASS  record       17 of 17 items passed   (each of the four levels)

The own checks, reports, hand-offs and model checks gave the figures of ``make-signoff-23`` (spare
report 172.6 um and 2.5 tracks, top model checks 0.007 ns at most, both bad inputs failing as
intended), and the layouts have its DEF checksums::

    xe_tile_spare     931f8689e5422804
    xe_tile_160       16458fd7ff965596
    xe_top_fix        base f26fdfb168d2f2a6   eco a040181bb624e4c1
    xe_top_fix_160    base 5d9c7fe4cc1a40e4   eco 05b17ed271cc1561
