Make signoff 23
===============

``make signoff NUM_CORES=8 RECORD=1`` (release 1.6's steps, ``SIGNOFF_STEPS_1.6``) in a fresh clone
of commit 75f69f4 with an empty ``build/`` and the locked files beside it, on 2026-12-23 from
17:49:38 to 19:06:57 UTC (77 minutes), one whole sign-off at a time. CI (``ci-16``) ran beside it
from 18:30 to 18:44. Exit status 0: every step passed.

Verdicts::

    SIGNOFF PASS xe_tile_spare: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xe_top_fix: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS xe_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xe_top_fix_160: 31 passed; not applicable: frozen, rebuilt, record

    record (all four): N/A, 15 figures written to runs/signoff.csv, not compared (RECORD=1); the
                       tiles' figures equal their earlier rows, the tops' replace make-signoff-22's
    xe_top_fix:      setup +0.427171 ns (typ +1.908, fast +2.446), hold +0.088047 ns, 65.888 mW,
                     IR drop 0.079%, lines 99.7%, branches 98.6%, mutants 90% and 90%, faults 16 of
                     16, drc 0, 10,718 cells synthesized, 18,422 placed
    xe_top_fix_160:  setup +0.012423 ns (typ +1.185, fast +1.837), hold +0.088244 ns, 72.266 mW,
                     IR drop 0.088%, lines 99.7%, branches 98.6%, mutants 93.3% and 90%, faults 15
                     of 15, 10,771 cells synthesized, 17,887 placed
    xe_tile_spare:   setup +1.358 ns, hold +0.062 ns, 12.02 mW
    xe_tile_160:     setup +1.422 ns, hold +0.069 ns, 13.29 mW

Own checks and reports (excerpts)::

    checks-fix       four-state RTL 21 of 21, netlist 21 of 21; scan 5 chains, 13,981 flops
                     flat timing: setup +0.4277 / hold +0.265 ns slow; worst difference
                     0.032 / 0.016 / 0.010 ns (slow / typ / fast), 950 ports timed
                     clock insertion slow: 4.016 ns to any flop, 1.292 to 1.305 ns in a tile,
                     skew 0.226 / 0.140 / 0.105 ns
                     reach, break cases 3 of 3, outline (die and core as release 1.2's)
                     ring delay on fix and fix-160, and failing on build/clear and build/eco
                     four-state bad input fails as intended
                     flat-timing bad input (release 1.4's tile views): fails at the tiles'
                     ring_rst_n, 0.434 ns over, as intended
    checks-fix-160   four-state 21 and 21; scan 5 chains, 13,773 flops; flat timing: setup
                     +0.0137 / hold +0.2662 ns slow; worst difference 0.027 / 0.014 / 0.007 ns;
                     clock insertion slow 3.641 ns, 1.145 to 1.149 ns in a tile, skew 0.257 /
                     0.146 / 0.086 ns; reach, break cases, outline
    check-targets-fix, -fix-160           every item (channels 29.76 um, pins, SRAM orientation)
    check-sram-read-cycles (and -bad)     both levels pass; fails on xe_top_clear and xe_top_160
    spare-report-tile                     6 of 6, 139.4 um, least 4.6 free tracks
    spare-report-fix                      6 of 6: 24 clusters, 480 cells; worst
                                          u_dump_lsb.write_data_q[6] 172.6 um from spare_22
                                          (bound 200); share 2.09%; least 2.5 horizontal tracks
                                          at spare_19 (bound 2.0)
    power-groups-1.6                      tiles 48.10, SRAMs 2.29, registers 6.99, rest 2.96,
                                          clock 5.27, spares 0.28; total 65.89 mW
    handoff-1.6, handoff-1.6-160          28 and 26 files; the tile not compared (this build holds
                                          neither release 1.4's nor release 1.3's hand-off)
    check-model-top-1.6                   0.007 / 0.005 / 0.002 ns
    check-model-top-1.6-160               0.007 / 0.003 / 0.001 ns

Layouts, DEF checksums (SHA-256 without the first line, first 16 digits), equal to the dev build's
(``fix-02``)::

    xe_tile_spare     931f8689e5422804   (as make-signoff-18)
    xe_tile_160       16458fd7ff965596
    xe_top_fix        base f26fdfb168d2f2a6   eco a040181bb624e4c1
    xe_top_fix_160    base 5d9c7fe4cc1a40e4   eco 05b17ed271cc1561

The mutant runs list survivors at both tops (three of 30 and two of 20 at 137.5 MHz), in the same
RTL as release 1.5's and release 1.3's; they were not looked into here.
