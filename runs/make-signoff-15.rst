Make signoff 15
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit 00a2d5c, with an empty ``build/``, from
13:04:45 to 13:39:08 UTC on 2026-12-22 (34 minutes), exit status 0, beside ``make-signoff-16``. The
clone had the locked files beside it, so every run's ``lock`` check compared them. It built release
1.4's spare tile and top from their netlists, release 1.5's metal-only fix of the top, signed off
``xe_tile_spare`` and ``xe_top_clear`` one whole run at a time with their records compared with
``runs/signoff.csv``, and ran every step of ``SIGNOFF_STEPS_1.5``.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top_clear: 33 passed; not applicable: rebuilt

    xe_tile_spare:  PASS  record   17 of 17 items passed
    xe_top_clear:   PASS  frozen    9 of 9 items passed   (base layers, ports, pins, pin order, outline)
                    PASS  equiv     6 of 6 items passed   (reference: the changed RTL's synthesis, 10,517 cells)
                    PASS  goals     8 of 8 items passed   (cells added, removed, resized, moved 0; nets
                                                           routed again 17 of at most 40; power 65.98 of 66.0 mW)
                    PASS  faults   15 of 15 items passed
                    PASS  record   18 of 18 items passed

The fixed top's DEF (without the layout tool's first line) is byte for byte that of
``make-signoff-13`` (03c4e38); the GDS files differ only in their dates.

Fix
---

The query and edit, as printed::

    eco_metal: apply term _07716_ from _14844_ (sg13g2_a21oi_1), low in the cycle of an apply,
               reaches 9 registers of u_front.u_reader.active_length*
    eco_metal: flag_align    holds through _15427_/B1, takes spare_13_nand1 and spare_13_inv0
    eco_metal: flag_length   holds through _15428_/B1, takes spare_13_nand0 and spare_13_inv1
    eco_metal: flag_overflow holds through _15429_/B1, takes spare_13_mux0
    eco_metal: flag_stall    holds through _15430_/A,  takes spare_06_mux0
    eco_metal: net9194 gave way to the routed nets
    eco_metal: net9608 gave way to the routed nets

Six spares used; 17 nets routed again (the four flags, ``_07716_``, six new gate outputs, four tie
nets and the two neighbours); no cell added, removed, resized or moved.

``make masks-1.5``: ``PASS  7 layers differ, all allowed, 981 changed shapes`` (Metal1, Via1,
Metal2, Via2, Metal3, Via3, Metal4); ``make masks-bad``: the copy with one ``sg13g2_sdfrbpq_1``
moved by 3 um fails on Activ, GatPoly, Cont, pSD, NWell and prBoundary, as intended.

Paths through the used spares (``make clear-paths``)
----------------------------------------------------

::

    slow setup into spare_13_nand1   +1.093 ns  g_fifo[0].in_valid -> flag_align/D
    slow setup into spare_13_nand0   +1.135 ns  g_fifo[0].in_valid -> flag_length/D
    slow setup into spare_13_mux0    +1.098 ns  g_fifo[0].in_valid -> flag_overflow/D
    slow setup into spare_06_mux0    +1.142 ns  g_fifo[0].in_valid -> flag_stall/D
    slow hold  into the four         +1.027, +0.937, +0.996, +0.869 ns (flag to itself)
    fast setup                       +4.791 to +4.812 ns
    fast hold  into the four         +0.359, +0.331, +0.356, +0.317 ns

Slack by clock, mode and corner, before and after the fix
---------------------------------------------------------

``scripts/slack_by_clock.py`` on a run of the slack check alone on release 1.4's final top
(``signoff run signoff/xe_top_spare.toml --only slack``, in this clone's build, 16:00 UTC) and on
this run's whole sign-off of ``xe_top_clear``. All 36 rows (func and shift, slow, typical and
fast, setup and hold of ``clk``, ``ring_clk``, ``recovery`` and ``bounded``) are equal before and
after; the worst of each:

.. csv-table:: Worst slack by group, release 1.4's top and release 1.5's top (ns)
   :header: "Mode", "Corner", "clk setup", "clk hold", "ring_clk setup", "ring_clk hold", "recovery setup", "bounded setup"

   func, slow, +0.613, +0.237, +12.790, +0.308, +2.440, +0.890
   func, typ, +2.128, +0.149, +15.597, +0.170, +4.257, +2.437
   func, fast, +2.627, +0.100, +17.186, +0.098, +5.283, +2.880
   shift, slow, +17.660, +0.237, +12.790, +0.308, n/a, +13.771
   shift, typ, +18.515, +0.149, +15.597, +0.170, n/a, +16.166
   shift, fast, +18.992, +0.100, +17.186, +0.098, n/a, +17.569

The fix moves only paths that are not the worst of any group: the active L's registers lose
0.32 ns and the flags' data inputs come down to +1.093 ns (``clear-01``).

Own checks, power and hand-off
------------------------------

* ``checks-clear``: scan shift through all five chains (13,980 flops), the four-state reset runs
  (21 items each), flat timing against the tile's views (0.027, 0.014 and 0.010 ns), insertion
  from ``clk`` to any flop 3.334 ns slow, in a tile 1.289 to 1.304 ns, skew 0.266, 0.157 and
  0.086 ns, the RTL break cases and the outline: PASS. ``check-targets-clear``: 9 of 9.
* Spare reports: the tile's as release 1.4's (worst 139.4 um); the fixed top's lists the six used
  spares, 22 of 24 clusters complete, worst register 275.2 um from a complete cluster (55 beyond
  200 um), reported and not judged on a fixed layout.
* ``antenna-strict-clear``: 0 markers in 31 rules.
* ``power-groups-1.5``: tiles 48.10, SRAMs 2.30, registers 6.92, rest of the logic 2.97, clock tree
  and gates 5.42, spares 0.28, total 65.98 mW. Static IR drop 0.079% of the whole run.
* ``handoff-1.5``: 29 files in ``build/handoff-1.5`` from 00a2d5c with a clean tree; the manifest
  says that the tile's files were not compared with release 1.4's hand-off, which this build does
  not hold. ``check-model-top-1.5``: 0.007, 0.004 and 0.002 ns.

Time
----

=======================================================  =========
Part                                                     Minutes
=======================================================  =========
Tile: synthesis, layout, views                           1.5
Tile: whole sign-off run                                 5.5
Top: release 1.4's layout and timing ECO                 1.5
Release 1.5's fix, query to GDS                          0.5
Top: whole sign-off run (DRC and faults most of it)      19
Own checks, reports, masks, paths, antenna, hand-off     7
=======================================================  =========

Afterwards the same build signed off release 1.4's top and wrote release 1.4's and 1.5's hand-offs
side by side, with the tile's files compared by checksum (``handoff-01``).
