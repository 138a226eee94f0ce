CI 04
=====

The whole CI ran from a fresh clone of commit e29883f with an empty ``HOME``, four threads a step
and ``CI_KEEP_GOING=1``, while the release runs of the sign-off command used eight more threads on
the same machine. Every step passed, in 1,178 s, inside the 20-minute aim.

=============  ======  =====
Step           Result  Time
=============  ======  =====
tools          PASS    0 s
function       PASS    808 s
place-tile     PASS    42 s
place-top      PASS    68 s
placed-checks  PASS    46 s
equivalence    PASS    5 s
early-tile     PASS    28 s
early-top      PASS    26 s
targets        PASS    8 s
bad-inputs     PASS    147 s
=============  ======  =====

The function step runs the bench, coverage and mutants of both levels, now with the
``header_busy`` run, and is 61 s longer than in ``ci-03``, partly from the shared machine.

An earlier CI of commit cda9395 failed at ``place-top``: scan stitching expected a single buffer
behind each of ``u_tile3``'s scan outputs, and the top placed around the tile's stand-in had an
inverter pair there::

    [ERROR FLW-0929] scan stitch: u_tile3/scan_out[0] drives sg13g2_inv_2, not one port buffer

Commit e9f080a moves every load of those outputs to the chain's last flop instead. The three
steps that need the placed top did not run in that CI, and all passed here.

Not checked
-----------

* The routed layouts, which CI does not build. ``make signoff`` covers them (``make-signoff-01``).
