Make signoff 05
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit e56fb7a, release 1.2's design files with
the records of ``release-04``, with an empty ``build/``, on a newly prepared machine with the
sign-off command at version 1.6d. It repeats ``make-signoff-04`` to show that release 1.2 rebuilds
and signs off from committed files alone on a replaced machine. The CI run ``ci-08`` ran beside it
at four threads for its first 19 minutes, so the times are longer than those of
``make-signoff-04``. Every step passed, in 102 minutes 57 seconds, from 11:52:55 to 13:35:52
UTC. No run recorded, so each level's record check compared its figures with the committed
``runs/signoff.csv``, and the clone's tree was clean afterwards (the hand-off manifest says
"working tree clean").

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt

    xe_top:        PASS  record       18 of 18 items passed
    xe_top_stall:  PASS  frozen       6 of 6 items passed
                   PASS  equiv        6 of 6 items passed
                   PASS  goals        8 of 8 items passed
                   PASS  faults       3 of 3 items passed
                   PASS  record       18 of 18 items passed
    xe_tile:       PASS  record       17 of 17 items passed

Figures against make-signoff-04
-------------------------------

Every figure read from the three sign-off reports equals the one in ``make-signoff-04``, or for the
tile in ``runs/signoff.csv``, to the digits recorded there:

* ECO: 9 cells added (bound 13), 1 removed (bound 1), 0 resized, 0 moved, 48 nets rerouted
  (bound 120).
* Worst slack, setup / hold, release 1.1 top and release 1.2 top alike at three decimals: func
  slow +0.647 / +0.259 ns, typical +1.907 / +0.164 ns, fast +2.520 / +0.094 ns; shift setup
  +12.423, +15.353 and +17.018 ns. The tile: +1.371 / +0.203, +1.533 / +0.119, +1.625 / +0.055 ns.
* Power 11.60 mW (tile), 63.59 mW (release 1.1 top) and 63.60 mW (release 1.2 top); IR drop
  0.048%, 0.077% and 0.077%.
* Top global route: 745 tracks over the adjusted capacity, none over the real tracks, as before.
* Scan chains of release 1.2's top hold 13,772 flops, every scan flop of its netlist (release
  1.1's: 13,769). Clock insertion to any flop 2.023 and 1.342 ns at typical and fast. Hand-off 26
  files ("Hand-off of release 1.2", commit e56fb7a, working tree clean); the top's model check
  0.007, 0.005 and 0.002 ns at slow, typical and fast.
* ``make checks-bad`` in the same clone afterwards: every own check failed on its bad input, 10 of
  10 cases.

The layouts were not compared byte for byte with those of ``make-signoff-04``, whose build folder
was on the replaced machine; the equal figures above are the comparison made.

Bad inputs of the top's own checks
----------------------------------

Until commit f31eac6 the top's scan shift check and its clock insertion check ran the tile's
recipes with other inputs and had no bad input of their own. f31eac6 adds both to
``make checks-bad``: the tile's scan edit applied to the top's netlist (one of the top's flops
with its scan input tied low), and four delay cells ahead of ``u_tile0``'s clk pin. In this
clone, at f31eac6 and on the layouts above, ``make checks-bad`` caught 12 of 12 cases in 46 s::

    FAIL  chain 2 pattern never reached scan_out[2] in 13977 cycles (0 unknown)
    FAIL  chains hold 10499 flops, the netlist has 13769 scan flops
    PASS  top scan check fails on tests/cases/checks/scan_broken_link.awk
    FAIL  slow insertion from clk to any flop: 5.550 ns (limit 4.600) at u_tile0/g_group[0].data[23]$_DFF_P_, 13092 flops
    FAIL  slow skew between the top's flops at the xe_tile ports and the xe_tiles' flops: 2.521 ns (limit 0.600)
    PASS  top clock check fails on the skew at the tile ports on tests/cases/checks/clock_tile_pin_delay.awk
