Power stream 03
===============

``make power-stream-xe_tile_160`` and then ``make power-stream-xe_top_160`` (``POWER_STREAM_JOBS=4``)
on the grade's layouts and whole runs of ``grade-160-01``, at commit 59f4059. Each target runs
only its own level and writes only its own configuration and reports, so the stream reports of
releases 1.1 and 1.2 were not rewritten (review row 41). The window is that of
``power-stream-02``, 18 to 34 us into the workload run, with the grade tile counted at its own
power over the window. The tile took about 4 minutes and the top 5.

::

    xe_tile_160: 31.90 mW from 18000 to 34000 ns, IR drop 0.1222% (1.466 mV), limit 1.0%
    xe_top_160: 168.01 mW from 18000 to 34000 ns, IR drop 0.2103% (2.523 mV), limit 2.0%

========================  ==================  ==================  ==========
Level                     Whole run           Blocks streaming    Limit
========================  ==================  ==================  ==========
``xe_tile`` (1.2)         11.60 mW, 0.048%    26.13 mW, 0.088%    1.0%
``xe_top_stall`` (1.2)    63.60 mW, 0.077%    140.27 mW, 0.172%   2.0%
``xe_tile_160`` (1.3)     13.29 mW, 0.060%    31.90 mW, 0.122%    1.0%
``xe_top_160`` (1.3)      72.40 mW, 0.088%    168.01 mW, 0.210%   2.0%
========================  ==================  ==================  ==========

The release 1.2 rows are ``power-stream-02``'s. The grade draws 1.20 times release 1.2's power
while the blocks stream, against a clock ratio of 1.16, and its drops are still a tenth of their
limits. At 6.25 ns the window ends 0.16 us before the last set reaches the tile bus, and the input
beats stop 0.76 us before its end (review row 34), so the window holds streaming at both periods.
