Make signoff 16
===============

One ``make signoff-1.2 NUM_CORES=8`` in a fresh clone of commit 00a2d5c, with an empty ``build/``,
from 13:04:45 to 13:44:19 UTC on 2026-12-22 (40 minutes), exit status 0, beside
``make-signoff-15``. It reruns release 1.2's target because files that it reads changed since
``make-signoff-07`` (033532d); ``git diff --stat 033532d 00a2d5c -- Makefile tools scripts rtl tb
eco constraints flow signoff designs doc/interface.rst tests/cases`` lists them (the make files,
``scripts/power_table.py``, ``scripts/ready_paths.tcl``, ``tools/handoff.mk`` and the interface
specification among them), while the same command over release 1.1's and 1.2's constraints, flow
scripts, RTL, bench, ECO patches, configurations and design files lists nothing.

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt

    xe_tile:       PASS  record   17 of 17 items passed
    xe_top:        PASS  goals 3 of 3, faults 9 of 9, record 18 of 18
    xe_top_stall:  PASS  frozen 6 of 6, goals 8 of 8, faults 3 of 3, record 18 of 18

Every own check, the floorplan targets, release 1.2's hand-off and the model check of its top
passed; the target ended with status 0.
