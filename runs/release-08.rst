Release 08
==========

The release runs of the sign-off command on release 1.6's two tops, ``signoff run
signoff/LEVEL.toml --release --out build/release/LEVEL -j 8``, one after the other in the build of
``make-signoff-24`` (commit 73fd316, clean tree), on 2026-12-23::

    xe_top_fix      20:26:52 to 20:47:46 UTC
    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed, 437 s
    PASS  goals        3 of 3 items passed
    PASS  faults      16 of 16 items passed, 543 s
    PASS  record      17 of 17 items passed
    SIGNOFF PASS xe_top_fix: 32 passed; not applicable: frozen, rebuilt

    xe_top_fix_160  20:47:46 to 21:05:40 UTC
    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed, 484 s
    PASS  goals        3 of 3 items passed
    PASS  faults      15 of 15 items passed, 407 s
    PASS  record      17 of 17 items passed
    SIGNOFF PASS xe_top_fix_160: 32 passed; not applicable: frozen, rebuilt

Nothing was open. The tiles are release 1.4's and release 1.3's, whose release runs are
``release-06`` and ``release-05``; their layouts are unchanged (``make-signoff-24``).
