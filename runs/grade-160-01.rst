Grade 160 01
============

The first layouts of release 1.3's 160 MHz grade, ``xe_tile_160`` and ``xe_top_160``, built in one
build folder at commits a30152c to b963d59 (the levels, constraints and flow by level), with eight
threads. Release 1.2's RTL (release 1.1's with ``eco/rtl.patch``), outlines, pins and flow
settings are kept, and only the clock changes, to 6.25 ns. This was the first of the three
attempts that the plan allows, and it closed: no RTL change, no floorplan change and no skew were
needed.

Tile
----

Synthesis for 6.25 ns gave 15,481 cells, of which 14,742 without buffers and ties (release 1.1:
13,601 synthesized), with the same 2,650 registers. Placement and routing at the same density
settings in release 1.1's outline:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (slow)
     - Hold (fast)
   * - Placement, ideal clocks
     - +1.117 ns
     - +0.275 ns
   * - Routed, the flow's extraction
     - +1.351 ns
     - +0.045 ns
   * - Sign-off's extraction (whole run)
     - +1.422 ns
     - +0.069 ns

Placed utilization 58.8% (297,177 um2 of cells), routed 60.4% (305,320 um2). The clock tree
reaches its flops between 1.018 and 1.106 ns at the slow corner (release 1.1: up to 1.208 ns).
The worst ``clk`` end is still a dump output, ``dump_lsb[14]`` at +1.421 ns, and the worst of all
the ring feedthrough at +1.446 ns, each a share of the period. The tile's whole sign-off run passed
every check but ``record``, which had no recorded figures for the new level yet.

Top
---

Synthesis at 6.25 ns with the balanced goal gave 10,760 cells (release 1.2: 10,466) and an
estimated worst slack of -0.859 ns, on the crossing from the ring's shadow registers into the
reader's ``check_*`` registers, which the layout then met with over 2 ns to spare. The speed goal
gave 10,755 cells and -0.943 ns, so the balanced goal was kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (slow)
     - Hold (fast)
   * - Placement, ideal clocks, before repair
     - -0.91 ns (``ant_tvalid[7]`` into ``s_tready``)
     - n/a
   * - Global route, the flow's estimate
     - +0.33 ns
     - n/a
   * - Routed, sign-off's extraction, before the timing ECO
     - -0.32 ns, TNS -0.92 ns, 18 ends
     - +0.08 ns
   * - After the timing ECO (sign-off, ``--only slack,electrical``)
     - +0.049 ns
     - +0.090 ns

Global routing left 850 tracks over the adjusted capacity on 310 gcell edges and none over the
real tracks, with the tightest spot under the tile row at 135% of what detailed routing can fill;
detailed routing left no violation. The timing ECO resized 24 cells for setup, added 153 hold
buffers (the margin of 0.05 ns), restored 9 port buffers on ``ant_tlast`` and ``ant_tvalid``
pins and routed 497 nets again.

Of the 35 endpoints that lay within 1.1 ns of their limit on release 1.2's top, only FIFO 4's
``rd_pointer[8]`` is within 0.3 ns at 6.25 ns (+0.224 ns). The reader's ``set_lane[1]`` into
``bus_data[37]``, release 1.2's worst at +0.647 ns, has +2.363 ns after synthesis, placement and
repair at the period; the mechanism was not traced. The ends that lead now belong to the same
groups of the plan (antenna inputs, SRAM read data into the reader and pointers, the output
stage), plus two clock gate enables. The 18 ends within
0.3 ns after the ECO:

::

    setup  clk  0.049  ant_tvalid[7]                            u_front.g_fifo[7].u_fifo.s_tready/D
    setup  clk  0.094  u_dump_usb.read_valid/Q                  u_output_stage.out_data[4]/D
    setup  clk  0.115  u_front.g_fifo[0].u_fifo.u_sram.read_data[13]/Q  u_front.u_reader.check_start/D
    setup  clk  0.122  u_front.g_fifo[4].u_fifo.u_sram.read_data[18]/Q  u_front.u_reader.check_skip/D
    setup  clk  0.136  u_front.g_fifo[2].u_fifo.rd_pointer[0]/Q        u_front.u_walsh.u_index_gate.u_cell/GATE
    ...
    setup  clk  0.289  u_front.g_fifo[2].u_fifo.rd_pointer[0]/Q        u_front.u_walsh.u_index_gate.u_cell_copy2/GATE

