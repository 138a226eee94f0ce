Slack by clock 01
=================

The worst path of each clock and path group (``recovery`` for the reset's recovery checks,
``bounded`` for paths under ``set_max_delay`` alone) in each mode and corner, as
``scripts/slack_by_clock.py`` reads them from the setup and hold reports of a level's whole
sign-off run (``make slack-by-clock``; ``make slack-before-eco`` for a top before its timing ECO,
from a sign-off run of the slack check alone on that layout). The tables below are that script's
output, unedited.

Release 1.2's tile gave the same slack in ``shift`` as in ``func`` at every corner (+1.371,
+1.533, +1.625 ns). The table of its run (``make-signoff-05``) shows why: the worst end of each
corner is the feedthrough ``ring_update_in`` to ``ring_update_out``, or ``ring_shift_in`` to
``ring_shift_out``, on ``ring_clk``, which runs at 40 ns in both modes, while the worst ``clk``
end, the dump output ``dump_usb[2]``, has +1.603 ns in func and +13.058 ns in shift at the slow
corner. The shift rows were measured; the record gave one figure a mode and corner, so it could
not show which clock it came from. Release 1.2's records stand as they were.

Release 1.3's tile and top (``grade-160-01``), the top also before its timing ECO, and release
1.2's tile and top (``make-signoff-05``):

.. csv-table:: xe_tile_160: worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``g_unit[0].u_unit.holding[50]$_DFF_PP0_``", "``dump_lsb[14]``", +1.421
   func, slow, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.446
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[5].u_unit.holding[31]$_DFF_PP0_``", +1.554
   func, slow, setup, bounded, "``rst_n``", "``u_request_reset_sync.stage1$_DFF_PN0_``", +2.700
   func, slow, hold, clk, "``bus_in[46]``", "``east_data[46]$_DFF_P_``", +0.214
   func, slow, hold, ring_clk, "``ring_update_in``", "``ring_update_out``", +0.248
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[0].u_unit.accumulator[0]$_DFF_PP0_``", +0.683
   func, typ, setup, clk, "``g_unit[0].u_unit.holding[55]$_DFF_PP0_``", "``dump_lsb[19]``", +1.631
   func, typ, setup, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +1.575
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[5].u_unit.holding[31]$_DFF_PP0_``", +3.222
   func, typ, setup, bounded, "``rst_n``", "``u_request_reset_sync.stage1$_DFF_PN0_``", +2.868
   func, typ, hold, clk, "``bus_in[46]``", "``east_data[46]$_DFF_P_``", +0.127
   func, typ, hold, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +0.134
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[0].u_unit.accumulator[0]$_DFF_PP0_``", +0.395
   func, fast, setup, clk, "``g_unit[0].u_unit.holding[55]$_DFF_PP0_``", "``dump_lsb[19]``", +1.747
   func, fast, setup, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +1.646
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[5].u_unit.holding[31]$_DFF_PP0_``", +4.210
   func, fast, setup, bounded, "``rst_n``", "``u_request_reset_sync.stage1$_DFF_PN0_``", +2.957
   func, fast, hold, clk, "``scan_in[2]``", "``g_unit[0].u_unit.holding[40]$_DFF_PP0_``", +0.069
   func, fast, hold, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +0.071
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[0].u_unit.accumulator[0]$_DFF_PP0_``", +0.241
   shift, slow, setup, clk, "``g_unit[0].u_unit.holding[50]$_DFF_PP0_``", "``dump_lsb[14]``", +13.234
   shift, slow, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.446
   shift, slow, setup, bounded, "``rst_n``", "``g_unit[5].u_unit.holding[32]$_DFF_PP0_``", +15.783
   shift, slow, hold, clk, "``bus_in[46]``", "``east_data[46]$_DFF_P_``", +0.214
   shift, slow, hold, ring_clk, "``ring_update_in``", "``ring_update_out``", +0.248
   shift, typ, setup, clk, "``g_unit[0].u_unit.holding[55]$_DFF_PP0_``", "``dump_lsb[19]``", +13.443
   shift, typ, setup, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +1.575
   shift, typ, setup, bounded, "``rst_n``", "``g_unit[5].u_unit.last_select$_DFF_PP0_``", +17.352
   shift, typ, hold, clk, "``bus_in[46]``", "``east_data[46]$_DFF_P_``", +0.127
   shift, typ, hold, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +0.134
   shift, fast, setup, clk, "``g_unit[0].u_unit.holding[55]$_DFF_PP0_``", "``dump_lsb[19]``", +13.560
   shift, fast, setup, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +1.646
   shift, fast, setup, bounded, "``rst_n``", "``g_unit[5].u_unit.last_select$_DFF_PP0_``", +18.283
   shift, fast, hold, clk, "``scan_in[2]``", "``g_unit[0].u_unit.holding[40]$_DFF_PP0_``", +0.069
   shift, fast, hold, ring_clk, "``ring_shift_in``", "``ring_shift_out``", +0.071

