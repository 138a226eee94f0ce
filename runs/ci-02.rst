CI 02
=====

The whole CI ran from a fresh clone of commit 2b245b3, the frozen RTL and the frozen tile outline,
with an empty ``HOME``, three threads a step and ``CI_KEEP_GOING=1``, as ``bash .ci/run`` with
``CI=true``. Coverage and mutants now join the bench at both levels, which run side by side in one
step. Every step passed, in 1,261 s, while a whole sign-off of the top ran on the same machine.

=============  ======  =====  ================================================================
Step           Result  Time   Last line
=============  ======  =====  ================================================================
tools          PASS    0 s    tools found, kit in ``/opt/pdk``
function       PASS    888 s  lock, design, bench, coverage and mutants of both levels
place-tile     PASS    44 s   utilization 56.0% (15,053 cells, 283,417 um2 in 505,797 um2)
place-top      PASS    69 s   top placed around the tile's stand-in
placed-checks  PASS    45 s   constraints of both modes, placement, macros, supplies, both levels
equivalence    PASS    4 s    placed tile netlist proved equal to the RTL (exit 0)
early-tile     PASS    38 s   SIGNOFF PARTIAL, the early checks pass
early-top      PASS    34 s   SIGNOFF PARTIAL, the early checks pass
targets        PASS    8 s    every target of both levels, tile channels 29.76 um
bad-inputs     PASS    131 s  every damaged input caught
=============  ======  =====  ================================================================

The mutant runs make the function step the longest, so the whole CI is about a minute over its
20-minute aim at three threads. At four threads on an idle machine it should come in under it,
which was not measured.
