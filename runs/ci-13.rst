CI 13
=====

CI as its runner calls it, from a fresh clone of commit 00a2d5c with an empty HOME
(``env -i ... HOME= CI=true .ci/run``), from 17:09:21 to 17:19:50 UTC on 2026-12-22,
four threads a step, with release 1.5's bench among the function runs and a whole sign-off of
release 1.4's top running beside it::

    PASS  tools               0s
    PASS  function          462s
    PASS  place-tile         28s
    PASS  place-top          37s
    PASS  placed-checks      19s
    PASS  equivalence         2s
    PASS  early-tile         10s
    PASS  early-top          10s
    PASS  targets             4s
    PASS  bad-inputs         56s
    ci: 628 s
    10 passed, 0 failed

The function step runs release 1.5's bench on its patched copies beside the other function runs.
CI took 628 s, within about 20 minutes.