.. csv-table:: xe_top_160 before its timing ECO: worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``u_dump_usb.read_valid$_DFF_PP0_``", "``u_output_stage.out_data[4]$_DFF_P_``", -0.317
   func, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.448
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[7].u_fifo.rd_pointer[0]$_DFFE_PP0P_``", +0.815
   func, slow, setup, bounded, "``rst_n``", "``u_tile3``", +0.815
   func, slow, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.202
   func, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.372
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.fill[5]$_DFFE_PP0P_``", +0.672
   func, typ, setup, clk, "``ant_tvalid[7]``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +1.316
   func, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.440
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[7].u_fifo.rd_pointer[0]$_DFFE_PP0P_``", +2.835
   func, typ, setup, bounded, "``rst_n``", "``u_tile3``", +1.721
   func, typ, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.126
   func, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.209
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.fill[5]$_DFFE_PP0P_``", +0.379
   func, fast, setup, clk, "``ant_tvalid[7]``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +1.959
   func, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.060
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.count[1]$_DFF_PP0_``", +3.992
   func, fast, setup, bounded, "``rst_n``", "``u_tile3``", +2.221
   func, fast, hold, clk, "``ant_tvalid[5]``", "``u_front.g_fifo[5].u_fifo.in_valid$_DFF_PP0_``", +0.065
   func, fast, hold, ring_clk, "``scan_in[4]``", "``u_tile0``", +0.101
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.fill[5]$_DFFE_PP0P_``", +0.230
   shift, slow, setup, clk, "``scan_in[0]``", "``u_tile0``", +18.442
   shift, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.448
   shift, slow, setup, bounded, "``rst_n``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +14.183
   shift, slow, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.202
   shift, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.372
   shift, typ, setup, clk, "``scan_in[0]``", "``u_tile0``", +18.965
   shift, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.440
   shift, typ, setup, bounded, "``rst_n``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +16.427
   shift, typ, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[0]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.126
   shift, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.209
   shift, fast, setup, clk, "``scan_in[0]``", "``u_tile0``", +19.255
   shift, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.060
   shift, fast, setup, bounded, "``rst_n``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +17.726
   shift, fast, hold, clk, "``ant_tvalid[5]``", "``u_front.g_fifo[5].u_fifo.in_valid$_DFF_PP0_``", +0.065
   shift, fast, hold, ring_clk, "``scan_in[4]``", "``u_tile0``", +0.101

