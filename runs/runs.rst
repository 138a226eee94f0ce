Runs
====

====================  =======  =========  ========  ========  ==========  ===========  =====  ==========  ====================================
Run                   Level    Stage      WNS (ns)  TNS (ns)  Hold (ns)   Overflow     DRC    Area (um2)  Commit, notes
====================  =======  =========  ========  ========  ==========  ===========  =====  ==========  ====================================
xe_tile-place-01      xe_tile  placement  +1.405    0.000     +0.286      0.100        n/a    283,571     4da016b with working-tree RTL; slow
                                                              (ideal)     (placement)                     corner, scan flops, 32 clock gates
xe_tile-route-01      xe_tile  route      +1.436    0.000     +0.037      0 tracks     0      293,795     8fab665 with working-tree flow files;
                                                                                                          routed, flow extraction
xe_tile-signoff-01    xe_tile  sign-off   +1.483    0.000     +0.062      0 tracks     0      293,795     367d6fa, rebuilt from an empty cache;
                                                                                                          FAIL on bench, coverage, mutants and
                                                                                                          gatesim, all else passed
xe_tile-views-01      xe_tile  views      +1.483    0.000     +0.062      n/a          n/a    293,795     e3732ec; views on sign-off's SPEF,
                                                                                                          reset arcs without latency, model
                                                                                                          check 0.001 ns at every corner
