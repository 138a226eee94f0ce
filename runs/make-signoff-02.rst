make signoff 02
===============

One ``make signoff NUM_CORES=8 SYNTH_THREADS=8`` in a fresh clone of commit 7d6039b, the design
files of release 1.1, with an empty ``build/``, built both levels from the RTL to GDS, ran the
sign-off command on each level one whole run at a time, then the project's own checks, the
floorplan and scan targets, ``make handoff`` and the top's model check. It ended with exit status
0 after 61 minutes 24 seconds, from 04:14:58 to 05:16:22 UTC. Neither run recorded, so both
compared their figures with the committed ``runs/signoff.csv``, and the clone was unchanged
afterwards. CI ran beside it on four more threads (``ci-05``).

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    PASS  record       18 of 18 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 349 s

The top's record check compared all 16 figures with those recorded after the change (commit
7d6039b) and found each equal, and the tile's its 15 with release 1.0's. The goals include the
power goal (``power_mw 63.744 (at most 66)``). The routed top is the same byte for byte as in
``xe_top-power-01`` (DEF, database and netlist). ``tb/pending`` lists one bench case of the
project's own, which no check judges.

==========================================  ===========
Part                                        Time
==========================================  ===========
Tile: synthesis, layout and views           2 min 44 s
Tile: whole sign-off                        14 min 39 s
Top: synthesis, layout and timing ECO       4 min 13 s
Top: whole sign-off                         38 min 35 s
Own checks, targets, hand-off, model check  1 min 13 s
==========================================  ===========

DRC is most of the top's run (1,958 s), and mutants most of the tile's (873 s).

Power
-----

On the workload at the typical corner, from the per-instance power of the top's run
(``scripts/power_table.py``), against release 1.0's whole run at e29883f:

===============================  ===========  ===========
Group (mW)                       Release 1.0  Release 1.1
===============================  ===========  ===========
Four tiles, 11.60 each           46.39        46.39
Ten SRAMs                        2.29         2.30
Top: clock tree and clock gates  6.14         5.20
Top: registers                   12.10        6.91
Top: rest of the logic           3.48         2.96
Total                            70.39        63.74
===============================  ===========  ===========

Slack
-----

Worst slack of each mode and corner, from sign-off's timing on the extracted layouts, port paths
included. No slack is negative, so TNS is zero everywhere.

=======  =====  ===========  ==========  ==========
Level    Mode   Corner       Setup       Hold
=======  =====  ===========  ==========  ==========
xe_tile  func   slow         +1.371 ns   +0.203 ns
xe_tile  func   typical      +1.533 ns   +0.119 ns
xe_tile  func   fast         +1.625 ns   +0.055 ns
xe_tile  shift  slow         +1.371 ns   +0.203 ns
xe_tile  shift  typical      +1.533 ns   +0.119 ns
xe_tile  shift  fast         +1.625 ns   +0.055 ns
xe_top   func   slow         +0.403 ns   +0.305 ns
xe_top   func   typical      +2.188 ns   +0.155 ns
xe_top   func   fast         +2.618 ns   +0.088 ns
xe_top   shift  slow         +13.297 ns  +0.305 ns
xe_top   shift  typical      +15.930 ns  +0.155 ns
xe_top   shift  fast         +17.424 ns  +0.088 ns
=======  =====  ===========  ==========  ==========

The top's worst setup end is the reader's lane select into the bus register
(``set_lane[1]`` to ``bus_data[37]``), and its worst hold end the data input of the SRAM in input
FIFO 6 from its gated write register, in both modes at the fast corner.

Other figures
-------------

================================  ======================  ======================
Figure                            xe_tile                 xe_top
================================  ======================  ======================
Synthesized cells                 13,601                  10,469
Cell area                         293,330 um2             343,246 um2
Wire length                       643,739 um              2,025,130 um
DRC                               0 of 862 rules          0 of 862 rules
LVS                               clean                   73,399 instances clean
Static IR drop                    0.048% (limit 1.0%)     0.077% (limit 2.0%)
Power on the workload, typical    11.6 mW                 63.7 mW
``clk`` mean arrival, slow        1.110 ns                3.198 ns
Port-register spread, slow        0.029 ns                0.127 ns
Clock slew at registers, typical  50 ps (limit 150)       96 ps (limit 150)
Coverage, lines and branches      100%, 97.4%             99.3%, 98.6%
Mutants caught                    27 of 30, 17 of 20      28 of 30, 18 of 20
Faults caught                     none listed             9 of 9
================================  ======================  ======================

Own checks
----------

=========================================  =============================================  ======
Check                                      Figure                                         Result
=========================================  =============================================  ======
Four-state reset, RTL and netlist          20 outputs known at all 1,754 edges, traffic   pass
Scan shift, tile                           635, 634, 634, 634 and 113 flops               pass
Scan shift, top                            3,274, 3,269, 3,270, 3,269 and 687 flops       pass
Tile model check, tile alone               0.001 ns at every corner (limit 0.100)         pass
Flat timing against the tile's views       0.022 slow, 0.012 typical, 0.008 fast          pass
Clock insertion, tile alone                1.228 ns slow (limit 2.7)                      pass
Clock insertion, ``clk`` to any flop       3.516 ns slow, 2.179 typical, 1.443 fast       pass
Clock insertion inside a tile in the top   1.207 ns slow (limit 2.7)                      pass
Tile clock pins in the top, slow           2.058 to 2.150 ns                              note
Skew, top port flops to tile flops         0.353, 0.243, 0.180 ns (limit 0.6)             pass
``header_busy`` reach                      deferred search reached                        pass
Floorplan and scan targets                 all items of both levels                       pass
Top model check on the hand-off views      0.006 slow, 0.002 typical, 0.002 fast          pass
=========================================  =============================================  ======

The tile clock pins are not a check of their own. They stand over the architecture's 1.9 ns share
of the insertion, because the top's tree came out later than release 1.0's (``xe_top-power-01``).
The hand-off folder holds 26 files with their SHA-256 sums in ``manifest.txt``, which names commit
7d6039b and a clean working tree.

Not checked
-----------

* ``make checks-bad`` is not part of ``make signoff``. It ran afterwards in the same clone, and
  every own check failed on its bad input (ten cases, the three RTL breaks and the reach check
  included).
* Metal density, which the DRC deck leaves out.
* The power while the blocks stream is not a sign-off figure. ``make power-stream`` measured it on
  the same layouts (``xe_top-power-01``).
