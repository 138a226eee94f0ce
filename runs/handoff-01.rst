Hand-off 01
===========

Release 1.5's hand-off beside release 1.4's in one build, with the tile's files compared by
checksum, in the build of ``make-signoff-15`` (commit 00a2d5c, clean tree), on 2026-12-22 from
17:12 UTC. ``make signoff`` of release 1.5 builds without release 1.4's whole top run, so this build
first ran ``make signoff-top-spare``, release 1.4's top whole run, with its record compared::

    SIGNOFF PASS xe_top_spare: 32 passed; not applicable: frozen, rebuilt

then ``make spare-report handoff-1.4 handoff-1.5 power-groups``, exit status 0. Release 1.5's
manifest::

    Hand-off of release 1.5: xe_top (level xe_top_clear) and xe_tile (level xe_tile_spare)
    commit 00a2d5cad55d0728f0a7b011c193e6bd07749038
    working tree clean
    The tile's 13 files are those of build/handoff-1.4/manifest.txt, by their SHA-256.
    handoff: 29 files in build/handoff-1.5, listed in build/handoff-1.5/manifest.txt

Power on the workload by group, typical corner (``make power-groups``), mW::

    Group                            Release 1.4  Release 1.5
    4 tiles                                48.10        48.10
    10 SRAMs                                2.30         2.30
    Top: registers                          6.92         6.92
    Top: rest of the logic                  2.97         2.97
    Top: clock tree and clock gates         5.42         5.42
    Top: spare cells                        0.28         0.28
    Total                                  65.98        65.98

Releases 1.2 and 1.3 were handed off in the builds of ``make-signoff-16`` and ``make-signoff-17``,
each by its own target; a single ``make handoff`` of all four releases in one build was not run.
