Make signoff 14
===============

One ``make signoff-1.2 NUM_CORES=8`` in a fresh clone of commit 03c4e38, with an empty ``build/``,
from 11:51:15 to 12:31:09 UTC on 2026-12-22 (40 minutes), exit status 2, beside ``make-signoff-13``.
Files that release 1.2's target reads had changed since its last fresh-clone run
(``make-signoff-07``, commit 033532d), as ``git diff --stat 033532d 03c4e38 -- Makefile tools
scripts rtl tb eco constraints flow signoff designs doc/interface.rst tests/cases`` shows: the
``Makefile``, ``tools/flow.mk``, ``tools/handoff.mk``, ``tools/checks.mk``, ``tools/top.mk``,
``scripts/power_table.py``, ``scripts/ready_paths.tcl`` and the interface specification among
them. No constraint, flow script, RTL, bench or sign-off configuration of release 1.1 or 1.2
changed.

The three sign-off runs passed with their records compared, without the ``lock`` check, since the
clone had no locked files beside it::

    SIGNOFF PASS xe_tile: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: lock, frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 32 passed; not applicable: lock, rebuilt

``handoff-1.2`` failed on the make conditional that ``make-signoff-13`` describes, and the model
check of the top's views failed for want of the hand-off. The target was run again from a fresh
clone of 00a2d5c (``make-signoff-16``).
