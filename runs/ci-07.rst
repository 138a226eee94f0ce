CI 07
=====

The whole CI ran from a fresh clone of commit 47bad11, release 1.2's design files with the
power-stream target of ``power-stream-02``, with an empty ``HOME``, four threads a step and
``CI_KEEP_GOING=1``, on an otherwise idle machine. Its function step now runs release 1.2's bench
on the patched RTL beside the function checks of both levels, three runs side by side. Every step
passed, in 652 s, inside the 20-minute aim.

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    1 s
function       PASS    489 s
place-tile     PASS    23 s
place-top      PASS    34 s
placed-checks  PASS    20 s
equivalence    PASS    2 s
early-tile     PASS    11 s
early-top      PASS    10 s
targets        PASS    3 s
bad-inputs     PASS    59 s
=============  ======  =====

::

    SIGNOFF PARTIAL xe_top_stall (not signed off): 3 passed; not run: coverage, mutants, ...
    ci: 652 s
    10 passed, 0 failed

Release 1.2's part of the function step is lock, design and its twelve bench runs, without
coverage or mutants, which the whole runs give. The function step took 142 s less than in
``ci-06``, which ran beside ``make-signoff-03`` on the same machine.
