Release 07
==========

The release run of the sign-off command on release 1.5's top, ``signoff run
signoff/xe_top_clear.toml --release --out build/release/xe_top_clear -j 8``, in the build of
``make-signoff-15`` (commit 00a2d5c, clean tree), from 15:57:19 to 16:12:26 UTC (15 minutes), beside
``make-signoff-17``::

    PASS  lock         2 of 2 items passed
    PASS  drc          3 of 3 items passed, 434 s
    PASS  goals        8 of 8 items passed
    PASS  faults      15 of 15 items passed, 305 s
    PASS  record      18 of 18 items passed
    SIGNOFF PASS xe_top_clear: 33 passed; not applicable: rebuilt

Nothing was open. The tile ``xe_tile_spare`` is release 1.4's, whose release run is ``release-06``.
