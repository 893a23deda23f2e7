{
  "top": "palmira_rast",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/tile_triangle.sv",
    "rtl/tile_edge.sv",
    "rtl/tile_lane.sv",
    "rtl/tile_dose_table.sv",
    "rtl/raster_tile.sv",
    "rtl/record_queue.sv",
    "rtl/record_decoder.sv",
    "rtl/slope_reciprocal.sv",
    "rtl/trapezoid_fifo.sv",
    "rtl/row_feeder.sv",
    "rtl/drain_fifo.sv",
    "rtl/merge_slice.sv",
    "rtl/drain_engine.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/palmira_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palmira_rast_tb",
    "files": [
      "tb/palmira_port_checks.sv",
      "tb/palmira_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=directed",
      "+test=tables",
      "+test=random +seed=1",
      "+test=stalls +seed=2",
      "+test=workload",
      "+test=compute_reset +seed=3",
      "+test=apb_reset +seed=4",
      "+test=table_hazards +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=bmp_stalls +seed=7",
      "+test=snapshot_reset +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "raster_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/palmira_rast_160",
    "sdc": [
      "constraints/palmira_rast_160.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
