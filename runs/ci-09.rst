CI 09
=====

The whole CI ran from a fresh clone of commit f79526a (release 1.3's levels, constraints, checks and
CI steps, before the grade's records were committed) with an empty ``HOME``, four threads a step
and ``CI_KEEP_GOING=1``, from 16:36 to 16:58 UTC. The machine was loaded: the grade's top whole
run, and then the fresh clone's ``make signoff`` of ``make-signoff-06``, ran beside it. Every step
passed, in 1,334 s, a little over the 20-minute aim under that load (``ci-07``: 652 s idle).

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    1 s
function       PASS    849 s
place-tile     PASS    95 s
place-top      PASS    104 s
placed-checks  PASS    54 s
equivalence    PASS    9 s
early-tile     PASS    40 s
early-top      PASS    29 s
targets        PASS    13 s
bad-inputs     PASS    140 s
=============  ======  =====

The function step now runs four sign-off runs side by side, release 1.3's top among them, whose
bench runs at the period of its design file::

    signoff run signoff/xe_top_160.toml --only lock,design,bench --out build/ci/top_160 -j 4
    PASS  bench        16 of 16 items passed, 195 s
    SIGNOFF PARTIAL xe_top_160 (not signed off): 3 passed; not run: coverage, mutants, ...

    build/ci/top_160/bench/run.test=framing,seed=6.log: test framing seed 6 period 6.250 ns

The targets step also compares every level's design file with its constraints and sees that
check fail on its bad input::

    PASS  check-periods fails on the grade's design file against release 1.2's constraints
