{
  "top": "raster_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/tile_triangle.sv",
    "rtl/tile_edge.sv",
    "rtl/tile_lane.sv",
    "rtl/tile_dose_table.sv",
    "rtl/raster_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "raster_tile_tb",
    "files": [
      "tb/raster_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "plusargs": [
      "",
      "+test=mid_reset +seed=2",
      "+test=release",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/raster_tile_160",
    "sdc": [
      "constraints/raster_tile_160.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