xe_tile-signoff-02    xe_tile  sign-off   +1.483    0.000     +0.062      0 tracks     0      293,795     ea1aae4, layout of signoff-01; OPEN,
                                                                                                          only gatesim open (top's RTL)
xe_top-synth-01       xe_top   synthesis  -0.010    -0.103    n/a         n/a          n/a    240,286     4da016b with working-tree RTL; tiles
                                                                                                          as black boxes, before repair
xe_top-place-01       xe_top   placement  +0.910    0.000     n/a         0.099        n/a    295,011     4da016b with working-tree RTL; stand-in
                                                                          (placement)                     tiles, no timing repair, 127% at the
                                                                                                          offset channel
xe_top-place-02       xe_top   placement  +1.460    0.000     n/a         0.100        n/a    297,748     as 01 with a straight 60.48 um channel
                                                                          (placement)                     and the post-place timing repair
xe_top-place-03       xe_top   placement  +1.020    0.000     n/a         0.099        n/a    274,207     4da016b with working-tree RTL, synth-top
                                                                          (placement)                     netlist; stand-in tiles at the tile
                                                                                                          floorplan size, die 1,711.50 um tall
xe_top-grt-01         xe_top   global     +0.45     0.000     +0.10       2,150 over   n/a    362,746     367d6fa with working-tree RTL; stand-in
                               route                          (margin)    adjusted,                       tiles, first global route, stage
                                                                          0 real                          stamps; not detail-routed
ci-01                 xe_tile  CI         +1.406    0.000     +0.286      0.100        n/a    283,823     25a04ee, fresh clone, empty HOME;
                                                              (ideal)     (placement)                     620 s; tile bench fails on a stale
                                                                                                          pending row, all else passed
xe_top-route-01       xe_top   route,     +0.581    0.000     +0.075      4,499 over   0      355,862     1070b1d with working-tree RTL; hardened
                               ECO                                        adjusted,                       tile views; sign-off slack before the
                                                                          0 real                          ECO -0.208 ns, after it as given
xe_top-gatesim-01     xe_top   netlist    -0.442    -4.371    n/a         n/a          n/a    242,626     d818f14 with working-tree bench; ring
                               sim        (synth)   (synth)                                               gates open in reset, assertions wait
                                                                                                          for reset; top and tile gatesim pass
xe_top-bench-01       xe_top   bench      n/a       n/a       n/a         n/a          n/a    n/a         948f7a5; 8 of 8 runs pass, lines
                                                                                                          99.2%, branches 99.0%, mutants 27 of
                                                                                                          30 and 17 of 20, tile 26 and 17
xe_top-route-02       xe_top   route,     +0.342    0.000     +0.015      2,596 over   0      357,780     103caf3, RTL as bb990c7; clean build;
                               ECO                                        adjusted,                       reader path -0.442 in synthesis,
                                                                          0 real                          +1.285 at sign-off; before the ECO
                                                                                                          +0.356 and 3 capacitance misses
xe_top-signoff-01     xe_top   sign-off   +0.450    0.000     +0.046      0 real       open   356,820     3db16d5 with working-tree RTL; ECO layout;
                                                                                                          fails equiv/rtl on 5 scan pins, levels;
                                                                                                          LVS error, DRC unfinished
xe_tile-route-02      xe_tile  route      +1.371    0.000     +0.055      0 tracks     0      293,330     b58b9a5 with the outline of 512.64 x
                                                                                                          1,013.04 um; 58.0% routed; sign-off
                                                                                                          slack, electrical and clocks only
xe_top-route-03       xe_top   route,     +0.318    0.000     +0.099      679 over     0      351,587     b58b9a5, top on the xe_tile-route-02 tile,
                               ECO                                        adjusted,                       after the ECO; channels 29.76 um; sign-off
                                                                          0 real                          slack and electrical only
xe_tile-signoff-03    xe_tile  sign-off   +1.371    0.000     +0.055      0 tracks     0      293,330     91b2dbb, RTL of the freeze; frozen
                                                                                                          outline, 58.0%; SIGNOFF PASS, 27
                                                                                                          checks
ci-02                 both     CI         n/a       n/a       n/a         n/a          n/a    n/a         2b245b3, fresh clone, empty HOME;
                                                                                                          1,261 s at 3 threads, 10 of 10 steps,
                                                                                                          with coverage and mutants
xe_top-signoff-02     xe_top   sign-off   +0.318    0.000     +0.099      0 real       0      351,587     91b2dbb, RTL of the freeze; frozen tile;
                                                                                                          SIGNOFF OPEN, 29 checks, equiv and rtl
                                                                                                          open on five rewired scan pins
ci-03                 both     CI         n/a       n/a       n/a         n/a          n/a    n/a         314014e, fresh clone, empty HOME;
                                                                                                          1,143 s at 4 threads, 10 of 10 steps
xe_top-route-04       xe_top   route,     +0.175    0.000     +0.097      672 over     0      355,341     56a321e in the clone of route-03; tiles'
                               ECO,                                       adjusted,                       chains first, hold margin 0.05 ns in the
                               sign-off                                   0 real                          ECO; SIGNOFF PASS, 32 checks (421ac77)
make-signoff-01       both     build and  +0.175    0.000     +0.097      0 real       0      355,341     cda9395, fresh clone, empty build/;
                               sign-off   (top)               (top)                                       SIGNOFF PASS at both levels, own checks
                                                                                                          and hand-off pass, 57 min 38 s
ci-04                 both     CI         n/a       n/a       n/a         n/a          n/a    n/a         e29883f, fresh clone, empty HOME;
                                                                                                          1,178 s at 4 threads, 10 of 10 steps,
                                                                                                          beside the release runs
release-01            both     release    +0.175    0.000     +0.097      0 real       0      355,341     e29883f, top rebuilt byte for byte;
                               sign-off   (top)               (top)                                       --release SIGNOFF PASS at both levels,
                                                                                                          checks-bad, hand-off, strict antennas
xe_top-power-01       xe_top   power,     +0.403    0.000     +0.088      859 over     0      343,246     43dbf96 files; 55 clock gates; 63.74 mW
                               sign-off                                   adjusted,                       routed, 63.51 placed (1.0: 70.39, 70.04);
                                                                          0 real                          whole run FAIL on levels only (tile run
                                                                                                          predates the bench files); recorded
ci-05                 both     CI         n/a       n/a       n/a         n/a          n/a    n/a         7d6039b, fresh clone, empty HOME;
                                                                                                          1,098 s at 4 threads, 10 of 10 steps,
                                                                                                          beside make-signoff-02
make-signoff-02       both     build and  +0.403    0.000     +0.088      859 over     0      343,246     7d6039b, fresh clone, empty build/;
                               sign-off   (top)               (top)       adjusted,                       SIGNOFF PASS at both levels, record
                                                                          0 real                          compared, power goal met, own checks
                                                                                                          and hand-off pass, 61 min 24 s
release-02            both     release    +0.403    0.000     +0.088      859 over     0      343,246     7d6039b, build of make-signoff-02;
                               sign-off   (top)               (top)       adjusted,                       --release SIGNOFF PASS at both levels,
                                                                          0 real                          590 DRC rules, 25 min 53 s
xe_top-clock-01       xe_top   clock      +0.647    0.000     +0.094      745 over     0      341,626     3c55b67 files, empty build/; 73 clock
                               tree,                                      adjusted,                       gate copies; tile pins 1.88-1.90 ns;
                               sign-off                                   0 real                          63.59 mW routed, 63.38 placed; recorded
ci-06                 both     CI         n/a       n/a       n/a         n/a          n/a    n/a         ebc2f3c, fresh clone, empty HOME;
                                                                                                          878 s at 4 threads, 10 of 10 steps,
                                                                                                          beside make-signoff-03
make-signoff-03       both     build and  +0.647    0.000     +0.094      745 over     0      341,626     ebc2f3c, fresh clone, empty build/;
                               sign-off   (top)               (top)       adjusted,                       SIGNOFF PASS at both levels, record
                                                                          0 real                          compared, power goal met, own checks
                                                                                                          and hand-off pass, 42 min 23 s
release-03            both     release    +0.647    0.000     +0.094      745 over     0      341,626     ebc2f3c, build of make-signoff-03;
                               sign-off   (top)               (top)       adjusted,                       --release SIGNOFF PASS at both levels,
                                                                          0 real                          590 DRC rules, 21 min 44 s; stream 140.26 mW
power-stream-01       both     power,     n/a       n/a       n/a         n/a          n/a    n/a         ebc2f3c, build of make-signoff-03; 18
                               IR drop                                                                    to 34 us: tile 26.13 mW, 0.088% drop,
                                                                                                          top 140.26 mW, 0.172% (limits 1.0 and
                                                                                                          2.0%); 6 min 31 s at 2 threads
antenna-strict-01     xe_top   strict     n/a       n/a       n/a         n/a          n/a    n/a         ebc2f3c, top GDS of make-signoff-03;
                               antenna                                                                    0 markers in 31 rules, worst ratio
                               deck                                                                       199.5 of 200 (net5083, Metal4); 13 min
                                                                                                          20 s at 4 threads
xe_top-stall-01       xe_top   ECO,       +0.647    0.000     +0.094      n/a          0      341,887     3e6916c to 5bc739c, layout of
                               sign-off                                                                   make-signoff-03; 9 cells added, 1
                                                                                                          removed, 48 nets rerouted; whole run
                                                                                                          SIGNOFF PASS (32 checks), recorded
antenna-strict-02     xe_top   strict     n/a       n/a       n/a         n/a          n/a    n/a         5bc739c, release 1.2 top GDS; 0
                               antenna                                                                    markers, worst 199.5 (unchanged net),
                               deck                                                                       81.1 on the ECO's nets; 12 min 5 s
power-stream-02       all      power,     n/a       n/a       n/a         n/a          n/a    n/a         5bc739c, with release 1.2's top;
                               IR drop                                                                    18 to 34 us: top 1.2 140.27 mW,
                                                                                                          0.172% (limit 2.0%); tile and top 1.1
                                                                                                          as power-stream-01; 10 min at 4 threads
make-signoff-04       all      build and  +0.647    0.000     +0.094      745 over     0      341,887     5bc739c, fresh clone: SIGNOFF PASS
                               sign-off   (tops)              (tops)      adjusted,                       xe_tile, xe_top and xe_top_stall, records
                                                                          0 real                          compared; ECO 9 added, 1 removed, 48
                                                                                                          nets; own checks and hand-off pass, 62 min
ci-07                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         47bad11, fresh clone, empty HOME, 4
                                                                                                          threads a step: 10 of 10 in 652 s, with
                                                                                                          release 1.2's bench
release-04            xe_top   release    +0.647    0.000     +0.094      n/a          0      341,887     5bc739c, build of make-signoff-04;
                      _stall   sign-off                                                                   --release SIGNOFF PASS, 33 checks, 8 min
                                                                                                          17 s
make-signoff-05       all      build and  +0.647    0.000     +0.094      745 over     0      341,887     e56fb7a, fresh clone on a new machine:
                               sign-off   (tops)              (tops)      adjusted,                       SIGNOFF PASS at all three levels, every
                                                                          0 real                          figure as make-signoff-04; 103 min
                                                                                                          beside ci-08
ci-08                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         e56fb7a, fresh clone, empty HOME, 4
                                                                                                          threads a step beside make-signoff-05:
                                                                                                          10 of 10 in 1,116 s
grade-160-01          xe_tile  layout,    +1.422    0.000     +0.069      0 tracks     0      305,320     5b5ee5e; first layouts of release 1.3
                      _160     sign-off                                                                   at 6.25 ns, no RTL change; SIGNOFF PASS
                                                                                                          with RECORD=1, 60.4% routed
grade-160-01          xe_top   layout,    +0.049    0.000     +0.090      850 over     0      345,469     058d3ac; before the ECO -0.32 ns; SRAM
                      _160     ECO,                                       adjusted,                       clock leaf sized in the ECO; SIGNOFF
                               sign-off                                   0 real                          PASS with RECORD=1, 72.40 mW, faults 12
slack-by-clock-01     all      reports    n/a       n/a       n/a         n/a          n/a    n/a         59f4059; worst path of each clock and
                                                                                                          group by mode and corner, the grade and
                                                                                                          release 1.2
power-stream-03       grade    power, IR  n/a       n/a       n/a         n/a          n/a    n/a         59f4059; tile 31.90 mW 0.122%, top
                                                                                                          168.01 mW 0.210% while streaming
antenna-strict-03     tops     strict     n/a       n/a       n/a         n/a          0      n/a         release 1.2 worst 199.5, 81.1 on the
                               antenna                                                                    ECO's 48 nets; release 1.3 worst 199.3
ci-09                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         f79526a, fresh clone, empty HOME, 4
                                                                                                          threads a step, loaded machine: 10 of 10
                                                                                                          in 1,334 s, grade bench at 6.25 ns
make-signoff-06       all      build and  +0.049    0.000     +0.090      n/a          0      345,469     e2bb062, fresh clone: SIGNOFF PASS at all
                               sign-off   (grade)             (grade)                                     five levels, records compared; grade
                                                                                                          top 72.40 mW, faults 12 of 12
release-05            xe_tile  release    +0.049    0.000     +0.090      n/a          0      345,469     e2bb062, build of make-signoff-06;
                      _160,    sign-off   (top)               (top)                                       --release SIGNOFF PASS at both grade
                      xe_top                                                                              levels, 590 DRC rules, 11 and 29 min
                      _160
spare-base-01         xe_tile  layout,    +1.358    0.000     +0.062      0 real       0      299,068     e7b979c; release 1.4 with 20 spare
                      _spare   sign-off                                                                   clusters, 139.4 um worst distance;
                                                                                                          SIGNOFF PASS with RECORD=1, 59.1% routed
spare-base-01         xe_top   layout,    +0.613    0.000     +0.098      345 over     0      353,939     e7b979c; 24 clusters, 188.0 um; ECO
                      _spare   ECO,                                       adjusted,                       setup margin 0.4 ns (+0.103 before);
                               sign-off                                   0 real                          SIGNOFF PASS with RECORD=1, 65.98 mW,
                                                                                                          faults 12; dry runs pass at both levels
make-signoff-07       1.1,     build and  +0.647    0.000     +0.094      n/a          0      341,887     033532d, fresh clone, make signoff-1.2:
                      1.2      sign-off   (tops)              (tops)                                      SIGNOFF PASS xe_tile, xe_top,
                                                                                                          xe_top_stall, records compared, own
                                                                                                          checks, hand-off; 115 min
make-signoff-08       1.4      build and  +0.613    0.000     +0.098      n/a          0      353,939     ee72ff6, fresh clone, make signoff:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at both spare levels,
                                                                                                          records compared, own checks, spare
                                                                                                          report, hand-off, dry runs; 81 min
release-06            xe_tile  release    +0.613    0.000     +0.098      n/a          0      353,939     build of spare-base-01, layouts equal
                      _spare,  sign-off   (top)               (top)                                       to make-signoff-08's: --release SIGNOFF
                      xe_top                                                                              PASS at both levels, 22 and 41 min
                      _spare
make-signoff-09       1.3      build and  +0.049    0.000     +0.090      n/a          0      345,469     ee72ff6, fresh clone, make signoff-1.3:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at both grade levels,
                                                                                                          records compared, own checks, hand-off;
                                                                                                          77 min
ci-10                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         0575388, fresh clone, empty HOME, 4
                                                                                                          threads a step, idle machine: 10 of 10
                                                                                                          in 1,052 s, spare configurations and
                                                                                                          outlines added
ci-11                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         9708584, fresh clone, empty HOME, 4
                                                                                                          threads a step: 10 of 10 in 1,106 s
                                                                                                          after the stamp race that failed CI
                                                                                                          once on b34a107 was fixed
spare-register-01     xe_tile  metal-     +1.358    0.000     +0.062      n/a          0      n/a         6032b0c, dev build of spare-base-01: a
                      _spare,  only ECO   (tile)              (tile)                                      spare register copies a baseline unit's
                      xe_top   dry run    +0.613              +0.098                                      (reset joined) and an output-stage
                      _spare              (top)               (top)                                       register, clock pin moved; frozen,
                                                                                                          equiv, routing, slack PASS
ci-12                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         e95833e, fresh clone, empty HOME, 4
                                                                                                          threads a step: 10 of 10 in 1,102 s
make-signoff-10       1.4      build and  +0.613    0.000     +0.098      n/a          0      353,939     58d185d, fresh clone, make signoff:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at both spare levels,
                                                                                                          records compared, inverter and register
                                                                                                          dry runs, own checks, hand-off; 77 min
make-signoff-11       1.4      build and  +0.613    0.000     +0.098      n/a          0      353,939     057eb53, fresh clone, make
                               sign-off   (top)               (top)                                       signoff-1.4: SIGNOFF PASS at both spare
                                                                                                          levels, records compared, dry runs, own
                                                                                                          checks, hand-off; 77 min
synth-name-01         xe_tile  synthesis  n/a       n/a       n/a         n/a          n/a    n/a         ef0d02c, scratch folders: 15,503
                      _spare,                                                                             cells from a constraint file that
                      xe_top                                                                              synthesis could not read in full,
                      _spare                                                                              13,601 with the shared func.sdc; the
                                                                                                          level name does not enter
clear-01              xe_top   metal-     +0.613    0.000     +0.098      n/a          n/a    353,939     f7d74f9 to c1de6e0, dev build: 6
                      _clear   only fix                                                                   spares, 17 nets routed again, Metal1
                                                                                                          to Metal4 and Via1 to Via3 changed;
                                                                                                          frozen, equiv, routing, slack PASS;
                                                                                                          power 65.98 mW
make-signoff-12       1.5      build and  +0.613    0.000     +0.098      n/a          0      353,939     c1de6e0, fresh clone, make signoff:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at xe_tile_spare and
                                                                                                          xe_top_clear, records compared, 15
                                                                                                          of 15 faults; exit 2, hand-off
                                                                                                          lacked the tile's spare list (fixed
                                                                                                          in 03c4e38)
