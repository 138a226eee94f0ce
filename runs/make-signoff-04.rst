make signoff 04
===============

One ``make signoff NUM_CORES=8`` in a fresh clone of commit 5bc739c, the design files of release
1.2, with an empty ``build/``. It built the tile and release 1.1's top from the RTL to GDS, made
release 1.2's ECO on the routed top, ran the sign-off command on ``xe_tile``, ``xe_top`` and
``xe_top_stall`` one whole run at a time, then the project's own checks on both tops, the floorplan
and scan targets, ``make handoff`` and the top's model check. Every step passed, in 62 minutes 5
seconds, from 10:23:25 to 11:25:30 UTC. No run recorded, so each compared its figures with the
committed ``runs/signoff.csv``, and the clone's tree was clean afterwards.

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS xe_top_stall: 33 passed; not applicable: rebuilt

    xe_top_stall:
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       18 of 18 items passed

The record checks compared the tile with release 1.0's figures, ``xe_top`` with release 1.1's
(``xe_top-clock-01``) and ``xe_top_stall`` with those of the whole run in ``xe_top-stall-01``.

Release 1.1 rebuilt
-------------------

The top of release 1.1 after its timing ECO, which is the ECO's start, equals that of
``make-signoff-03``: the DEF, both databases, the netlist, the SPEF and the SDC have the same
SHA-256. The GDS files differ only in the dates that the GDS writer puts in each structure's
header (1,716 bytes at the date fields, same size), and KLayout's layout comparison finds both
the same in every cell and shape. The ECO's own DEF, databases and netlist equal those of the
layout in ``xe_top-stall-01``, and its GDS differs from that one in the same way.

The ECO
-------

====================  ========  ============
Frozen figure         Bound     Measured
====================  ========  ============
``cells_added``       13        9
``cells_removed``     1         1
``cells_resized``     0         0
``cells_moved``       0         0
``nets_rerouted``     120       48
====================  ========  ============

Equivalence proved every register of the ECO's netlist equal to the resynthesized patched RTL
(10,466 cells) and to the patched RTL, with only the ``scan_out`` ports left out, as in release
1.1. Crossings found the new synchronizer under its own entry. The cells are in
``doc/images/xe_top_stall_cells.png``.

Slack
-----

Worst slack of each mode and corner from sign-off's timing on the extracted layouts, setup / hold.
No slack is negative. The tile's figures are those of ``make-signoff-03``.

=====  ===========  =====================  =====================
Mode   Corner       Release 1.1 top        Release 1.2 top
=====  ===========  =====================  =====================
func   slow         +0.647 / +0.259 ns     +0.647 / +0.259 ns
func   typical      +1.907 / +0.164 ns     +1.907 / +0.164 ns
func   fast         +2.520 / +0.094 ns     +2.520 / +0.094 ns
shift  slow         +12.423 / +0.259 ns    +12.423 / +0.259 ns
shift  typical      +15.353 / +0.164 ns    +15.353 / +0.164 ns
shift  fast         +17.018 / +0.094 ns    +17.018 / +0.094 ns
=====  ===========  =====================  =====================

Power
-----

On the workload at the typical corner (``scripts/power_table.py`` on the whole runs):

===============================  ===========  ===========
Group (mW)                       Release 1.1  Release 1.2
===============================  ===========  ===========
Four tiles, 11.60 each           46.39        46.39
Ten SRAMs                        2.30         2.30
Top: clock tree and clock gates  5.08         5.08
Top: registers                   6.92         6.93
Top: rest of the logic           2.91         2.91
Total                            63.59        63.60
===============================  ===========  ===========

Other figures of release 1.2's top
----------------------------------

* IR drop 0.077% (limit 2.0%), DRC with no marker, LVS clean, as release 1.1.
* Coverage 99.7% of lines and 99.0% of branches (release 1.1: 99.3% and 98.6%), mutants 28 of 30 and
  18 of 20 in control, gate-level simulation 24 of 24.
* Scan shift (``make checks-stall``): chains of 3,274, 3,269, 3,270, 3,270 and 689 flops, 13,772
  in all, every scan flop of the netlist.
* Flat timing against the tile's views: 0.032, 0.016 and 0.008 ns at slow, typical and fast, as
  release 1.1. Clock insertion to any flop 3.247, 2.023 and 1.342 ns with 13,093 flops on
  ``clk``, skew at the tile ports 0.249, 0.160 and 0.119 ns. Four-state reset 21 of 21 on the
  patched RTL and on its synthesized netlist. The header_busy run reaches the deferred index
  search 3 and 4 times.
* ``make checks-bad`` in the same clone afterwards: every own check failed on its bad input, 10 of
  10 cases. The checks of release 1.2's top run the same recipes with other inputs.
* Hand-off: 26 files of release 1.2 (``manifest.txt``: "Hand-off of release 1.2", commit 5bc739c,
  working tree clean), and the top's model check 0.007, 0.005 and 0.002 ns.

==========================================  ===========
Part                                        Time
==========================================  ===========
Tile: synthesis, layout and views           2 min 9 s
Tile: whole sign-off                        8 min 42 s
Top: synthesis, layout and timing ECO       2 min 55 s
Top: whole sign-off                         23 min 0 s
ECO: extraction, edit, report and GDS       1 min 25 s
ECO: synthesis and whole sign-off           22 min 55 s
Own checks, targets, hand-off, model check  1 min 0 s
==========================================  ===========

The parts are read from the times of the files that each part writes. DRC is most of each top's
run.
