CI 05
=====

The whole CI ran from a fresh clone of commit 7d6039b, the design files of release 1.1, with an
empty ``HOME``, four threads a step and ``CI_KEEP_GOING=1``, while ``make signoff`` of
``make-signoff-02`` used eight more threads on the same machine. Every step passed, in 1,098 s,
inside the 20-minute aim.

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    0 s
function       PASS    757 s
place-tile     PASS    44 s
place-top      PASS    65 s
placed-checks  PASS    39 s
equivalence    PASS    4 s
early-tile     PASS    31 s
early-top      PASS    24 s
targets        PASS    7 s
bad-inputs     PASS    127 s
=============  ======  =====

::

    PASS  bad-inputs       127s  every damaged input caught
    ci: 1098 s
    10 passed, 0 failed

The function step runs the bench, coverage and mutants of both levels with the new read-capture
and saved-lane assertions, and is 51 s shorter than in ``ci-04``. CI does not run the faults
check, so the two read-gate faults are caught only in the whole runs (``make-signoff-02``).
