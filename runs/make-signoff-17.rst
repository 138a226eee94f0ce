Make signoff 17
===============

One ``make signoff-1.3 NUM_CORES=8`` in a fresh clone of commit 00a2d5c, with an empty ``build/``,
from 15:57:19 to 16:27:04 UTC on 2026-12-22 (30 minutes), exit status 0, beside the release run
``release-07``. It reruns the 160 MHz grade's target because files that it reads changed since
``make-signoff-09`` (ee72ff6): ``git diff --stat ee72ff6 00a2d5c -- Makefile tools scripts
constraints/xe_tile_160 constraints/xe_top_160 signoff designs doc/interface.rst`` lists the make
files, ``tools/handoff.mk``, ``scripts/power_table.py`` and the interface specification, and
nothing in the grade's constraints or configurations.

::

    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_160: 32 passed; not applicable: frozen, rebuilt

Both record checks compared the figures with ``runs/signoff.csv`` and passed; the own checks, the
floorplan targets, release 1.3's hand-off and its top's model check passed.
