Release 04
==========

The release run of the sign-off command on release 1.2's top, ``signoff run
signoff/xe_top_stall.toml --release`` at eight threads, on the build of ``make-signoff-04`` (commit
5bc739c), after that run. The tile and release 1.1's top passed their release runs in
``release-03`` on layouts that ``make-signoff-04`` rebuilt byte for byte, and were not run again.

::

    PASS  frozen       6 of 6 items passed
    PASS  drc          3 of 3 items passed, 321 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 65 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt

It took 8 minutes 17 seconds, with nothing open. As for releases 1.0 and 1.1, the release run
leaves the kit's extra DRC rules out for a design of over 10,000 cells, which the whole run of
``make-signoff-04`` ran, and density is not checked. Every figure equals that of the whole run.
