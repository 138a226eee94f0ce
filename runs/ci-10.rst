CI 10
=====

The whole CI ran from a fresh clone of commit 0575388 (release 1.4's levels, checks and CI steps)
with an empty ``HOME``, four threads a step and ``CI_KEEP_GOING=1``, from 01:12 to 01:30 UTC, on an
otherwise idle machine. Every step passed, in 1,052 s, within the 20-minute aim:

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    0 s
function       PASS    704 s
place-tile     PASS    46 s
place-top      PASS    69 s
placed-checks  PASS    45 s
equivalence    PASS    5 s
early-tile     PASS    27 s
early-top      PASS    24 s
targets        PASS    10 s
bad-inputs     PASS    122 s
=============  ======  =====

Release 1.4 adds to the function step the lock and design checks of both spare configurations
(its bench is release 1.2's, which the step already runs), to the targets step the comparison of
the placed tile's and top's outlines with release 1.2's, and to the bad inputs a tile with its die
a row taller and one with its top row removed::

    SIGNOFF PARTIAL xe_tile_spare (not signed off): 2 passed; ...
    SIGNOFF PARTIAL xe_top_spare (not signed off): 2 passed; ...
    PASS  xe_tile die 0.00 0.00 512.64 1013.04, 0.00 0.00 512.64 1013.04
    PASS  xe_top die 0.00 0.00 2450.40 1711.50, 0.00 0.00 2450.40 1711.50
    taller_die           FAIL  xe_tile die 0.00 0.00 512.64 1016.82, 0.00 0.00 512.64 1013.04
    lost_row             FAIL  xe_tile core 4.80 3.78 507.84 1005.48, 4.80 3.78 507.84 1009.26 (265 rows)

The function step also makes the patched RTL copies and the grade's faults once before its runs
side by side, so that two runs no longer make them at the same time in a fresh clone. (That was
not enough: three runs still called a make of the copies of their own, which failed CI once on a
later commit; see ``ci-11``.) CI does not
build the spare stage, which runs after global placement in the layout of the spare levels; the
spare report and the dry runs run in ``make signoff``.
