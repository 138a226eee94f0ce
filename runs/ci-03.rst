CI 03
=====

The whole CI ran again from a fresh clone of commit 314014e, which adds only documents, records
and the pending list to ``ci-02``, with an empty ``HOME``, four threads a step, ``CI_KEEP_GOING=1``
and nothing else running on the machine. Every step passed, in 1,143 s, inside the 20-minute aim.

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    0 s
function       PASS    747 s
place-tile     PASS    53 s
place-top      PASS    79 s
placed-checks  PASS    50 s
equivalence    PASS    5 s
early-tile     PASS    32 s
early-top      PASS    27 s
targets        PASS    9 s
bad-inputs     PASS    141 s
=============  ======  =====
