Make signoff 22
===============

Release 1.6's sign-off steps (``SIGNOFF_STEPS_1.6``) in a fresh clone of commit d5962d5 with an
empty ``build/``, on 2026-12-23, eight threads, with the two new tops' sign-off runs given
``RECORD=1``. The clone built the tiles' views (07:33 to 07:38 UTC), was pulled to a8e4aca (two
pictures and their make target) and built both tops (07:38 to about 07:47), then was pulled to
5622c76 (a tools README) and ran each step of ``SIGNOFF_STEPS_1.6`` by its own make call from
07:47:33 to 09:51:53 UTC, one whole sign-off at a time. CI (``ci-15``) ran beside it for its first
22 minutes. The steps' status was 1.

Verdicts::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_fix: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_fix_160: 31 passed; not applicable: frozen, rebuilt, record

    xe_tile_spare:   PASS  record  17 of 17 items passed
    xe_top_fix:      PASS  faults  16 of 16 items passed; drc 1,916 s
                     N/A   record  15 figures were written to runs/signoff.csv, not compared
                     setup +0.3821 ns, hold +0.088323 ns, 65.994 mW, 10,718 cells synthesized
    xe_top_fix_160:  PASS  faults  15 of 15 items passed
                     N/A   record  15 figures written, not compared
                     setup +0.174996 ns, hold +0.086451 ns, 71.8996 mW, 10,771 cells synthesized

Other steps::

    passed   check-targets-fix, check-targets-fix-160, check-sram-read-cycles,
             check-sram-read-cycles-bad, spare-report-tile, power-groups-1.6, handoff-1.6,
             check-model-top-1.6, handoff-1.6-160
    FAILED   checks-fix, checks-fix-160: four-state and scan shift passed; flat timing failed at
             the tiles' ring_rst_n pins, where flat timing reads 38.300 ns of slack against the
             path from the ring reset register and the tile's view 2.260 ns (160 MHz: 1.810 ns),
             a difference of 36 ns over the 0.100 ns limit; every other port within it (flat
             setup +0.3845 ns, hold +0.2575 ns at 137.5 MHz, slow). Make stopped there, so the
             clock insertion, reach, break cases, outline, ring delay and four-state bad input
             items of these targets did not run in this clone.
    FAILED   spare-report-fix: distance 214.1 um (bound 200) and routing room 1.4 tracks at one
             cluster (bound 2.0), as in fix-01
    FAILED   check-model-top-1.6-160: ring_rst_n setup, flat 2.217 against model 2.462 ns (slow),
             0.245 / 0.153 / 0.102 ns over slow, typical and fast, limit 0.100 ns

The records of both new tops come from this run (``runs/signoff.csv``) and were not compared by a
second run.
