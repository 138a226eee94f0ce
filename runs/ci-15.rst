CI 15
=====

CI as its runner calls it, from a fresh clone of commit 5622c76 with an empty HOME
(``env -i ... HOME= CI=true .ci/run``), on 2026-12-23 from 07:47:48 to 08:09:14 UTC (1,286 s), four
threads a step, beside the fresh clone's sign-off of release 1.6 (``make-signoff-22``), whose
tile run took eight threads over the same minutes::

    PASS  tools               1s
    PASS  function          888s
    PASS  place-tile         63s
    PASS  place-top          68s
    PASS  placed-checks      38s
    PASS  equivalence         8s
    PASS  early-tile         35s
    PASS  early-top          36s
    PASS  targets            14s
    PASS  bad-inputs        135s
    ci: 1286 s
    10 passed, 0 failed

The function step now also runs release 1.6's benches at both grades (``lock``, ``design`` and
``bench`` passed at ``xe_top_fix`` and ``xe_top_fix_160``) and the ring reset case with 2 ns tile
pass-throughs::

    PASS  ring_reset_update with 2 ns tile pass-throughs on fix
    PASS  ring_reset_update fails on build/clear, 17 wrong words, the first: block 46164 (configuration in force) word 36
    PASS  ring_reset_update with 2 ns tile pass-throughs on fix-160
    PASS  ring_reset_update fails on build/eco, 17 wrong words, the first: block 9989 (configuration in force) word 36

Each step took about twice its time in ``ci-14``, with the sign-off running beside it.