make-signoff-13       1.5      build and  +0.613    0.000     +0.098      n/a          0      353,939     03c4e38, fresh clone, make signoff:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at both levels, records
                                                                                                          compared; exit 2, hand-off cut by a
                                                                                                          comma in a make conditional (fixed
                                                                                                          in 00a2d5c)
make-signoff-14       1.2      build and  n/a       n/a       n/a         n/a          0      n/a         03c4e38, fresh clone, make
                               sign-off                                                                   signoff-1.2: SIGNOFF PASS at
                                                                                                          xe_tile, xe_top, xe_top_stall; exit
                                                                                                          2 at the hand-off as make-signoff-13
make-signoff-15       1.5      build and  +0.613    0.000     +0.098      n/a          0      353,939     00a2d5c, fresh clone, make signoff:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at xe_tile_spare and
                                                                                                          xe_top_clear, records compared, 15
                                                                                                          of 15 faults, every step passed; 34
                                                                                                          min
make-signoff-16       1.2      build and  n/a       n/a       n/a         n/a          0      n/a         00a2d5c, fresh clone, make
                               sign-off                                                                   signoff-1.2: SIGNOFF PASS at three
                                                                                                          levels, records compared, every step
                                                                                                          passed; 40 min
make-signoff-17       1.3      build and  n/a       n/a       n/a         n/a          0      n/a         00a2d5c, fresh clone, make
                               sign-off                                                                   signoff-1.3: SIGNOFF PASS at both
                                                                                                          grade levels, records compared,
                                                                                                          every step passed; 30 min
