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

    xe_tile:      PASS  record       17 of 17 items passed
    xe_top:       PASS  faults       9 of 9 items passed
                  PASS  record       18 of 18 items passed
    xe_top_stall: PASS  faults       3 of 3 items passed
                  PASS  record       18 of 18 items passed
    xe_tile_160:  PASS  record       17 of 17 items passed

The first four levels passed in 2 hours 25 minutes, each with the figures of its record: release
1.1's tile +1.371 / +0.055 ns, 11.60 mW; its top +0.647 / +0.094 ns, 63.59 mW; release 1.2's top
+0.647 / +0.094 ns, 63.60 mW; release 1.3's tile +1.422 / +0.069 ns, 13.29 mW, 15,481 cells.
Release 1.1 and 1.2 thus rebuild from the same make rules as before, now set by the level, with
their records compared.

The grade's top, the own checks and the hand-offs were still running when this record was
written.
