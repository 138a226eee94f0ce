CI 12
=====

The whole CI ran from a fresh clone of commit e95833e (the stamp fix of ``ci-11``, the register
kind of the spare ECO script and its make targets, which CI does not run) with an empty ``HOME``,
four threads a step, from 02:35:59 to 02:54:21 UTC; ``make signoff`` of ``make-signoff-10`` ran
beside its last 9 minutes. Every step passed, in 1,102 s:

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    1 s
function       PASS    724 s
place-tile     PASS    82 s
place-top      PASS    64 s
placed-checks  PASS    41 s
equivalence    PASS    5 s
early-tile     PASS    26 s
early-top      PASS    22 s
targets        PASS    9 s
bad-inputs     PASS    128 s
=============  ======  =====