release-07            xe_top   release    +0.613    0.000     +0.098      n/a          0      353,939     00a2d5c, build of make-signoff-15:
                      _clear                                                                              --release SIGNOFF PASS, lock
                                                                                                          compared; 15 min
ci-13                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         00a2d5c, fresh clone, empty HOME, 4
                                                                                                          threads a step: 10 of 10 in 628 s
                                                                                                          with release 1.5's bench
handoff-01            xe_top   hand-off   +0.613    0.000     +0.098      n/a          0      353,939     00a2d5c, build of make-signoff-15:
                      _spare,                                                                             xe_top_spare whole run SIGNOFF PASS,
                      xe_top                                                                              hand-offs 1.4 and 1.5, tile's 13
                      _clear                                                                              files equal by SHA-256; power groups
                                                                                                          side by side
make-signoff-18       1.4      build and  +0.613    0.000     +0.098      n/a          0      353,939     533d514, fresh clone, make
                               sign-off   (top)               (top)                                       signoff-1.4: SIGNOFF PASS at both spare
                                                                                                          levels, records compared, dry runs, own
                                                                                                          checks, hand-off; 33 min
make-signoff-19       1.2 to   build,     +0.613    0.000     +0.098      n/a          0      353,939     7580f25 and 97d1199, build of
                      1.5      sign-off   (top)               (top)                                       make-signoff-18: signoff-1.2, -1.3,
                               and hand-                                                                  signoff (exit 2 at the tile
                               off                                                                        comparison, fixed in 97d1199, then
                                                                                                          exit 0), make handoff of all four
                                                                                                          releases, power by group while
                                                                                                          streaming
