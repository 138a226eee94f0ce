Make signoff 12
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit c1de6e0, with an empty ``build/``, from
06:31:21 UTC on 2026-12-22 to about 08:12 UTC, exit status 2. At that commit ``make signoff``
builds release 1.5: release 1.4's spare tile and top from their netlists, release 1.5's metal-only
fix of the top (``make top-clear``), then the sign-off command on ``xe_tile_spare`` and
``xe_top_clear`` and the steps of ``SIGNOFF_STEPS_1.5``. No run recorded, so each level's record
check compared its figures with the committed ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_clear: 33 passed

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_clear:   PASS  frozen    9 of 9 items passed
                    PASS  equiv     6 of 6 items passed
                    PASS  goals     8 of 8 items passed
                    PASS  faults   15 of 15 items passed
                    PASS  record   18 of 18 items passed

Own checks passed on the fixed top: scan shift through every chain, the four-state reset, flat
timing against the tile's views, insertion (3.334 ns from ``clk`` to any flop, 1.304 ns in a tile)
and skew (0.266, 0.157 and 0.086 ns), the RTL break cases and the outline; the floorplan and scan
targets passed 9 of 9. The spare report of the fixed top, the mask comparison and its bad input
passed, and the fixed top's layout equals the dev build's (``clear-01``).

Why the run failed
------------------

``handoff-1.5`` stopped on a missing input, ``build/checks/spare/xe_tile_spare.spares.tsv``, the
list of the tile's spares that release 1.5's hand-off delivers as release 1.4's does. Release 1.4's
steps make that list with ``spare-report``, and release 1.5's steps did not run the tile's report,
so in a clean build the list was never written; the model check of the top's views
(``check-model-top-1.5``) needs the hand-off and failed with it. Every other step passed. Commit
03c4e38 adds ``spare-report-tile`` to ``SIGNOFF_STEPS_1.5``; no design file, constraint or script
of the layout changed.

The clone was pulled to 03c4e38 and ``make spare-report-tile handoff-1.5 check-model-top-1.5`` was
started in its build; the machine stopped during that run and its result is not known. The whole
target was run again from a fresh clone of 03c4e38 (``make-signoff-13``).
