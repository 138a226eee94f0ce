Make signoff 13
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit 03c4e38, with an empty ``build/``,
from 11:50:15 to 12:25:59 UTC on 2026-12-22 (36 minutes), exit status 2, beside
``make-signoff-14`` on a machine that this session found new and empty. The clone had no locked
files beside it, so the sign-off command's ``lock`` check was not applicable in its runs.

Every step passed but the hand-off and the model check that reads it::

    SIGNOFF PASS xe_tile_spare: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_clear: 32 passed; not applicable: lock, rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_clear:   PASS  frozen    9 of 9 items passed
                    PASS  equiv     6 of 6 items passed
                    PASS  goals     8 of 8 items passed
                    PASS  faults   15 of 15 items passed
                    PASS  record   18 of 18 items passed

``handoff-1.5`` then stopped with ``/bin/sh: 15: Syntax error: Unterminated quoted string`` after
writing every view. The manifest's note for a tile not compared with release 1.4's hand-off held a
comma inside a make conditional, which make took as the end of the branch, so the shell line was
cut inside its quotes. The note is written only in a build without release 1.4's hand-off, which a
clean ``make signoff`` of release 1.5 is, and the same make conditional cut the manifest of every
release, so ``make-signoff-14`` failed at release 1.2's hand-off in the same way. The note came in
with 1b7c89b; ``make-signoff-11`` (057eb53) ran before it. Commit 00a2d5c rewords the note without
the comma. In this clone, pulled to 00a2d5c, ``make handoff-1.5 check-model-top-1.5`` then passed:
29 files, and the top's views within 0.007, 0.004 and 0.002 ns of flat timing at the slow, typical
and fast corners.

The target was run again from a fresh clone of 00a2d5c (``make-signoff-15``).
