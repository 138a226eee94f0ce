Make signoff 08
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit ee72ff6, release 1.4 with the figures of
``spare-base-01`` recorded, with an empty ``build/``, from 23:50:49 UTC. The target builds and signs
off release 1.4 alone: the spare tile and top, their own checks and floorplan targets, the spare
report and its bad input, the hand-off of release 1.4 with the top's model check, and the dry runs
of the metal-only ECO on both levels. No run recorded, so each level's record check compared its
figures with the committed ``runs/signoff.csv``. Release 1.3's ``make signoff-1.3``
(``make-signoff-09``) and a whole release run of the spare top ran beside it, so the machine was
loaded throughout.

The clone's routed layouts are byte for byte those of ``spare-base-01``: the tile's ``6_final.def``
and ``6_final.odb`` and the top's ``6_final.def`` after its timing ECO have the same SHA-256.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_spare: 32 passed; not applicable: frozen, rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_spare:   PASS  goals     3 of 3 items passed
                    PASS  faults   12 of 12 items passed
                    PASS  record   18 of 18 items passed

    dry runs (signoff run --only frozen,equiv,routing,slack against the base)
    xe_tile_spare.dryrun:  PASS  frozen 10 of 10, equiv 5 of 5, slack 39 of 39, routing 6 of 6
    xe_top_spare.dryrun:   PASS  frozen 8 of 8, equiv 6 of 6, slack 45 of 45, routing 6 of 6

Every step passed, and ``make signoff`` ended at 01:11:44 UTC, after 80 minutes 54 seconds. The
figures are those of ``spare-base-01``: tile +1.358 / +0.062 ns, 12.02 mW; top +0.613 / +0.098 ns,
65.98 mW against the 66.0 mW goal.

Own checks, spare report and hand-off
-------------------------------------

::

    PASS  chains hold 2690 flops, all 2690 scan flops of the netlist
    PASS  chains hold 13980 flops, all 13980 scan flops of the netlist
    PASS  slow: worst difference 0.027 ns (limit 0.100) at u_tile0/rst_n setup, flat 2.593, model 2.620
    PASS  slow insertion from clk to any flop: 3.334 ns (limit 4.600) at u_front.g_fifo[6].u_fifo.u_sram.u_macro
    PASS  slow skew between the top's flops at the xe_tile ports and the xe_tiles' flops: 0.266 ns (limit 0.600)
    PASS  xe_tile_spare die 0.00 0.00 512.64 1013.04, 0.00 0.00 512.64 1013.04
    PASS  xe_top_spare die 0.00 0.00 2450.40 1711.50, 0.00 0.00 2450.40 1711.50
    PASS  xe_tile   utilization   57.2% placed (289353 um2 of cells in 505797 um2 of core), 59.2% with 1.035 ...
    PASS  distance:      worst g_unit\[8\].u_unit.operand_a\[5\]$_DFF_P_ ... 139.4 um from spare_06
    PASS  distance:      worst u_front.g_fifo\[5\].u_fifo.hold\[9\]$_DFF_P_ ... 188.0 um from spare_18
    PASS  spare report fails on the distance on tests/cases/checks/spare_north_inverters.tcl
    handoff: 28 files in build/handoff-1.4, listed in build/handoff-1.4/manifest.txt
    PASS  slow: worst difference 0.007 ns (limit 0.100) at u_block/ant_tready[3] setup (top model)

The hand-off's manifest names commit ee72ff6 with a clean tree; both pin orders equal release
1.2's.

Time
----

=======================================================  =========
Part                                                     Minutes
=======================================================  =========
Tile: synthesis, layout, views                           3.5
Tile: whole sign-off run                                 18
Top: layout and timing ECO                               4
Top: whole sign-off run (DRC most of it)                 47
Own checks, floorplan targets, spare report, hand-off    1.5
Dry runs, tile and top                                   7
=======================================================  =========