.. csv-table:: xe_top_160: worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``ant_tvalid[7]``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +0.049
   func, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.450
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[7].u_fifo.rd_pointer[0]$_DFFE_PP0P_``", +0.815
   func, slow, setup, bounded, "``rst_n``", "``u_tile3``", +0.815
   func, slow, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[4]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.257
   func, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.374
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.fill[5]$_DFFE_PP0P_``", +0.672
   func, typ, setup, clk, "``ant_tvalid[7]``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +1.236
   func, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.441
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[7].u_fifo.rd_pointer[0]$_DFFE_PP0P_``", +2.834
   func, typ, setup, bounded, "``rst_n``", "``u_tile3``", +1.721
   func, typ, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[4]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.162
   func, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.210
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.fill[5]$_DFFE_PP0P_``", +0.378
   func, fast, setup, clk, "``ant_tvalid[7]``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +1.904
   func, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.060
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.count[1]$_DFF_PP0_``", +3.980
   func, fast, setup, bounded, "``rst_n``", "``u_tile3``", +2.221
   func, fast, hold, clk, "``ant_tuser[41]``", "``u_front.g_fifo[2].u_fifo.in_index[9]$_DFF_P_``", +0.090
   func, fast, hold, ring_clk, "``scan_in[4]``", "``u_tile0``", +0.101
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[5].u_fifo.fill[5]$_DFFE_PP0P_``", +0.230
   shift, slow, setup, clk, "``scan_in[0]``", "``u_tile0``", +18.441
   shift, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.450
   shift, slow, setup, bounded, "``rst_n``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +14.181
   shift, slow, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[4]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.257
   shift, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.374
   shift, typ, setup, clk, "``scan_in[0]``", "``u_tile0``", +18.964
   shift, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.441
   shift, typ, setup, bounded, "``rst_n``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +16.425
   shift, typ, hold, clk, "``u_front.g_fifo[0].u_fifo.u_sram.write_data_q[4]$_DFF_P_``", "``u_front.g_fifo[0].u_fifo.u_sram.u_macro``", +0.162
   shift, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.210
   shift, fast, setup, clk, "``scan_in[0]``", "``u_tile0``", +19.254
   shift, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.060
   shift, fast, setup, bounded, "``rst_n``", "``u_front.g_fifo[7].u_fifo.s_tready$_DFF_PP0_``", +17.725
   shift, fast, hold, clk, "``ant_tuser[41]``", "``u_front.g_fifo[2].u_fifo.in_index[9]$_DFF_P_``", +0.090
   shift, fast, hold, ring_clk, "``scan_in[4]``", "``u_tile0``", +0.101

.. csv-table:: xe_tile (releases 1.1 and 1.2): worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +1.603
   func, slow, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.371
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[5].u_unit.holding[4]$_DFF_PP0_``", +1.926
   func, slow, setup, bounded, "``rst_n``", "``u_reset_sync.stage1$_DFF_PN0_``", +3.095
   func, slow, hold, clk, "``scan_in[0]``", "``u_reset_sync.stage1$_DFF_PN0_``", +0.215
   func, slow, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.203
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[1].u_unit.holding[24]$_DFF_PP0_``", +0.785
   func, typ, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +1.883
   func, typ, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.533
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[5].u_unit.holding[4]$_DFF_PP0_``", +3.886
   func, typ, setup, bounded, "``rst_n``", "``u_reset_sync.stage1$_DFF_PN0_``", +3.309
   func, typ, hold, clk, "``scan_in[0]``", "``u_reset_sync.stage1$_DFF_PN0_``", +0.119
   func, typ, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.128
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[1].u_unit.holding[24]$_DFF_PP0_``", +0.448
   func, fast, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +2.044
   func, fast, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.625
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[5].u_unit.holding[4]$_DFF_PP0_``", +5.030
   func, fast, setup, bounded, "``rst_n``", "``u_reset_sync.stage1$_DFF_PN0_``", +3.426
   func, fast, hold, clk, "``scan_in[3]``", "``g_unit[0].u_unit.holding[61]$_DFF_PP0_``", +0.055
   func, fast, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.075
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``g_unit[1].u_unit.holding[24]$_DFF_PP0_``", +0.267
   shift, slow, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +13.058
   shift, slow, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.371
   shift, slow, setup, bounded, "``rst_n``", "``g_unit[5].u_unit.holding[4]$_DFF_PP0_``", +14.979
   shift, slow, hold, clk, "``scan_in[0]``", "``u_reset_sync.stage1$_DFF_PN0_``", +0.215
   shift, slow, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.203
   shift, typ, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +13.338
   shift, typ, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.533
   shift, typ, setup, bounded, "``rst_n``", "``g_unit[5].u_unit.holding[4]$_DFF_PP0_``", +16.899
   shift, typ, hold, clk, "``scan_in[0]``", "``u_reset_sync.stage1$_DFF_PN0_``", +0.119
   shift, typ, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.128
   shift, fast, setup, clk, "``g_unit[0].u_unit.holding[2]$_DFF_PP0_``", "``dump_usb[2]``", +13.499
   shift, fast, setup, ring_clk, "``ring_update_in``", "``ring_update_out``", +1.625
   shift, fast, setup, bounded, "``rst_n``", "``g_unit[5].u_unit.holding[4]$_DFF_PP0_``", +18.020
   shift, fast, hold, clk, "``scan_in[3]``", "``g_unit[0].u_unit.holding[61]$_DFF_PP0_``", +0.055
   shift, fast, hold, ring_clk, "``scan_in[4]``", "``u_ring_reset_sync.stage1$_DFF_PN0_``", +0.075