ci-14                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         97d1199, fresh clone, empty HOME, 4
                                                                                                          threads a step: 10 of 10 in 612 s
make-signoff-20       1.5      build and  +0.613    0.000     +0.098      n/a          0      353,939     97d1199, fresh clone, make signoff:
                               sign-off   (top)               (top)                                       SIGNOFF PASS at xe_tile_spare and
                                                                                                          xe_top_clear, records compared, 15
                                                                                                          of 15 faults, every step passed; 44
                                                                                                          min
make-signoff-21       1.3      build and  n/a       n/a       n/a         n/a          0      n/a         9e0959a, fresh clone, make
                               sign-off                                                                   signoff-1.3: SIGNOFF PASS at both
                                                                                                          grade levels, records compared,
                                                                                                          every step passed; 32 min
fix-01                1.6      layout     +0.382    0.000     +0.088      n/a          n/a    n/a         d0821ba to 5622c76, dev build: faults in
                                                                                                          the released tops, first and second
                                                                                                          layouts, slack runs, checks, spare misses
make-signoff-22       1.6      build and  +0.382    0.000     +0.086      n/a          0      343,631     d5962d5 to 5622c76, fresh clone: SIGNOFF
                                                                                                          PASS at both tiles and both tops, tops
                                                                                                          recorded; flat-timing, spare and 160 model
                                                                                                          checks failed
