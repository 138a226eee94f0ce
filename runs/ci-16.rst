CI 16
=====

CI as its runner calls it, from a fresh clone of commit a011e70 with an empty HOME
(``env -i ... HOME= CI=true .ci/run``), on 2026-12-23 from 18:30:16 to 18:44:17 UTC (840 s), four
threads a step, beside the fresh clone's sign-off of release 1.6 (``make-signoff-23``), whose
160 MHz tile and top runs took eight threads over the same minutes::

    PASS  tools               0s
    PASS  function          623s
    PASS  place-tile         31s
    PASS  place-top          45s
    PASS  placed-checks      29s
    PASS  equivalence         3s
    PASS  early-tile         16s
    PASS  early-top          13s
    PASS  targets             7s
    PASS  bad-inputs         73s
    ci: 840 s
    10 passed, 0 failed

CI builds no tile views, so release 1.6's ``views-1.6`` and its new ECO setting run only in the
sign-off builds; its function step runs release 1.6's benches and the ring reset case with delayed
pass-throughs as in ``ci-15``.