.. csv-table:: xe_top_stall (release 1.2): worst path of each group by mode and corner
   :header: "Mode", "Corner", "Check", "Group", "Start", "End", "Slack (ns)"

   func, slow, setup, clk, "``u_front.u_reader.set_lane[1]$_DFF_PP0_``", "``u_front.bus_data[37]$_DFF_P_``", +0.647
   func, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.934
   func, slow, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[4].u_fifo.complete_packets[7]$_DFFE_PP0P_``", +1.272
   func, slow, setup, bounded, "``rst_n``", "``u_tile3``", +0.794
   func, slow, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[28]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.259
   func, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.368
   func, slow, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.u_reader.block_reading$_DFFE_PP0P_``", +0.718
   func, typ, setup, clk, "``u_front.bus_data[79]$_DFF_P_``", "``scan_out[3]``", +2.160
   func, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.720
   func, typ, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.u_sram.wen_q$_DFF_PP0_``", +3.492
   func, typ, setup, bounded, "``rst_n``", "``u_tile3``", +1.907
   func, typ, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[28]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.164
   func, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.205
   func, typ, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.u_reader.block_reading$_DFFE_PP0P_``", +0.429
   func, fast, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[6]$_DFF_P_``", "``scan_out[2]``", +2.544
   func, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.283
   func, fast, setup, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.g_fifo[0].u_fifo.u_sram.wen_q$_DFF_PP0_``", +4.727
   func, fast, setup, bounded, "``rst_n``", "``u_tile3``", +2.520
   func, fast, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.ren_q$_DFF_PP0_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.094
   func, fast, hold, ring_clk, "``scan_in[4]``", "``u_tile0``", +0.117
   func, fast, hold, recovery, "``u_reset_sync.stage2$_DFF_PN0_``", "``u_front.u_reader.block_reading$_DFFE_PP0P_``", +0.278
   shift, slow, setup, clk, "``u_front.bus_data[79]$_DFF_P_``", "``scan_out[3]``", +17.613
   shift, slow, setup, ring_clk, "``ring_shift``", "``u_tile3``", +12.934
   shift, slow, setup, bounded, "``rst_n``", "``u_front.g_fifo[0].u_fifo.u_fill_gate.u_cell``", +12.423
   shift, slow, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[28]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.259
   shift, slow, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.368
   shift, typ, setup, clk, "``u_front.bus_data[79]$_DFF_P_``", "``scan_out[3]``", +18.525
   shift, typ, setup, ring_clk, "``ring_shift``", "``u_tile3``", +15.720
   shift, typ, setup, bounded, "``rst_n``", "``u_front.g_fifo[4].u_fifo.complete_packets[7]$_DFFE_PP0P_``", +15.353
   shift, typ, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.write_data_q[28]$_DFF_P_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.164
   shift, typ, hold, ring_clk, "``ring_in``", "``u_ring_top.fields[104]$_DFF_PP0_``", +0.205
   shift, fast, setup, clk, "``u_front.g_fifo[4].u_fifo.pending_header[6]$_DFF_P_``", "``scan_out[2]``", +18.909
   shift, fast, setup, ring_clk, "``ring_shift``", "``u_tile3``", +17.283
   shift, fast, setup, bounded, "``rst_n``", "``u_front.g_fifo[0].u_fifo.u_fill_gate.u_cell``", +17.018
   shift, fast, hold, clk, "``u_front.g_fifo[1].u_fifo.u_sram.ren_q$_DFF_PP0_``", "``u_front.g_fifo[1].u_fifo.u_sram.u_macro``", +0.094
   shift, fast, hold, ring_clk, "``scan_in[4]``", "``u_tile0``", +0.117

