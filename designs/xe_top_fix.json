{
  "top": "xe_top",
  "files": [
    "build/fix/rtl/xe_sync.sv",
    "build/fix/rtl/xe_reset_sync.sv",
    "build/fix/rtl/xe_clock_gate.sv",
    "build/fix/rtl/xe_sram_256x32.sv",
    "build/fix/rtl/xe_sram_256x64.sv",
    "build/fix/rtl/xe_walsh.sv",
    "build/fix/rtl/xe_input_fifo.sv",
    "build/fix/rtl/xe_reader.sv",
    "build/fix/rtl/xe_front.sv",
    "build/fix/rtl/xe_config_sync.sv",
    "build/fix/rtl/xe_ring_top.sv",
    "build/fix/rtl/xe_dump_collector.sv",
    "build/fix/rtl/xe_output_stage.sv",
    "build/fix/rtl/xe_tile_ring.sv",
    "build/fix/rtl/xe_baseline_unit.sv",
    "build/fix/rtl/xe_tile.sv",
    "build/fix/rtl/xe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xe_tb",
    "files": [
      "build/fix/tb/xe_model.sv",
      "build/fix/tb/xe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=odd_length +seed=2",
      "+test=resets +seed=3",
      "+test=updates +seed=4",
      "+test=length_change +seed=5",
      "+test=framing +seed=6",
      "+test=ring_release +seed=7",
      "+test=header_busy +seed=8",
      "+test=stall +seed=9",
      "+test=stall_resets +seed=10",
      "+test=saved_lane0 +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fix/tb/xe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "xe_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fix/xe_top.mk",
    "sdc": [
      "constraints/xe_top_fix/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sets_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
