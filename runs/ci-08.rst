CI 08
=====

The whole CI ran from a fresh clone of commit e56fb7a (release 1.2's design files, with the
records and documents of ``release-04``) on a newly prepared machine, with an empty ``HOME``, four
threads a step and ``CI_KEEP_GOING=1``. The machine was not idle: the eight-thread build and
sign-off of ``make-signoff-05`` ran beside it the whole time, so the function step took 788 s
against 489 s in ``ci-07``. Every step passed, in 1,116 s, inside the 20-minute aim even so.

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    1 s
function       PASS    788 s
place-tile     PASS    43 s
place-top      PASS    64 s
placed-checks  PASS    41 s
equivalence    PASS    4 s
early-tile     PASS    22 s
early-top      PASS    25 s
targets        PASS    8 s
bad-inputs     PASS    120 s
=============  ======  =====

The function step's sign-off lines (release 1.2's bench on the patched RTL, then both levels)::

    PASS  bench        16 of 16 items passed, 155 s
    SIGNOFF PARTIAL xe_top_stall (not signed off): 3 passed; not run: coverage, mutants, ...
    PASS  coverage     3 of 3 items passed, 377 s
    PASS  bench        12 of 12 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 559 s
    SIGNOFF PARTIAL xe_tile (not signed off): 5 passed; not run: gatesim, ...
    PASS  bench        13 of 13 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 785 s
    SIGNOFF PARTIAL xe_top (not signed off): 5 passed; not run: gatesim, ...

::

    ci: 1116 s
    10 passed, 0 failed
