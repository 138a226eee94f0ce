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

The own checks, the hand-offs and the tops' model checks were still running when this was
written.