ci-15                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         5622c76, fresh clone, empty HOME: 10 of
                                                                                                          10 in 1,286 s
fix-02                1.6      layout     +0.427    0.000     +0.088      n/a          n/a    n/a         ea3d0ad to 75f69f4, dev build: tiles'
                                                                                                          ring_rst_n timed as ring_clk path, new
                                                                                                          layouts, every own check passed
make-signoff-23       1.6      build and  +0.012    0.000     +0.088      n/a          0      342,239     75f69f4, fresh clone: SIGNOFF PASS at
                               sign-off                                                                   four levels, tops recorded, every step
                                                                                                          passed; 77 min
ci-16                 all      CI         n/a       n/a       n/a         n/a          n/a    n/a         a011e70, fresh clone, empty HOME: 10 of
                                                                                                          10 in 840 s
make-signoff-24       1.6      build and  +0.012    0.000     +0.088      n/a          0      342,239     73fd316, fresh clone: SIGNOFF PASS at
                               sign-off                                                                   four levels, records compared, every
                                                                                                          step passed; 70 min
release-08            1.6      release    +0.427    0.000     +0.088      n/a          0      345,324     73fd316, build of make-signoff-24:
                               run                                                                        --release SIGNOFF PASS at both tops
====================  =======  =========  ========  ========  ==========  ===========  =====  ==========  ====================================
