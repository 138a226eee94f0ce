xe_top power 01
===============

Release 1.1's power recovery on the top, judged on the placed and the routed layout before the
whole sign-off run. The RTL change is commit 9b18e34. The top was rebuilt from synthesis with
``make synth-top top-cts`` and ``make top-power-placed``, then ``make top-eco``, in a working
clone whose tile build was copied unchanged from the release 1.0 clone, at eight threads. The
routed power is the power check of ``signoff run --only power`` on the ECO layout, and the whole
run ``make signoff-top RECORD=1``, on the files of commit 43dbf96, recorded the top's figures.

Cause
-----

The per-instance power of the top's whole run at e29883f (the layout of ``make-signoff-01``, byte
for byte) split the 70.4 mW as in the first table. The 48.7 mW of macro power that earlier records
called the SRAMs' is the four tiles at their own run's 11.6 mW and the SRAMs' 2.3 mW. Of the top's
own 21.7 mW, its 3,169 scan flops took 12.1 mW. A flop clocked at every edge took 5 to 6 uW on the
workload whether it loaded or not, against about 1 uW behind a gate. 1,180 of them had a load
enable that synthesis had built as a multiplexer feeding the output back, in the SRAM wrappers,
the deskew FIFOs' pointers and the dump path, and they held 6.6 mW while loading in 1% to 21% of
the workload's cycles.

Fix
---

* Each of those groups got a gate (``xe_clock_gate``) on the condition that loaded it, 55 gates
  in all, as the plan's section Power, Clock gating of the top lists. Synthesis gave 10,469 cells,
  from 12,402, since the feedback multiplexers went.
* The clock tree settings were left as they were. The tree builder puts a subtree under each gate
  and balances it with the free branches within its 0.2 ns bound.

Result
------

::

    Placed (make top-power-placed)     power_placed: 18727 cells, 23.659 mW without the tiles  (1.0)
    Routed (signoff --only power)      figures: power_mw=63.744                                (1.1)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 340 s

==============================  ==========  ==========  ==========  ==========
Group (mW)                      1.0 placed  1.0 routed  1.1 placed  1.1 routed
==============================  ==========  ==========  ==========  ==========
Four tiles, 11.60 each          46.39       46.39       46.39       46.39
Ten SRAMs                       2.27        2.29        2.27        2.30
Top: clock tree and gates       6.41        6.14        5.40        5.20
Top: registers                  12.00       12.10       6.77        6.91
Top: rest of the logic          2.98        3.48        2.69        2.96
Total                           70.04       70.39       63.51       63.74
==============================  ==========  ==========  ==========  ==========

The step saved 6.53 mW on the placed layouts and 6.65 mW on the routed ones, so the goal of
66.0 mW is met with 2.26 mW to spare. The 1.0 placed figure is ``make top-power-placed`` run on
that release's own placed database.

Power while the blocks stream
-----------------------------

``make power-stream`` repeats the power check on 18 to 34 us of the workload run, where every
antenna streams (``ant_tvalid`` high throughout, a deskew SRAM written in 25.8% of the cycles),
with each tile at its own power over the same window.

==============================  ==========  ==========
Group (mW)                      1.0         1.1
==============================  ==========  ==========
Four tiles, 26.13 each          104.52      104.52
Ten SRAMs                       13.28       13.32
Top: clock tree and gates       6.31        5.89
Top: registers                  14.51       10.58
Top: rest of the logic          6.70        6.12
Total                           145.33      140.43
==============================  ==========  ==========

While the blocks stream, the gated groups load 2.5 times as often as over the whole run, and the
step saves 4.9 mW there. The tile is the same in both releases. The SRAMs' access energy, 13.3 mW
here against 2.3 mW over the whole run, is most of what the top adds while streaming.

Other figures of the routed top
-------------------------------

==============================  ==========================  ==========================
Figure                          Release 1.0 (e29883f)       Release 1.1 (this run)
==============================  ==========================  ==========================
Setup, slow, func               +0.175 ns                   +0.403 ns
Hold, fast, func and shift      +0.097 ns                   +0.088 ns
Synthesized cells               12,402                      10,469
Cell area                       355,341 um2                 343,246 um2
Wire length                     2,062,773 um                2,025,130 um
``clk`` mean arrival, slow      2.450 ns                    3.198 ns
Tile clock pins, slow           1.31 to 1.36 ns             2.06 to 2.15 ns
Clock slew at registers, typ    79 ps                       96 ps
Hold buffers of the ECO         313                         307
==============================  ==========================  ==========================

The worst setup path is now the reader's lane select into the bus register (``set_lane`` to
``bus_data``). The read pointer of FIFO 0, the worst path of 1.0, lost its feedback multiplexer.
The worst hold end is again a deskew SRAM's data input (``A_DIN`` from ``write_data_q``).

The tree came out about 0.75 ns later at every sink, with 1,128 buffers against 1,077 and a depth
of 23 to 38 levels against 17 to 30. The tile clock pins now stand 0.15 to 0.25 ns over the
architecture's 1.9 ns share of the insertion. The limits hold: the latest flop of the tiles is at
the pin's arrival plus the frozen tile's own 1.2 ns, well inside 4.6 ns, and the skew and port
spread checks pass. A tile that used its whole 2.7 ns would no longer fit.

``scripts/power_table.py`` checks that the groups add up to the top's total and that the macro
power is the tiles' and the SRAMs'. Given the top's run in place of the tile's, it stopped with
"macro power 48.672 mW is not the tiles' 281.552 plus the SRAMs' 2.286".

Not checked
-----------

* The levels check of the recording run failed, as it must: the tile's whole run predates the
  changed bench files that it reads. ``make-signoff-02`` runs both levels again from a fresh clone.
* No second idea was tried. The goal was met by the first, and the tile was left unchanged.
* Why the tree builder chose a later tree was not traced to one sink. The gates' clock pins see the
  clock 0.3 to 0.7 ns before their registers, so the gated branches are not the latest.
  ``xe_top-clock-01`` later found 34 gates whose registers span more than the tree builder's
  buffer reach, and copies of them took back 0.22 ns of the 0.75 ns.
