xe_tile sign-off 03
===================

The tile on its frozen outline (``xe_tile-route-02``, die 512.64 x 1,013.04 um) was judged by one
whole sign-off run in a clean clone of commit 91b2dbb, with the RTL of the freeze (d818f14):
``signoff run signoff/xe_tile.toml --out build/signoff/xe_tile -j 6 --record``. It took 20 minutes.

Result
------

``SIGNOFF PASS``, with every check passed. The bench, coverage, mutants and netlist simulations
read the top's frozen RTL and bench around the tile::

    PASS  slack        39 of 39 items passed, 186 s
    PASS  lvs          9 of 9 items passed, 366 s
    PASS  equiv        5 of 5 items passed, 545 s
    PASS  bench        12 of 12 items passed, 773 s
    PASS  gatesim      16 of 16 items passed, 1014 s
    PASS  ir           2 of 2 items passed, 1020 s
    PASS  mutants      2 of 2 items passed, 1150 s
    PASS  drc          3 of 3 items passed, 1196 s
            note: density was not checked
    SIGNOFF PASS xe_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

======================  ==================  ==================
Figure                  xe_tile-signoff-02  This run
======================  ==================  ==================
Die area                564,910 um2         519,325 um2
Cell area               293,795 um2         293,330 um2
Utilization             53.3%               58.0%
Setup WNS, slow         +1.483 ns           +1.371 ns
Hold WNS, fast          +0.062 ns           +0.055 ns
Power (workload)        11.65 mW            11.60 mW
Wire length             654,704 um          643,739 um
gatesim                 0 of 16             16 of 16
Verdict                 OPEN                PASS
======================  ==================  ==================

The netlist simulations pass since the top's ring segment opens its clock gates during the ring
reset and the top's assertions wait for their reset (``xe_top-gatesim-01``).

GDS of the views
----------------

The tile was built twice in the clone with the same settings, and the two GDS files differ only in
the dates of their structure headers (224 bytes; ``strmcmp`` finds them equal). This run judged the
second, and the views held the first, which the top had merged. The top's ``levels`` and LVS checks
accept a hardened tile only on the GDS that its own run judged, so the judged file was copied into
the views before the top's sign-off read them. A build from a clean checkout copies the judged GDS
into the views itself.

Not checked
-----------

* Metal density, which the deck leaves out at this level.
