Power stream 02
===============

``make power-stream`` with release 1.2's top added (``POWER_STREAM_JOBS=4``), on the build of
``make-signoff-03`` with the ECO's layout and whole run of ``xe_top-stall-01`` (commit 5bc739c and
the Makefile of the commit that adds this record). Each level's power and static IR drop over the
window in which the blocks stream, 18 to 34 us into the workload run, with every tile at the tile's
power over the same window. It took 10 minutes.

::

    xe_tile: 26.13 mW from 18000 to 34000 ns, IR drop 0.0880% (1.056 mV), limit 1.0%
    xe_top: 140.26 mW from 18000 to 34000 ns, IR drop 0.1723% (2.067 mV), limit 2.0%
    xe_top_stall: 140.27 mW from 18000 to 34000 ns, IR drop 0.1723% (2.067 mV), limit 2.0%

========================  ==================  ==================  ==========
Level                     Whole run           Blocks streaming    Limit
========================  ==================  ==================  ==========
``xe_tile``               11.60 mW, 0.048%    26.13 mW, 0.088%    1.0%
``xe_top`` (1.1)          63.59 mW, 0.077%    140.26 mW, 0.172%   2.0%
``xe_top_stall`` (1.2)    63.60 mW, 0.077%    140.27 mW, 0.172%   2.0%
========================  ==================  ==================  ==========

Release 1.2's nine cells add 0.01 mW while the blocks stream and no drop that the figures show.
The tile and release 1.1's top repeat ``power-stream-01``. In the window the top and one tile
together drop 0.26% of the 3% that the specification allows.
