xe_tile sign-off 01
===================

The build cache was empty, so the tile was rebuilt from the committed files with
``make views-tile NUM_CORES=6 SYNTH_THREADS=6`` on commit 367d6fa, and then judged by one whole
sign-off run (``signoff run signoff/xe_tile.toml --out build/signoff/xe_tile -j 6 --record``), which
took 15 minutes. The bench, the coverage and mutant runs and the netlist simulations read the top's
RTL and bench from the working tree at that time.

Rebuild
-------

Every stage gave the figures of ``xe_tile-route-01`` again: 13,601 cells from synthesis, 51.5%
placed utilization, the same clock arrivals after the tree and after routing, the same global route
overflow (455 tracks after the first pass, none at the end) and no detailed routing violation::

    setup wns 1.436 ns, tns 0.000 ns (slow)
    hold wns 0.037 ns, tns 0.000 ns (fast)
    clk      slow  registers 2537  min 1.186  mean 1.224  max 1.266  spread 0.080 ns
    scan chains: PASS, 2650 of 2650 flops

The detailed router's count of violations, 0, is in ``tools/logs/xe_tile-signoff-01.log``. A later rebuild of the layout with the same thread counts wrote the same DEF, byte for byte
(SHA-256 cbfb3246...). The GDS differs in its time stamps only.

Result
------

``SIGNOFF FAIL``, with 23 checks passed and bench, coverage, mutants and gatesim failed. Every layout,
timing and logic check passed::

    PASS  slack        39 of 39 items passed, 165 s
    PASS  clocks       16 of 16 items passed, 553 s
    PASS  lvs          9 of 9 items passed, 267 s
    PASS  drc          3 of 3 items passed, 894 s
    PASS  ir           2 of 2 items passed, 748 s
    FAIL  bench        11 of 12 items passed, 682 s
            fail run/test=framing,seed=6: BENCH FAIL, after: 1000000000 ERROR bench: watchdog expired in test framing
    ERROR coverage     1 of 2 items passed, 512 s
    ERROR mutants      0 of 1 items passed, 698 s
    FAIL  gatesim      0 of 16 items passed, 709 s

Slack in ns, from ``report.json``. The shift mode gives the same figures as func, because the worst
setup path is the ring's pass-through of ``ring_shift`` (40 ns in both modes) and hold does not
depend on the period.

==========  =========  =========  =========
Mode        Corner     Setup      Hold
==========  =========  =========  =========
func        slow       +1.483     +0.216
func        typical    +1.589     +0.118
func        fast       +1.651     +0.062
shift       slow       +1.483     +0.216
shift       typical    +1.589     +0.118
shift       fast       +1.651     +0.062
==========  =========  =========  =========

No slack is negative, so TNS is zero everywhere.

=============================  ==========================
Figure                         Value
=============================  ==========================
Cells placed                   15,944
Cell area                      293,795 um2
Utilization                    53.3% of 550,765 um2
Wire length                    654,704 um, 110,780 vias
Router violations, DRC         0, 0
Clock latency, skew (slow)     1.278 ns, 0.082 ns
Port register skew             0.033 ns
Clock slew                     52 ps
Power (workload)               11.65 mW
Static IR drop                 0.052% (0.62 mV), limit 1.0%
=============================  ==========================

The project's own checks on this run's netlist and parasitics passed: the scan shift through all
five chains (2,650 flops, 200 bits each) and the clock insertion from the tile's clock pin (1.387 ns
at slow, 0.863 at typical, 0.585 at fast, against 2.7 ns).

Misses
------

All four failing checks come from the top's bench and RTL, through which the tile is tested:

* The framing test stalls until the bench's watchdog at 1,000,000 ns, with the tile as RTL. The
  coverage and mutant runs stop at the same test, so they give no figure.
* The netlist runs fail on every test from random start seed1 and from all ones, where the top's
  input FIFO 0 asserts ``lost_word`` and ``lost_header`` at 4,000 ns. From seed2 the bench reads 34
  ring bits (224 up) and status bits 2 and 7 as 1 after reset, in 7 of 8 tests. Seed3 passes all 8.
  The synthesized and the final tile netlist fail alike, so the layout is not the cause.

Each stands in ``signoff/pending`` with its figure. No timing miss was left, so no ECO was needed.

Not checked
-----------

* The failing simulations were not traced further. The top's RTL and bench were being changed in
  the working tree while this run read them.