The worst end is an antenna input, whose 2.9 ns input delay does not shrink with the period: the
port buffer, four repeaters across to FIFO 7's control and 16 gates of ready logic, which the ECO
sized. The tree reaches the top's registers at 2.538 to 2.800 ns at the slow corner (mean 2.595 ns)
and the tile clock pins at 1.475 to 1.517 ns.

Whole run and the SRAM clock leaf
----------------------------------

The first whole sign-off run of the top failed three checks. ``levels`` failed because the tile's
run had said FAIL on its missing record, and ``exceptions`` because the shared constraints' comments
were edited while the run read them, which moved the exceptions' line numbers; both went with
runs in the right order and with no edit. ``clocks`` found a real fault::

    fail slew/func/typ_1p20V_25C: 202.98 ps (at most 150), u_front.g_fifo[4].u_fifo.in_data[4]$_DFF_P_/CLK; 2 of 3172 pins over

FIFO 4's SRAM clock pin had joined the nearest register leaf with room, ``clknet_leaf_183_clk``,
whose driver is an ``sg13g2_buf_1`` 296 um away (release 1.2's farthest was 166 um), so the wire
put 271 ps on ``A_CLK`` and 203 ps on the leaf's two flops. Sizing that buffer up in the tree stage
(``sg13g2_buf_4``) fixed the slew but moved the later repairs: the rebuilt top missed setup by
0.117 ns at the Walsh index gate's enable, from ``g_fifo[3].fill[1]``, where repair stalled at
-0.115 ns. That change was taken back. The timing ECO now sizes such a leaf instead, on the routed
layout, before its repairs (``flow/xe_top/eco_timing.tcl``; a smallest leaf buffer more than
200 um from the SRAM pin it drives). The layout up to the ECO rebuilt with the same
figures (-0.32 ns and TNS -0.92 ns before the ECO), and after it::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=6.25 setup_slack_ns=0.049308 hold_slack_ns=0.089693

Release 1.1's top has no SRAM leaf over 200 um, so the rule leaves its ECO as it was.

Whole runs
----------

Both levels' whole sign-off runs, with ``RECORD=1``, on the layouts above (the tile's at commit
5b5ee5e and the top's at 058d3ac, whose design files are those of e2bb062), one at a time at
eight threads: the tile in 21 minutes, the top in 43, of which DRC took 33::

    SIGNOFF PASS xe_tile_160: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xe_top_160: 31 passed; not applicable: frozen, rebuilt, record

    xe_top_160:  PASS  faults       12 of 12 items passed
                 PASS  goals        3 of 3 items passed
                 PASS  levels       1 of 1 items passed
                 PASS  drc          3 of 3 items passed (862 rules)
                 PASS  mutants      29 of 30 and 18 of 20 caught
    figures: bench_sets_per_cycle=1 bench_cycles=8669 synth_cells=10760 power_mw=72.395
             period_ns=6.25 setup_slack_ns=0.049308 hold_slack_ns=0.089693

Each recorded 15 or 16 figures in ``runs/signoff.csv`` (commit e2bb062), against which later
runs compare. In the same build, at commit 59f4059:

* ``make checks-160``: every own check passed. Scan shift through all 2,650 flops of the tile and
  all 13,772 of the top with its tiles; four-state reset of the RTL and the netlists; flat timing
  against the grade tile's views 0.032, 0.017 and 0.008 ns apart (limit 0.100), the tile alone
  against its views 0.002, 0.001 and 0.001 ns; clock insertion 3.051 ns from ``clk`` to any flop
  and 1.157 ns within a tile at the slow corner (limits 4.6 and 2.7 ns), skew at the tile ports
  0.286, 0.181 and 0.128 ns (limit 0.6); the deferred index search reached 3 and 4 times; the
  three RTL break cases fire on the patched RTL at 6.25 ns.
* ``make check-targets-160``: the floorplan and scan targets pass on the placed layouts (placed
  tile 58.8%, 60.8% projected; channels 29.76 um; five chains at each level).
* ``make handoff HANDOFF_RELEASE=1.3``: 26 files in ``build/handoff-1.3``, both pin orders equal
  to release 1.2's, and ``make check-model-top HANDOFF_RELEASE=1.3``: the top's views 0.006, 0.004
  and 0.002 ns from its own timing.

Not done here: a third attempt, useful skew, and a wider ECO setup margin, since the layout met
every limit.
