Make signoff 21
===============

One ``make signoff-1.3 NUM_CORES=8`` in a fresh clone of commit 9e0959a, with an empty
``build/``, from 22:42:47 to 23:14:26 UTC on 2026-12-22 (32 minutes), exit status 0, with nothing
else running. The clone had the locked files beside it, so every run's ``lock`` check compared
them, and each level's ``record`` check compared its figures with ``runs/signoff.csv``. It ran
again because a file that it reads changed after ``make-signoff-19``'s run at 7580f25:
``git diff --stat 7580f25 9e0959a -- Makefile tools/ scripts/`` lists ``tools/handoff.mk`` and
``scripts/handoff_reference_copy.py``.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_160: 32 passed; not applicable: frozen, rebuilt

    xe_tile_160:  PASS  record   17 of 17 items passed
    xe_top_160:   PASS  faults   12 of 12 items passed
                  PASS  record   18 of 18 items passed

Own checks, hand-off and model (slow / typical / fast, limit 0.100 ns)::

    tile model    0.002 / 0.001 / 0.001 ns
    flat timing   0.032 / 0.017 / 0.008 ns
    hand-off      26 files in build/handoff-1.3, commit 9e0959a, working tree clean
    top model     0.006 / 0.004 / 0.002 ns

The top model's figures equal those of ``make-signoff-19``; ``make-signoff-17`` lists its steps as
passed without figures.

``make signoff-1.2`` reads the same changed file and was not run again from a fresh clone after
97d1199; its last runs are ``make-signoff-19`` (7580f25, in a fresh clone's build after release
1.4) and ``make-signoff-16`` (00a2d5c). The changed lines run only for release 1.5's hand-off and
in ``make handoff``, which wrote release 1.2's hand-off at 97d1199 in ``make-signoff-19``.
