Release 01
==========

The runs behind release 1.0 were made in the clone of ``make-signoff-01``, moved on to commit
e29883f. Between cda9395 and e29883f one layout input changed: scan stitching now moves every load
of ``u_tile3``'s scan outputs to the chain's last flop, where it had expected one buffer (``ci-04``).

Rebuild
-------

``make top-eco NUM_CORES=8`` redid the top from its placement on. Its results are the judged ones
byte for byte: ``6_final.def``, ``6_final.odb``, ``6_final.v``, ``6_final.sdc``, ``6_final.spef``
and ``6_final.gds`` of the ECO have the same SHA-256 sums as in ``make-signoff-01``. So the layouts
that ``make-signoff-01`` judged are those of e29883f.

Release runs
------------

One whole run at a time, ``signoff run signoff/NAME.toml --release -j 8``, each into a folder of its
own::

    SIGNOFF PASS xe_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xe_top: 32 passed; not applicable: frozen, rebuilt

The tile's run took 11 min 38 s and the top's 22 min. In a release of over 10,000 cells the
command leaves the kit's extra DRC rules out, so both levels ran 590 rules of the deck (886 s at the
top), where the whole runs of ``make-signoff-01`` ran all 862. At the top, DRC and LVS take the
tiles as black boxes that passed in the tile's own run, and the SRAMs as the kit's.
The top's record check passed against the figures that ``make-signoff-01`` recorded, so every
figure of the release runs lies within 2% of them. Its faults check caught all seven deliberate
faults, ``header_busy_ignored`` by the ``header_busy`` run.

Bad inputs
----------

``make checks-bad`` then ran on the same layouts, and every own check failed on its bad input:

=====================================  ==============================================================
Check and bad input                    What it reported
=====================================  ==============================================================
Four-state, ring reset removed         ``ring_out`` of the top and every tile unknown at all edges
Scan shift, one link broken            chain 2 never reached ``scan_out[2]``, 2,016 of 2,650 flops
Flat timing, ``bus_in[17]`` hold view  0.149 ns over at ``u_tile0/bus_in[17]`` hold, fast
Tile model, early output               0.315 ns at ``bus_out[81]`` setup, slow
Clock insertion, delay chain           3.688 ns in the tile against 2.7 ns
RTL breaks, three cases                each assertion fired in its run
Top model, late ``dump_tvalid``        0.318 ns at ``dump_tvalid`` setup, slow
``header_busy`` reach, on workload     no deferred index search reached
=====================================  ==============================================================

Hand-off
--------

``make handoff`` at e29883f, with a clean working tree, wrote the 26 files of the hand-off folder.
Each has the size and SHA-256 of the same file in ``make-signoff-01``'s folder, and all 26 match
the manifest. The top's GDS among them (SHA-256 32e3c661...) is the one that the strict antenna
run below read.

Strict antenna deck
-------------------

A copy of the kit's antenna deck in which a diode protects only the net it sits on ran on the top's
final GDS, tiles included, in 16 minutes. It evaluated 31 rule categories and found no marker. This
run is not a check of the project's and was not seen to fail on a bad input here.

Not checked
-----------

* Metal density, which the deck leaves out, and the kit's extra DRC rules in the release runs.
* The picture of the top, which the rebuild draws again. It is not part of the hand-off, and the
  committed one is that of ``make-signoff-01``.
