Release 06
==========

The release runs of the sign-off command on release 1.4's two levels, ``signoff run
signoff/xe_tile_spare.toml --release`` and then ``signoff run signoff/xe_top_spare.toml --release``,
at four threads, one after the other, on the build of ``spare-base-01`` (figures recorded at
e7b979c), each into a folder of its own. The layouts they judged are byte for byte those of the
fresh clone of ``make-signoff-08`` (same SHA-256 of the tile's DEF and database and the top's DEF).
Both fresh clones of ``make-signoff-08`` and ``make-signoff-09`` ran beside them::

    xe_tile_spare:  PASS  drc          3 of 3 items passed, 1162 s
                            note: the kit's extra rules were not run: this is a release of over 10,000 cells
                    PASS  record       17 of 17 items passed
                    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    xe_top_spare:   PASS  drc          3 of 3 items passed, 1338 s
                    PASS  goals        3 of 3 items passed
                    PASS  faults       12 of 12 items passed, 724 s
                    PASS  record       18 of 18 items passed
                    SIGNOFF PASS xe_top_spare: 32 passed; not applicable: frozen, rebuilt

The tile took 21 minutes 46 seconds and the top 40 minutes 42 seconds on the loaded machine, with
nothing open. As for the earlier releases, the release run leaves the kit's extra DRC rules out for
a design of over 10,000 cells, which the whole runs ran, and density is not checked. Every figure
equals that of the whole run: the tile +1.358 / +0.062 ns and 12.02 mW, the top +0.613 / +0.098 ns
and 65.98 mW.
