Antenna strict 01
=================

The stricter copy of the kit's antenna deck on release 1.1's top, by the new ``make
antenna-strict``. The target makes the copy under ``build/antenna_strict`` from the kit's deck at
each run, in which a diode protects only the net that it joins at each layer, and runs it on a GDS
(``ANTENNA_GDS``, by default the top's routed GDS after its timing ECO, top cell ``xe_top``). A
pass/fail deck gives no ratio, so a second run of the same copy, with the limits of its cumulative
metal and via rules cut to a tenth (20 and 2), reports every gate above that with its ratios, and
the worst one is traced to its net. The two runs go side by side at two threads each. The run was
one ``make antenna-strict`` on the build of ``make-signoff-03`` (commit ebc2f3c), whose top GDS
(SHA-256 163579611b63...) is byte for byte that of a57e4fa. It took 13 min 20 s, against 16 minutes
for the strict deck alone on release 1.0 (``release-01``).

Release 1.2 reroutes a few nets of the top, and its GDS will be run the same way, with
``ANTENNA_GDS`` set to its routed GDS.

Result
------

::

    both runs on build/xe_top/results/ihp-sg13g2/xe_top/eco/6_final.gds (xe_top) took 792 s
    strict deck: 0 markers in 31 rules
    worst cumulative metal ratio: 199.5 up to Metal4, limit 200, net net5083 (rebuffer5113/A), gate at (422.15, 539.39) in xe_top
      by layer: Metal1 0.4, Metal2 6.2, Metal3 173.4, Metal4 19.5
    worst cumulative via ratio: below 2 (no gate reported), limit 20

No rule of the 31 found a marker, as on release 1.0. The worst ratio is 199.5 against the limit of
200, on ``net5083``, which ``rebuffer5111`` of the timing repair drives from 710 um east of
``rebuffer5113``, most of the ratio on Metal3. No gate reaches a tenth of the via limit. The worst
nets of the ratio run, all in the top's own wiring:

=========  ===========  ======================================  =================================
Ratio      Up to        Net                                     Gate
=========  ===========  ======================================  =================================
199.5      Metal4       ``net5083``                             ``rebuffer5113/A``
199.1      Metal4       ``_06784_``                             ``_13920_/A``
199.0      Metal3       ``net7422``                             ``hold9277/A``
197.8      Metal4       ``_03779_``                             ``u_front.g_fifo[4]`` write data
                                                                register bit 9, ``D``
197.5      Metal3       ``net7430``                             ``hold9279/A``
197.3      Metal3       ``_02607_``                             ``u_front.bus_data[70]``, ``D``
193.4      Metal4       ``ant_tuser[94]``                       ``input3833/A``
=========  ===========  ======================================  =================================

17 nets lie at 190 or more and 123 at 150 or more. The technology LEF gives the router's antenna
check and repair the same cumulative limit of 200, so nets can end just below it, and a reroute can
push one of them over. That is why release 1.2's GDS needs this run. Inside the tile the worst
gate is at 186.0, and inside the SRAMs at 40.0.

The net of a reported gate is found in two steps. In the GDS, the gate's polysilicon is traced
through its contacts to the Metal1 pin of the cell placed there, and the routed DEF then gives that
cell's instance and the pin's net (``scripts/antenna_nets.tcl``).

Bad inputs
----------

The target failed, with exit status 2, on each of these:

::

    FAIL  no GDS build/xe_top/results/ihp-sg13g2/xe_top/stall/7_final.gds
    FAIL  .../ratios.lyrdb: cannot parse the value '[#m3_ratio] float: nan?' of a Ant.b_Metal1 item
    FAIL  no report build/antenna_strict/strict.lyrdb

The second is the tile's reports with one value edited, through ``make antenna-strict-report``. The
third was the first run on the top. The deck takes a relative report path from the GDS's folder, so
both runs stopped at their end with an error that klayout still left with status 0, and only the
missing report showed it. The target now passes absolute paths and fails on an error line in
either log.

Not checked
-----------

* The rules Ant.a and Ant.c, whose checks give no ratio. Both found no marker.
* The tile's own GDS was run only as a trial of the target (0 markers, worst 189.2 on its input
  ``bus_in[12]``, which the top drives).
