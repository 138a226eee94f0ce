Make signoff 20
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit 97d1199, with an empty ``build/``,
from 21:58:58 to 22:42:37 UTC on 2026-12-22 (44 minutes), exit status 0; CI (``ci-14``) ran
beside it for its first minute and a half. The clone had the locked files beside it, so every
run's ``lock`` check compared them, and each level's ``record`` check compared its figures with
the committed ``runs/signoff.csv``. Since ``make-signoff-15`` (00a2d5c) the hand-off's tile
comparison and the target of power by group while streaming had changed
(``git diff --stat 00a2d5c 97d1199 -- Makefile tools/ scripts/``).

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_clear: 33 passed; not applicable: rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_clear:   PASS  frozen    9 of 9 items passed
                    PASS  equiv     6 of 6 items passed
                    PASS  goals     8 of 8 items passed
                    PASS  faults   15 of 15 items passed
                    PASS  record   18 of 18 items passed

Every step of ``SIGNOFF_STEPS_1.5`` passed::

    flat timing       slow/typ/fast worst difference 0.027 / 0.014 / 0.010 ns (limit 0.100)
    masks-1.5         PASS  7 layers differ, all allowed, 981 changed shapes
    masks-bad         PASS  the moved cell fails the comparison on its base layers
    spare report      tile: worst register 139.4 um from a cluster; fixed top: 275.2 um from a
                      complete cluster (a note, as in make-signoff-15)
    clear-paths       slow setup +1.093 to +1.142 ns, fast hold +0.317 to +0.359 ns
    antenna-strict    0 markers in 31 rules; worst 199.3 in the top, 52.0 on the listed nets
    power groups      65.98 mW
    hand-off          29 files in build/handoff-1.5; the tile's files were not compared with
                      release 1.4's hand-off: this build does not hold it
    top model         slow/typ/fast worst difference 0.007 / 0.004 / 0.002 ns (limit 0.100)

Layouts: the first 16 hex digits of the SHA-256 of each ``6_final.def`` without its first line
are those of ``make-signoff-18`` and ``make-signoff-19``: tile ``931f8689e5422804``, release
1.4's top ``7712b553998b7ee0``, the fixed top ``cd3b96bcd25291a4``.
