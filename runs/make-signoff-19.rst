Make signoff 19
===============

Releases 1.2 to 1.5 built, signed off and handed off in one build: the clone and build of
``make-signoff-18`` (fresh clone, empty ``build/``, locked files beside it, so every ``lock``
check compared them), brought to commit 7580f25 (a new make target only) after
``make signoff-1.4``, then to 97d1199 for the last two steps. One command at a time, 8 threads,
on 2026-12-22, UTC:

==============================  ========  ========  ====  ==============================================
Command                         Start     End       Exit  Commit
==============================  ========  ========  ====  ==============================================
``make signoff-1.2``            18:35:34  19:37:18  0     7580f25 (62 min)
``make signoff-1.3``            19:37:18  20:12:09  0     7580f25 (35 min)
``make signoff``                20:12:09  20:55:59  2     7580f25 (44 min), stopped at the hand-off
``make handoff``                20:55:59  20:56:34  0     7580f25
``make power-groups-stream``    20:56:34  21:04:13  0     7580f25 (8 min)
``make signoff``                21:04:38  21:47:02  0     97d1199 (42 min)
``make handoff``                21:47:02  21:47:51  0     97d1199, with ``make handoff-tile-bad``
==============================  ========  ========  ====  ==============================================

Verdicts
--------

::

    make signoff-1.2
    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt
        record 17/18/18 of 17/18/18; faults 9 of 9 (xe_top), 3 of 3 (xe_top_stall); frozen 6 of 6

    make signoff-1.3
    SIGNOFF PASS xe_tile_160: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_160: 32 passed; not applicable: frozen, rebuilt
        record 17 and 18 items passed; faults 12 of 12

    make signoff (both times)
    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_clear: 33 passed; not applicable: rebuilt
        record 17 and 18 items passed; frozen 9 of 9, equiv 6 of 6, goals 8 of 8, faults 15 of 15

Own checks and model checks of the tops' views at slow / typical / fast (limit 0.100 ns)::

    release 1.2  flat timing 0.032 / 0.016 / 0.008 ns   top model 0.007 / 0.005 / 0.002 ns
    release 1.3                                          top model 0.006 / 0.004 / 0.002 ns
    release 1.5  flat timing 0.027 / 0.014 / 0.010 ns   top model 0.007 / 0.004 / 0.002 ns

Release 1.5's other steps gave what ``make-signoff-15`` gives: the same fix (six spares, 17 nets
routed again), ``masks-1.5`` 7 layers and 981 changed shapes, the paths through the used spares
(slow setup +1.093 to +1.142 ns, fast hold +0.317 to +0.359 ns), the strict antenna deck with 0
markers (worst 199.3 in the top, 52.0 on the listed nets) and power 65.98 mW. The first 16 hex
digits of the SHA-256 of the fixed top's ``6_final.def`` without its first line:
``cd3b96bcd25291a4``. The fix's query prints 39.3 um as the farthest pin of ``flag_length``'s new
wiring, as in ``make-signoff-15``; ``clear-01`` gives 36.4 um.

The hand-off of release 1.5 failed once
---------------------------------------

The first ``make signoff`` stopped at ``handoff-1.5`` (and so at ``check-model-top-1.5``, which
reads it)::

    < xe_tile/xe_tile_fast.spef 79969208ac1f70d0...
    > xe_tile/xe_tile_fast.spef a93126c40c0628d9...
    (and the same for the slow and typical SPEF)
    FAIL  handoff: the tile's files differ from those in build/handoff-1.4/manifest.txt

Release 1.4's hand-off in this build came from ``make signoff-1.4``'s run of the tile's sign-off;
``make signoff`` runs that sign-off again, and its extraction writes the time in each SPEF's
``*DATE`` line. The comparison took the SHA-256 of whole files, so the same parasitics at another
time failed it. It had passed in ``handoff-01`` only because both hand-offs there came from one
run of the tile, and in a build without release 1.4's hand-off the comparison does not run. The
comparison had not been seen to fail on a bad input before.

Commit 97d1199 compares each SPEF without its ``*DATE`` line, after checking that the earlier
hand-off's tile files are those that its manifest lists; ``make handoff-tile-bad`` (run by ``make
handoff``) builds release 1.5's hand-off against three copies of release 1.4's::

    PASS  tile comparison passed on the date copy, as intended
          FAIL  handoff: the tile's files differ from those in .../reference-value
    PASS  tile comparison failed on the value copy, as intended
          FAIL  handoff: the tile's files in .../reference-stale are not those of its manifest
    PASS  tile comparison failed on the stale copy, as intended

The second ``make signoff`` ran the tile's sign-off again, so its SPEF dates differed from those
in release 1.4's hand-off of 20:56, and every step passed::

    The tile's 13 files are those of build/handoff-1.4/manifest.txt, by their SHA-256 (each SPEF
    without its *DATE line).
    handoff: 29 files in build/handoff-1.5, listed in build/handoff-1.5/manifest.txt

Hand-off of releases 1.2 to 1.5 in one build
--------------------------------------------

The last ``make handoff`` wrote all four folders from 97d1199 with a clean tree::

    handoff: 26 files in build/handoff, listed in build/handoff/manifest.txt          (1.2)
    handoff: 26 files in build/handoff-1.3, listed in build/handoff-1.3/manifest.txt  (1.3)
    handoff: 28 files in build/handoff-1.4, listed in build/handoff-1.4/manifest.txt  (1.4)
    handoff: 29 files in build/handoff-1.5, listed in build/handoff-1.5/manifest.txt  (1.5)
    The tile's 13 files are those of build/handoff-1.4/manifest.txt, by their SHA-256 (each SPEF
    without its *DATE line).

Power while the blocks stream, by group
---------------------------------------

``make power-groups-stream``: the stream runs (power and IR drop only, 18 to 34 us into the
workload, typical corner) of ``xe_tile_spare``, ``xe_top_spare`` and ``xe_top_clear`` on this
build's layouts, then the table, in mW::

    Group                            Release 1.4  Release 1.5
    4 tiles                               105.71       105.71
    10 SRAMs                               13.32        13.32
    Top: registers                         10.59        10.59
    Top: rest of the logic                  6.08         6.08
    Top: clock tree and clock gates         6.18         6.18
    Top: spare cells                        0.29         0.29
    Total                                 142.16       142.17

    Each tile counts at the power of its own run: 26.43 mW in Release 1.4, 26.43 mW in Release 1.5.
    xe_tile_spare: 26.43 mW, IR drop 0.0928% (1.114 mV), limit 1.0%
    xe_top_spare:  142.16 mW, IR drop 0.1743% (2.091 mV), limit 2.0%
    xe_top_clear:  142.17 mW, IR drop 0.1743% (2.091 mV), limit 2.0%

The stream runs are partial runs (SIGNOFF PARTIAL, power and ir only), not sign-off.

Noticed
-------

``make signoff-1.2`` took 62 minutes here against 40 in ``make-signoff-16``, with nothing else
running; the cause was not looked into.
