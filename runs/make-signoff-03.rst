make signoff 03
===============

One ``make signoff NUM_CORES=8 SYNTH_THREADS=8`` in a fresh clone of commit ebc2f3c, the design
files of release 1.1 with the clock gate copies of the top's flow, with an empty ``build/``, built
both levels from the RTL to GDS, ran the sign-off command on each level one whole run at a time,
then the project's own checks, the floorplan and scan targets, ``make handoff`` and the top's model
check. It ended with exit status 0 after 42 minutes 23 seconds, from 06:44:56 to 07:27:19 UTC.
Neither run recorded, so both compared their figures with the committed ``runs/signoff.csv``, and
the clone was unchanged afterwards. CI ran beside it on four more threads (``ci-06``).

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    PASS  record       18 of 18 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 261 s

The top's record check compared its figures with those recorded by ``xe_top-clock-01`` (commit
ebc2f3c), and the tile's with release 1.0's. The goals include the power goal (``power_mw 63.594
(at most 66)``). Every figure of both levels' reports equals that of ``xe_top-clock-01`` but the
simulator's run time, and the top's routed DEF and database are the same byte for byte.
``tb/pending`` lists one bench case of the project's own, which no check judges.

==========================================  ===========
Part                                        Time
==========================================  ===========
Tile: synthesis, layout and views           2 min 12 s
Tile: whole sign-off                        10 min 13 s
Top: synthesis, layout and timing ECO       2 min 41 s
Top: whole sign-off                         26 min 31 s
Own checks, targets, hand-off, model check  46 s
==========================================  ===========

DRC is most of the top's run (1,313 s), and mutants most of the tile's (613 s). The parts are read
from the times of the files that each part writes.

Power
-----

On the workload at the typical corner, from the per-instance power of the top's run
(``scripts/power_table.py``), against release 1.0's whole run at e29883f and release 1.1 without
the clock gate copies (``make-signoff-02``):

===============================  ===========  ===============  ===========
Group (mW)                       Release 1.0  1.1, no copies   Release 1.1
===============================  ===========  ===============  ===========
Four tiles, 11.60 each           46.39        46.39            46.39
Ten SRAMs                        2.29         2.30             2.30
Top: clock tree and clock gates  6.14         5.20             5.08
Top: registers                   12.10        6.91             6.92
Top: rest of the logic           3.48         2.96             2.91
Total                            70.39        63.74            63.59
===============================  ===========  ===============  ===========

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
xe_top   func   slow         +0.647 ns   +0.259 ns
xe_top   func   typical      +1.907 ns   +0.164 ns
xe_top   func   fast         +2.520 ns   +0.094 ns
xe_top   shift  slow         +12.423 ns  +0.259 ns
xe_top   shift  typical      +15.353 ns  +0.164 ns
xe_top   shift  fast         +17.018 ns  +0.094 ns
=======  =====  ===========  ==========  ==========

The top's worst setup end at the slow corner is the reader's lane select into the bus register
(``set_lane[1]`` to ``bus_data[37]``); at the typical and fast corners it is ``rst_n`` into the
tile's reset pin. Its worst hold end is input FIFO 1's SRAM: the data input from its gated write
register at the slow and typical corners, and the read enable from ``ren_q`` at the fast corner,
in both modes.

Other figures
-------------

================================  ======================  ======================
Figure                            xe_tile                 xe_top
================================  ======================  ======================
Synthesized cells                 13,601                  10,469
Cell area                         293,330 um2             341,626 um2
Wire length                       643,739 um              2,011,063 um
DRC                               0 of 862 rules          0 of 862 rules
LVS                               clean                   72,999 instances clean
Static IR drop                    0.048% (limit 1.0%)     0.077% (limit 2.0%)
Power on the workload, typical    11.6 mW                 63.6 mW
``clk`` mean arrival, slow        1.110 ns                2.980 ns
Port-register spread, slow        0.029 ns                0.115 ns
Clock slew at registers, typical  50 ps (limit 150)       96 ps (limit 150)
Coverage, lines and branches      100%, 97.4%             99.3%, 98.6%
Mutants caught                    28 of 30, 17 of 20      28 of 30, 18 of 20
Faults caught                     none listed             9 of 9
================================  ======================  ======================

``make-signoff-02`` gave the tile's mutants as 27 of 30. The tile has not changed since release
1.0, and both ``make-signoff-01`` and this run caught 28; that build is gone, so the 27 was not
checked again.

Own checks
----------

=========================================  =============================================  ======
Check                                      Figure                                         Result
=========================================  =============================================  ======
Four-state reset, RTL and netlist          20 outputs known at all 1,754 edges, traffic   pass
Scan shift, tile                           635, 634, 634, 634 and 113 flops               pass
Scan shift, top                            3,274, 3,269, 3,270, 3,269 and 687 flops       pass
Tile model check, tile alone               0.001 ns at every corner (limit 0.100)         pass
Flat timing against the tile's views       0.032 slow, 0.016 typical, 0.008 fast          pass
Clock insertion, tile alone                1.228 ns slow (limit 2.7)                      pass
Clock insertion, ``clk`` to any flop       3.246 ns slow, 2.022 typical, 1.342 fast       pass
Clock insertion inside a tile in the top   1.208 ns slow (limit 2.7)                      pass
Tile clock pins in the top, slow           1.883 to 1.904 ns                              note
Skew, top port flops to tile flops         0.249, 0.160, 0.119 ns (limit 0.6)             pass
``header_busy`` reach                      deferred search reached                        pass
Floorplan and scan targets                 all items of both levels                       pass
Top model check on the hand-off views      0.007 slow, 0.005 typical, 0.002 fast          pass
=========================================  =============================================  ======

The tile clock pins are not a check of their own. They stand at the architecture's 1.9 ns share of
the insertion, ``u_tile2`` 4 ps and ``u_tile3`` 2 ps over it (``xe_top-clock-01``). The worst
difference between flat timing and the tile's views is at ``u_tile0/ring_rst_n`` at the slow
corner. The hand-off folder holds 26 files with their SHA-256 sums in ``manifest.txt``, which names
commit ebc2f3c and a clean working tree.

Not checked
-----------

* ``make checks-bad`` is not part of ``make signoff``. It ran afterwards in the same clone, and
  every own check failed on its bad input (ten cases, the three RTL breaks and the reach check
  included).
* Metal density, which the DRC deck leaves out.
* The power while the blocks stream is not a sign-off figure. ``make power-stream`` measured it on
  the same layouts (``release-03``).
