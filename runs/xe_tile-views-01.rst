xe_tile views 01
================

The tile's Liberty views failed the model check (``make check-model-tile``), which times the tile
alone once flat, on sign-off's netlist and parasitics, and once as its Liberty cell in a wrapper,
and holds the slack through every port to within 100 ps of each other. This run found the two
causes and rebuilt the views of the routed tile of ``xe_tile-signoff-01`` with ``make views-tile``.

Extraction
----------

The views were timed on the flow's own extraction, one set of wires for all three corners. Sign-off
extracts the routed tile again with its own via resistances and scales the capacitance to 1.12 of
nominal at slow and 0.88 at fast. The slow view therefore read ``bus_out[81]`` 95 ps better than flat
timing did.

The make rule now runs ``signoff run --only parasitics`` into ``build/signoff/xe_tile-views``
(42 s), copies each corner's SPEF into the views as the hand-off SPEF, and times that corner's Liberty
on it, still one corner a session and from the routed constraints without driving cells. Its SPEF
files are the same as those of the whole sign-off run but for the date line.

Reset pins
----------

The resets are bounded by ``set_max_delay -ignore_clock_latency`` to their synchronizers, so flat
timing ignores the clock latency at the synchronizers. The model's check arc for ``rst_n``
against ``clk`` is the data delay plus recovery less the tile's latency to the synchronizer. At the
top, the same bound again leaves latency out, but the tile's latency stays subtracted inside the arc.
The model therefore read the reset pins better by about the synchronizers' latency, 0.23 to 0.50 ns::

    FAIL  slow: worst difference 0.499 ns (limit 0.100) at u_block/rst_n setup, flat 3.077, model 3.576
            over the limit: u_block/ring_rst_n setup, flat 3.095, model 3.592

The constraint stays as it is, because sign-off asks for exactly that bound on an asynchronous
input. The views script now measures the earliest clock arrival at the registers that each reset
pin reaches, for each clock, and adds it to that pin's check arcs in the written Liberty. For the
slow corner that is 1.196 ns on ``clk`` (``rst_n``) and 0.519 ns on ``ring_clk`` (``rst_n`` and
``ring_rst_n``). The script fails if a reset pin has no path or an arc other than setup or recovery.

Results
-------

Worst difference of port slack, model against flat, in ns:

==========  ==================  ==================  ==================
Corner      Before, reset pins  Before, other pins  After, all pins
==========  ==================  ==================  ==================
slow        0.499               0.095               0.001
typical     0.325               0.029               0.001
fast        0.229               0.029               0.001
==========  ==================  ==================  ==================

::

    PASS  slow: worst difference 0.001 ns (limit 0.100) at u_block/dump_usb[25] setup, flat 0.470, model 0.469; 259 ports timed, 2 untimed
    PASS  typ: worst difference 0.001 ns (limit 0.100) at u_block/dump_usb[25] setup, flat 1.165, model 1.164; 259 ports timed, 2 untimed
    PASS  fast: worst difference 0.001 ns (limit 0.100) at u_block/dump_lsb[10] setup, flat 1.539, model 1.539; 259 ports timed, 2 untimed

The reset pins now agree to the picosecond (``rst_n`` 3.077 ns at slow, both ways). The check's
own bad input, a slow view that reads ``bus_out[81]`` 0.3 ns early, still fails it
(``make check-flat-timing-bad``). The "before" figures come from the former views script run on the
same layout.

The new views are built in ``build/xe_tile/views.new`` and exchanged with ``build/xe_tile/views`` in
one rename, so the top's flow never reads a half-written set.

Not checked
-----------

* The two untimed ports are ``scan_en`` and ``test_mode``, which case analysis holds in func mode.
* Flat timing of the whole top (``make check-flat-timing``) needs the top's sign-off and was not
  run here.
* The views are timed in func mode only, as the top's flow uses them.
