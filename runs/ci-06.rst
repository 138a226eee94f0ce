CI 06
=====

The whole CI ran from a fresh clone of commit ebc2f3c, the design files of release 1.1 with the
clock gate copies, with an empty ``HOME``, four threads a step and ``CI_KEEP_GOING=1``, while
``make signoff`` of ``make-signoff-03`` used eight more threads on the same machine. Every step
passed, in 878 s, inside the 20-minute aim.

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    0 s
function       PASS    631 s
place-tile     PASS    33 s
place-top      PASS    53 s
placed-checks  PASS    33 s
equivalence    PASS    3 s
early-tile     PASS    18 s
early-top      PASS    15 s
targets        PASS    5 s
bad-inputs     PASS    87 s
=============  ======  =====

::

    PASS  bad-inputs        87s  every damaged input caught
    ci: 878 s
    10 passed, 0 failed

The RTL and the bench are those of ``ci-05``, whose steps took 220 s longer; the cause of the
difference was not looked into. CI places the top but builds no clock tree, so the
clock gate copies are exercised only in the whole runs (``make-signoff-03``).
