make signoff 01
===============

One ``make signoff NUM_CORES=8 SYNTH_THREADS=8`` in a fresh clone of commit cda9395, with an empty
``build/``, built both levels from the RTL to GDS, ran the sign-off command on each level one whole
run at a time, then the project's own checks, the floorplan and scan targets, ``make handoff`` and
the top's model check. It ended with exit status 0 after 57 minutes 38 seconds, from 00:22:47 to
01:20:25 UTC. The top's run took ``--record``, so the clone's ``runs/signoff.csv`` and the picture
of the top were the only files it changed, and they were committed after it (e29883f).

Verdicts
--------

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 31 passed; not applicable: frozen, rebuilt, record

``record`` is not applicable in the top's run because that run wrote the record. The tile's record
check passed against the committed figures. The tile has no macro, fault or lower level. Nothing
was pending.

==========================================  ==========
Part                                        Time
==========================================  ==========
Tile: synthesis, layout and views           3 min 11 s
Tile: whole sign-off                        12 min 29 s
Top: synthesis, layout and timing ECO       4 min 48 s
Top: whole sign-off                         35 min 56 s
Own checks, targets, hand-off, model check  1 min 14 s
==========================================  ==========

The times are read from the files that each part wrote last. DRC is most of the top's run
(1,944 s), and mutants most of the tile's (748 s).

Slack
-----

Worst slack of each mode and corner, from sign-off's timing on the extracted layouts. No slack is
negative, so TNS is zero everywhere.

=======  =====  ===========  ==========  ==========
Level    Mode   Corner       Setup       Hold
=======  =====  ===========  ==========  ==========
xe_tile  func   slow         +1.371 ns   +0.203 ns
xe_tile  func   typical      +1.533 ns   +0.119 ns
xe_tile  func   fast         +1.625 ns   +0.055 ns
xe_tile  shift  slow         +1.371 ns   +0.203 ns
xe_tile  shift  typical      +1.533 ns   +0.119 ns
xe_tile  shift  fast         +1.625 ns   +0.055 ns
xe_top   func   slow         +0.175 ns   +0.265 ns
xe_top   func   typical      +2.003 ns   +0.158 ns
xe_top   func   fast         +2.606 ns   +0.097 ns
xe_top   shift  slow         +13.344 ns  +0.265 ns
xe_top   shift  typical      +15.988 ns  +0.158 ns
xe_top   shift  fast         +17.438 ns  +0.097 ns
=======  =====  ===========  ==========  ==========

The tile's shift mode reads the same worst ends as func, since its worst paths are the scan inputs
and the ring's pass-through on ``ring_clk``, which runs at 40 ns in both modes. The top's worst
setup end is the reader's ``data_read`` into the read pointer of input FIFO 0, and its worst hold
end the data input of the SRAM in input FIFO 5 at the fast corner, 0.047 ns above the ECO's margin.

Other figures
-------------

================================  ======================  ======================
Figure                            xe_tile                 xe_top
================================  ======================  ======================
Synthesized cells                 13,601                  12,402
Placed cells, area                15,916, 293,330 um2     19,809, 355,341 um2
Utilization                       58.0%                   75.0% (macros in)
Wire length                       643,739 um              2,062,773 um
DRC                               0 of 862 rules          0 of 862 rules
LVS                               38,574 instances        74,865 instances
Static IR drop                    0.048% (limit 1.0%)     0.077% (limit 2.0%)
Power on the workload, typical    11.6 mW                 70.4 mW, tiles 46.4, SRAMs 2.3
Clock latency, slow               1.110 ns                2.450 ns
Port-register skew, slow          0.029 ns                0.117 ns
Coverage, lines and branches      100%, 97.4%             99.2%, 99.0%
Mutants caught                    28 of 30, 17 of 20      27 of 30, 17 of 20
Faults caught                     none listed             7 of 7
================================  ======================  ======================

Own checks
----------

=========================================  =============================================  ======
Check                                      Figure                                         Result
=========================================  =============================================  ======
Four-state reset, RTL and netlist          21 of 21 outputs known, each                   pass
Scan shift, tile                           635, 634, 634, 634 and 113 flops               pass
Scan shift, top                            3,274, 3,269, 3,270, 3,269 and 687 flops       pass
Tile model check, tile alone               0.001 ns at every corner (limit 0.100)         pass
Flat timing against the tile's views       0.030 slow, 0.015 typical, 0.008 fast          pass
Clock insertion, tile alone                1.228 ns slow (limit 2.7)                      pass
Clock insertion, ``clk`` to any flop       2.745 ns slow, 1.703 typical, 1.135 fast       pass
Clock insertion inside a tile in the top   1.203 ns slow (limit 2.7)                      pass
Skew, top port flops to tile flops         0.251, 0.141, 0.078 ns (limit 0.6)             pass
``header_busy`` reach                      3 searches deferred during a block, 4 after    pass
Floorplan and scan targets                 all items of both levels                       pass
Top model check on the hand-off views      0.006 slow, 0.004 typical, 0.002 fast          pass
=========================================  =============================================  ======

Flat timing counted both sessions' port budgets from the same registers. Its worst differences
are on the tiles' reset pins under their ``set_max_delay`` bound. The hand-off folder holds 26
files with their SHA-256 sums in ``manifest.txt``. Its manifest names commit cda9395 and lists the
two files that the run itself had changed.

Not checked
-----------

* ``make checks-bad`` is not part of ``make signoff``. It ran afterwards in the same clone
  (``release-01``).
* Metal density, which the DRC deck leaves out.

Correction, release 1.1: this record first gave the top's macro power of 48.7 mW as the SRAMs'. It
is the four tiles at 11.6 mW each (46.4 mW) and the ten SRAMs (2.3 mW), from the per-instance
power of the top's run at e29883f, whose layout is this run's byte for byte (``xe_top-power-01``).
