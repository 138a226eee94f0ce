Power stream 01
===============

Static IR drop of both levels while the blocks stream. ``make power-stream`` now runs the sign-off
command's IR-drop check beside its power check (``--only power,ir``) on the window of 18 to 34 us
of the workload run, at each level, and prints each level's drop against its limit. It fails if a
report has no IR figure. The run was one ``make power-stream POWER_STREAM_JOBS=2`` on the build of
``make-signoff-03``, the design files of release 1.1 (commit ebc2f3c), whose layouts are the same
byte for byte as those of a57e4fa. It passed at both levels, in 6 min 31 s at two threads.

Cause
-----

The IR-drop figures of release 1.1 come from the whole workload run, in which samples stream in
about 3,100 of its 8,064 cycles. While they stream, each tile draws 26.1 mW against 11.6 mW over
the whole run, and the top 140.3 mW against 63.6 mW, so the drop of the streaming part was not
known. The plan shares the 3% out as 1.0% inside a tile and 2.0% in the top's grid (section Power,
IR drop).

Result
------

::

    PASS  ir           2 of 2 items passed, 203 s                                       (xe_tile)
    drop/VDD  0.086917 % (at most 1), 1.04 mV at output1298 (506.37, 158.927)
    drop/VSS  0.088 % (at most 1), 1.06 mV at west_data[53]$_DFF_P_ (413.336, 147.117)
    PASS  ir           2 of 2 items passed, 184 s                                       (xe_top)
    drop/VDD  0.171 % (at most 2), 2.05 mV at u_tile3 (1953.6, 1173.9)
    drop/VSS  0.17225 % (at most 2), 2.07 mV at u_tile1 (868.8, 1169.7)
    xe_tile: 26.13 mW from 18000 to 34000 ns, IR drop 0.0880% (1.056 mV), limit 1.0%
    xe_top: 140.26 mW from 18000 to 34000 ns, IR drop 0.1723% (2.067 mV), limit 2.0%

=============================  ==========  =============  =============  ============
Level                          Power (mW)  IR drop        IR drop        Limit
                                           (% of 1.20 V)  (mV)
=============================  ==========  =============  =============  ============
``xe_tile``, whole run         11.60       0.048          0.58           1.0% (12 mV)
``xe_tile``, 18 to 34 us       26.13       0.088          1.06           1.0% (12 mV)
``xe_top``, whole run          63.59       0.077          0.92           2.0% (24 mV)
``xe_top``, 18 to 34 us        140.26      0.172          2.07           2.0% (24 mV)
=============================  ==========  =============  =============  ============

The whole-run figures are those of ``make-signoff-03`` (``build/signoff/xe_tile/report.json`` and
``build/signoff/xe_top/report.json``). While the blocks stream, the drops add up to 0.26% of the
3%, and each level uses less than a tenth of its share.

Given a copy of the top's report without its IR figures, the step that prints the drops stopped
with ``FAIL  no IR-drop figure in ...`` and status 1.

The IR check took the window's power, not the whole run's. The solver's own report gives a total
power of 2.61e-02 W for the tile (1.16e-02 W in the whole run) and 1.40e-01 W for the top
(6.36e-02 W). In the top's solver script each tile instance draws 0.026131 W, the tile's window
power, where the whole run gave it 0.011596 W. The worst point of the top stays at the same tile
pins (``u_tile3`` and ``u_tile1``), and the tile's moves from a clock buffer
(``clkbuf_leaf_51_clk``) to an output buffer (``output1298``) and a register
(``west_data[53]``).

Not checked
-----------

* The top's report notes that each tile draws only the power that the configuration states for it
  (``macro_mw``, the tile's own window power), so the top's power and drop in the window are
  estimates. The whole run counts each tile at its own run's 11.6 mW in the same way.
* Dynamic IR drop and electromigration, as in the whole runs.
