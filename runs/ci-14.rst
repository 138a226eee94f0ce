CI 14
=====

CI as its runner calls it, from a fresh clone of commit 97d1199 with an empty HOME
(``env -i ... HOME= CI=true .ci/run``), on 2026-12-22 from 21:50:08 to 22:00:20 UTC (612 s), four threads
a step, with a fresh-clone ``make signoff`` (``make-signoff-20``) starting beside it for its last
minutes::

    PASS  tools               1s
    PASS  function          455s
    PASS  place-tile         20s
    PASS  place-top          28s
    PASS  placed-checks      21s
    PASS  equivalence         2s
    PASS  early-tile         12s
    PASS  early-top          10s
    PASS  targets             4s
    PASS  bad-inputs         59s
    ci: 612 s
    10 passed, 0 failed

The commit adds the hand-off's tile comparison without SPEF dates and the target of power by group
while streaming, which CI does not run. CI took 612 s, within about 20 minutes.
