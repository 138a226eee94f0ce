Release 02
==========

The release runs of release 1.1. In the clone and build of ``make-signoff-02`` (commit 7d6039b,
clean tree), the sign-off command ran with the release bars on the tile and then on the top, one
whole run at a time at eight threads, each into a folder of its own (``build/signoff/xe_tile.release``
and ``xe_top.release``). Both passed, in 25 min 53 s together.

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 242 s
    PASS  record       18 of 18 items passed, 0 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every figure equals that of the whole runs in ``make-signoff-02``: power 63.744 mW, setup
+0.403 ns and hold +0.088 ns at the top, +1.371 ns and +0.055 ns in the tile. The top's levels check
took the tile's release PASS just before it.

Not checked
-----------

* The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells: both
  levels ran 590 of the deck's 862 rules. The whole runs of ``make-signoff-02`` ran all 862.
* Metal density, which the deck leaves out.
* The stricter antenna deck of release 1.0 (``release-01``) was not run again.
