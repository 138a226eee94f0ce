Release 03
==========

The release runs of release 1.1 with the clock gate copies. In the clone and build of
``make-signoff-03`` (commit ebc2f3c, clean tree), after ``make checks-bad``, the sign-off command
ran with the release bars on the tile and then on the top, one whole run at a time at eight
threads, each into a folder of its own (``build/signoff/xe_tile.release`` and ``xe_top.release``).
Both passed, in 21 min 44 s together. ``make power-stream`` then measured both levels while the
blocks stream, on the same layouts.

::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

Every figure equals that of the whole runs in ``make-signoff-03`` but the simulator's run time:
power 63.594 mW, setup +0.647 ns and hold +0.094 ns at the top, +1.371 ns and +0.055 ns in the
tile. The top's levels check took the tile's release PASS just before it
(``build/signoff/xe_tile.release/report.json says PASS``), and its faults check caught all nine
faults again.

Power while the blocks stream
-----------------------------

``make power-stream`` repeats the power check on 18 to 34 us of the workload run, with each tile
at its own power over the same window (26.131 mW), grouped by ``scripts/power_table.py``:

===============================  ===========  ===============  ===========
Group (mW)                       Release 1.0  1.1, no copies   Release 1.1
===============================  ===========  ===============  ===========
Four tiles, 26.13 each           104.52       104.52           104.52
Ten SRAMs                        13.28        13.32            13.32
Top: clock tree and clock gates  6.31         5.89             5.77
Top: registers                   14.51        10.58            10.62
Top: rest of the logic           6.70         6.12             6.02
Total                            145.33       140.43           140.26
===============================  ===========  ===============  ===========

The first two columns are ``xe_top-power-01``'s.

Not checked
-----------

* The kit's extra DRC rules, which the release bars leave out for a block of over 10,000 cells: both
  levels ran 590 of the deck's 862 rules. The whole runs of ``make-signoff-03`` ran all 862.
* Metal density, which the deck leaves out.
* The stricter antenna deck of release 1.0 (``release-01``) was not run again.
