Release 05
==========

The release runs of the sign-off command on release 1.3's two levels, ``signoff run
signoff/xe_tile_160.toml --release`` and then ``signoff run signoff/xe_top_160.toml --release``,
at eight threads, one after the other, on the build of ``make-signoff-06`` (commit e2bb062) after
that run, each into a folder of its own::

    xe_tile_160:  PASS  drc          3 of 3 items passed, 476 s
                          note: the kit's extra rules were not run: this is a release of over 10,000 cells
                  PASS  record       17 of 17 items passed
                  SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    xe_top_160:   PASS  drc          3 of 3 items passed, 920 s
                  PASS  goals        3 of 3 items passed
                  PASS  faults       12 of 12 items passed, 662 s
                  PASS  record       18 of 18 items passed
                  SIGNOFF PASS xe_top_160: 32 passed; not applicable: frozen, rebuilt

The tile took 11 minutes 23 seconds and the top 29 minutes 5 seconds, with nothing open. As for
the earlier releases, the release run leaves the kit's extra DRC rules out for a design of over
10,000 cells, which the whole runs of ``make-signoff-06`` ran, and density is not checked. Every
figure equals that of the whole run: the tile +1.4215 / +0.0689 ns and 13.287 mW, the top
+0.0493 / +0.0897 ns and 72.40 mW.
