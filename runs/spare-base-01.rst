Spare base 01
=============

The layouts of release 1.4, ``xe_tile_spare`` and ``xe_top_spare``, built in one build folder at
eight threads from the commits 47d0645 to e7b979c, whose last one records their figures. Both take
release 1.2's netlists (13,601 tile cells, 10,466 top cells, byte for byte those of
``make-signoff-06``) and release 1.2's constraints, outlines and flow, with the spare stage after
global placement.

Spare placement
---------------

The first placement put each unit's clusters at the centres of its cells. The spare report on that
routed tile failed: the worst register, in ``g_unit[8]`` at the north-west corner, lay 249.8 um from
a cluster. The spare stage run on release 1.2's top placement left the output stage, the ring and
the Walsh generators without a cluster and the band under the tiles 216 um from one (review rows 42
to 44). The stage now moves the centres to cut the largest distance from any register, from two
starts, and keeps only the 30 um under the tile row free. With 23 clusters the top's largest
distance came to 188.9 um on its global placement, so the top has 24 (2.1% of release 1.2's cell
area):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Spare placement
     - Tile, 20 clusters
     - Top, 23 clusters
     - Top, 24 clusters
   * - Unit centres only, routed or placed
     - 249.8 um (routed)
     - 216 um (release 1.2's placement)
     - n/a
   * - Cover, before legal placement
     - 139.4 um
     - 175.2 um
     - 175.2 um from unit centres, 188.6 um from farthest registers
   * - Cover, clusters placed
     - 141.0 um
     - 188.9 um
     - 174 um at global placement, 188.0 um in the routed top

Timing ECO of the top
---------------------

The spare top came out of routing with +0.102 ns at sign-off's extraction, on the path from the
reader's ``next_length[0]`` to FIFO 4's ``rd_pointer[8]``, through a gate that drove the net across
the die in 1.75 ns. The timing ECO repairs setup below its margin only, 0.1 ns, so it left the path
as it was. With a margin of 0.4 ns for the spare top (``tools/top.mk``) it buffered that net, and
the whole run measured +0.613 ns::

    before the ECO  func slow setup clk  next_length[0] -> g_fifo[4].rd_pointer[8]   +0.103
                    func fast hold  clk  g_fifo[5].write_data_q[0] -> g_fifo[5] SRAM  +0.053
    after the ECO   func slow setup clk  next_length[1] -> g_fifo[7].rd_pointer[8]   +0.613
                    func fast hold  clk  spare_12_dff0 -> g_fifo[2].address_q[3] SCD +0.100

The full tables are ``make slack-before-eco`` and ``make slack-by-clock`` for the two levels. On
sign-off's export and extraction at the slow corner, 42 endpoints of the spare top have less than
1.1 ns and none less than 0.55 ns (release 1.2's top, timed the same way: 36 and none), the figures
that the plan's distance bound rests on.

Verdicts
--------

::

    SIGNOFF PASS xe_tile_spare: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS xe_top_spare: 31 passed; not applicable: frozen, rebuilt, record
    xe_top_spare:  PASS  faults  12 of 12 items passed
                   PASS  goals    3 of 3 items passed
                   PASS  drc      3 of 3 items passed, 2223 s

Both runs had ``RECORD=1``, so the record check wrote the figures into ``runs/signoff.csv`` and was
not applicable. A first whole run of the tile, on the layout with spares at unit centres, passed
every other check (DRC, LVS, equivalence with the spares in the chains, gatesim and mutants
included).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``xe_tile_spare``
     - ``xe_top_spare``
   * - Setup, func, slow / typical / fast
     - +1.358 / +1.525 / +1.621 ns
     - +0.613 / +2.128 / +2.627 ns
   * - Hold, fast corner
     - +0.062 ns
     - +0.098 ns
   * - Setup in shift, slow
     - +1.358 ns (the ``ring_clk`` feedthrough); ``clk`` +13.058 ns
     - +12.790 ns
   * - Power on the workload, typical corner
     - 12.02 mW (release 1.2: 11.60)
     - 65.98 mW (goal 66.0; release 1.2: 63.60): tiles 48.10, SRAMs 2.30, the top's own 15.59
   * - Power while the blocks stream (18 to 34 us)
     - 26.43 mW
     - 142.16 mW
   * - Static IR drop, whole run / streaming
     - 0.052% / 0.093% (limit 1.0%)
     - 0.079% / 0.174% (limit 2.0%)
   * - Placed cells, of which spares
     - 16,283, 400
     - 18,850, 480
   * - Cell area, of which spares
     - 299,068 um2, 5,951 um2 (1.99%)
     - 353,939 um2, 7,141 um2 (2.03%)
   * - Tile utilization
     - 57.2% placed (59.2% projected), 59.1% routed
     - n/a
   * - Clock insertion, slow
     - 1.353 ns (limit 2.7)
     - 3.334 ns from ``clk`` to any flop (limit 4.6), 1.304 ns in a tile
   * - Skew, top port flops against tile flops
     - n/a
     - 0.266 / 0.157 / 0.086 ns (limit 0.6)
   * - Scan chains
     - 644, 644, 644, 643, 115: 2,690 flops
     - 3,322, 3,321, 3,321, 3,317, 699: 13,980 flops
   * - Flat timing against the views, slow / typical / fast
     - tile alone 0.001 / 0.001 / 0.001 ns
     - 0.027 / 0.014 / 0.010 ns; top model 0.007 / 0.004 / 0.002 ns
   * - Coverage, lines / branches; mutants, all / control
     - 100% / 97.4%; 28 of 30, 17 of 20
     - 99.7% / 99.0%; 28 of 30, 18 of 20
   * - Global route
     - 1 gcell edge over the adjusted capacity, none over the real one
     - 345 edges over the adjusted capacity, none over the real one

Spare report
------------

::

    xe_tile_spare
    PASS  clusters:      20 clusters, 400 spare cells, 20 complete
    PASS  distance:      worst g_unit\[8\].u_unit.operand_a\[5\]$_DFF_P_ at 493.68 663.39, 139.4 um from spare_06;
                         mean 79.3 um, 95th percentile 119.8 um over 2650 registers; limit 200 um
    PASS  share:         1.99% (5951 of 298904 um2 of cells), limits 1.5% to 2.5%
    PASS  ties:          600 inputs on their cluster's ties, 0 on functional nets of used spares, 40 flop clocks
                         on clock nets, 80 scan pins connected, 0 floating
    PASS  routing room:  free tracks a gcell around a cluster, least 5.2 horizontal at spare_16, 4.6 vertical at spare_00
    xe_top_spare
    PASS  clusters:      24 clusters, 480 spare cells, 24 complete
    PASS  distance:      worst u_front.g_fifo\[5\].u_fifo.hold\[9\]$_DFF_P_ at 1003.44 360.99, 188.0 um from spare_18;
                         mean 83.2 um, 95th percentile 142.0 um over 3172 registers; limit 200 um
    PASS  share:         2.03% (7141 of 351141 um2 of cells), limits 1.5% to 2.5%
    PASS  ties:          720 inputs on their cluster's ties, 0 on functional nets of used spares, 48 flop clocks
                         on clock nets, 96 scan pins connected, 0 floating
    PASS  routing room:  free tracks a gcell around a cluster, least 3.5 horizontal at spare_22, 10.1 vertical at spare_18

The report failed on its bad inputs: release 1.2's routed tile (``FAIL  clusters: no complete
cluster``) and a copy of the spare tile without the inverters of its ten northern clusters
(``FAIL  distance: ... 696.4 um from spare_13``). The ``ring_clk`` clusters are ``spare_00`` by the
tile's ring and ``spare_17`` by ``u_ring_top``.

Dry runs of the metal-only ECO
------------------------------

``make eco-dry-tile`` and ``make eco-dry-top``: the script picked a net of a unit's logic with a
pair of unused spare inverters near both its ends, put the pair into it, routed the changed nets
with every other net held, and the flow wrote the variant ``eco_dry``. Sign-off against the base::

    tile: net _05826_ of g_unit[5] (_16740_/Y -> _16741_/B2), spare_09_inv0 and spare_09_inv1
    PASS  frozen  10 of 10   PASS  equiv  5 of 5   PASS  slack  39 of 39   PASS  routing  6 of 6
    cells added 0, removed 0, resized 0, moved 0; nets routed again 4
    top: net _02987_ of u_front (_10115_/Y -> _10117_/B), spare_18_inv0 and spare_18_inv1
    PASS  frozen   8 of 8    PASS  equiv  6 of 6   PASS  slack  45 of 45   PASS  routing  6 of 6
    cells added 0, removed 0, resized 0, moved 0; nets routed again 6

At the top the router first found no access to a spare's output pin with every net held, since the
top does not route on Metal1, and the script's second pass let two nearby nets give way; each moved
a few um on Metal2 and Metal3. The base layers, the supply layers and the pins are unchanged at
both levels.

Antenna inputs
--------------

``make ready-paths TOP_LEVEL=xe_top_spare``: each antenna's worst input path ends at its ready
register, at the slow corner:

====================  =====  =====  =====  =====  =====  =====  =====  =====
Antenna               0      1      2      3      4      5      6      7
====================  =====  =====  =====  =====  =====  =====  =====  =====
Slack (ns)            1.095  0.785  0.957  1.179  0.964  0.953  1.246  1.137
Cells on the path     11     10     11     10     11     10     11     10
====================  =====  =====  =====  =====  =====  =====  =====  =====

The start is ``ant_tvalid`` for every antenna but 5 and 7 (``ant_tlast``). Release 1.2 had 0.881
to 1.362 ns on the same paths.

Own checks and hand-off
-----------------------

``make checks-spare`` passed every item: four-state RTL and netlist, scan shift through every
chain of both levels, the tile's model, flat timing, clock insertion and skew, the deferred index
search, the three RTL break cases at 7.27 ns, and both outlines equal to release 1.2's.
``make check-targets-spare`` passed (utilization 57.2% placed, 59.2% projected, target 58 +- 3;
channels 29.76 um; keep-out empty). ``make handoff-1.4`` wrote 28 files with the two spare lists,
and the pin orders equal release 1.2's; ``check-model-top-1.4`` gave 0.007, 0.004 and 0.002 ns.

Time
----

At eight threads on a machine shared with another build: the tile's layout and views 3 minutes,
the top's layout with its timing ECO 6 minutes and the ECO again at 0.4 ns 3 minutes, the tile's
whole run 16 minutes, the top's 48 minutes (DRC 37 of them), the own checks 1 minute, the hand-off
and model check half a minute, the dry runs 3.6 and 4.5 minutes, the streaming power 8 minutes.

Slack by clock
--------------

The worst path of each clock and path group by mode and corner, from the whole runs (``make
slack-by-clock``) and, for the top before its timing ECO, from a run of the slack check on the routed
layout before it (``make slack-before-eco``).

.. csv-table:: xe_tile_spare: worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +1.603
   func, slow, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.358
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[7].u_unit.holding[28]$_DFF_PP0_``", +2.185
   func, slow, setup, bounded, "``rst_n``", "``u_request_reset_sync.stage1$_DFF_PN0_``", +3.211
   func, slow, hold, clk, "``bus_in[1]``", "``west_data[1]$_DFF_P_``", +0.275
   func, slow, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.233
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[1].u_unit.accumulator[60]$_DFF_PP0_``", +0.886
   func, typ, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +1.881
   func, typ, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.525
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[7].u_unit.holding[31]$_DFF_PP0_``", +4.022
   func, typ, setup, bounded, "``rst_n``", "``u_request_reset_sync.stage1$_DFF_PN0_``", +3.378
   func, typ, hold, clk, "``bus_in[1]``", "``west_data[1]$_DFF_P_``", +0.141
   func, typ, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.129
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[1].u_unit.accumulator[60]$_DFF_PP0_``", +0.505
   func, fast, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +2.038
   func, fast, setup, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +1.621
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[7].u_unit.holding[31]$_DFF_PP0_``", +5.093
   func, fast, setup, bounded, "``rst_n``", "``u_request_reset_sync.stage1$_DFF_PN0_``", +3.467
   func, fast, hold, clk, "``bus_in[1]``", "``west_data[1]$_DFF_P_``", +0.065
   func, fast, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.062
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[1].u_unit.accumulator[60]$_DFF_PP0_``", +0.302
   shift, slow, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +13.058
   shift, slow, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.358
   shift, slow, setup, bounded, "``rst_n``", "``g_unit[7].u_unit.holding[28]$_DFF_PP0_``", +15.359
   shift, slow, hold, clk, "``bus_in[1]``", "``west_data[1]$_DFF_P_``", +0.275
   shift, slow, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.233
   shift, typ, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +13.336
   shift, typ, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.525
   shift, typ, setup, bounded, "``rst_n``", "``g_unit[6].u_unit.accumulator[34]$_DFF_PP0_``", +17.113
   shift, typ, hold, clk, "``bus_in[1]``", "``west_data[1]$_DFF_P_``", +0.141
   shift, typ, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.129
   shift, fast, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +13.494
   shift, fast, setup, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +1.621
   shift, fast, setup, bounded, "``rst_n``", "``g_unit[6].u_unit.accumulator[34]$_DFF_PP0_``", +18.134
   shift, fast, hold, clk, "``bus_in[1]``", "``west_data[1]$_DFF_P_``", +0.065
   shift, fast, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.062

.. csv-table:: xe_top_spare before its timing ECO: worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``u_front.u_reader.next_length[0]$_DFF_P_``", "``u_front.g_fifo[4].u_fifo.rd_pointer[8]$_DFF_PP0_``", +0.103
   func, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.789
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[3].u_fifo.fill[6]$_DFFE_PP0P_``", +2.386
   func, slow, setup, bounded, "``u_ring_top.shadow[5]$_DFF_P_``", "``u_front.u_reader.check_mask[3]$_DFFE_PP0P_``", +0.900
   func, slow, hold, clk, "``u_dump_lsb.write_data_q[20]$_DFF_P_``", "``u_dump_lsb.u_macro``", +0.206
   func, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.308
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.u_sram.wen_q$_DFF_PP0_``", +0.853
   func, typ, setup, clk, "``ant_tvalid[1]``", "``u_front.g_fifo[1].u_fifo.s_tready$_DFF_PP0_``", +2.115
   func, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.597
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[3].u_fifo.fill[6]$_DFFE_PP0P_``", +4.222
   func, typ, setup, bounded, "``rst_n``", "``u_tile3``", +2.438
   func, typ, hold, clk, "``u_front.g_fifo[5].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[5].u_fifo.u_sram.u_macro``", +0.097
   func, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.170
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.u_sram.wen_q$_DFF_PP0_``", +0.492
   func, fast, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +2.628
   func, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.186
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[3].u_fifo.fill[6]$_DFFE_PP0P_``", +5.253
   func, fast, setup, bounded, "``rst_n``", "``u_tile3``", +2.880
   func, fast, hold, clk, "``u_front.g_fifo[5].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[5].u_fifo.u_sram.u_macro``", +0.053
   func, fast, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.098
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.u_sram.wen_q$_DFF_PP0_``", +0.302
   shift, slow, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +17.660
   shift, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.789
   shift, slow, setup, bounded, "``rst_n``", "``u_front.g_fifo[0].u_fifo.u_rd_pointer_gate.u_cell``", +13.300
   shift, slow, hold, clk, "``u_dump_lsb.write_data_q[20]$_DFF_P_``", "``u_dump_lsb.u_macro``", +0.206
   shift, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.308
   shift, typ, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +18.515
   shift, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.597
   shift, typ, setup, bounded, "``rst_n``", "``u_front.g_fifo[0].u_fifo.u_rd_pointer_gate.u_cell``", +15.977
   shift, typ, hold, clk, "``u_front.g_fifo[5].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[5].u_fifo.u_sram.u_macro``", +0.097
   shift, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.170
   shift, fast, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +18.993
   shift, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.186
   shift, fast, setup, bounded, "``rst_n``", "``u_front.g_fifo[0].u_fifo.u_rd_pointer_gate.u_cell``", +17.473
   shift, fast, hold, clk, "``u_front.g_fifo[5].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[5].u_fifo.u_sram.u_macro``", +0.053
   shift, fast, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.098

.. csv-table:: xe_top_spare: worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``u_front.u_reader.next_length[1]$_DFF_P_``", "``u_front.g_fifo[7].u_fifo.rd_pointer[8]$_DFF_PP0_``", +0.613
   func, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.790
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.u_sram.read_wait$_DFF_PP0_``", +2.440
   func, slow, setup, bounded, "``u_ring_top.shadow[5]$_DFF_P_``", "``u_front.u_reader.check_mask[3]$_DFFE_PP0P_``", +0.890
   func, slow, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[2]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.237
   func, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.308
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.u_sram.wen_q$_DFF_PP0_``", +0.851
   func, typ, setup, clk, "``ant_tvalid[1]``", "``u_front.g_fifo[1].u_fifo.s_tready$_DFF_PP0_``", +2.128
   func, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.597
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.u_sram.read_wait$_DFF_PP0_``", +4.257
   func, typ, setup, bounded, "``rst_n``", "``u_tile3``", +2.437
   func, typ, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[2]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.149
   func, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.170
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.u_sram.wen_q$_DFF_PP0_``", +0.490
   func, fast, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +2.627
   func, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.186
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.u_sram.read_wait$_DFF_PP0_``", +5.283
   func, fast, setup, bounded, "``rst_n``", "``u_tile3``", +2.880
   func, fast, hold, clk, "``spare_12_dff0``", "``u_front.g_fifo[2].u_fifo.u_sram.address_q[3]$_DFF_P_``", +0.100
   func, fast, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.098
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.u_sram.wen_q$_DFF_PP0_``", +0.301
   shift, slow, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +17.660
   shift, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.790
   shift, slow, setup, bounded, "``ring_rst_n``", "``u_ring_top.fields[75]$_DFF_PP0_``", +13.771
   shift, slow, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[2]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.237
   shift, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.308
   shift, typ, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +18.515
   shift, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.597
   shift, typ, setup, bounded, "``ring_rst_n``", "``u_ring_top.fields[75]$_DFF_PP0_``", +16.166
   shift, typ, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[2]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.149
   shift, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.170
   shift, fast, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[7]$_DFF_P_``", "``scan_out[2]``", +18.992
   shift, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.186
   shift, fast, setup, bounded, "``ring_rst_n``", "``u_ring_top.fields[75]$_DFF_PP0_``", +17.569
   shift, fast, hold, clk, "``spare_12_dff0``", "``u_front.g_fifo[2].u_fifo.u_sram.address_q[3]$_DFF_P_``", +0.100
   shift, fast, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.098
