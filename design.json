{
  "top": "pampero_ldc",
  "files": [
    "rtl/ldc_bank_address.sv",
    "rtl/ldc_bank_ram.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_interpolator.sv",
    "rtl/ldc_line_ram.sv",
    "rtl/ldc_map_fetcher.sv",
    "rtl/ldc_output_buffer.sv",
    "rtl/ldc_pass_through.sv",
    "rtl/ldc_pixel_cache.sv",
    "rtl/ldc_pixel_select.sv",
    "rtl/ldc_read_crossbar.sv",
    "rtl/ldc_read_path.sv",
    "rtl/ldc_schedule_buffer.sv",
    "rtl/ldc_slot_table.sv",
    "rtl/ldc_tile_loader.sv",
    "rtl/pampero_ldc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pampero_ldc_tb",
    "files": [
      "tb/ldc_axi_memory.sv",
      "tb/ldc_axi_checker.sv",
      "tb/ldc_passthrough_check.sv",
      "tb/pampero_ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=wide",
      "+test=backpressure",
      "+test=reset",
      "+test=errors",
      "+test=collision",
      "+test=late_load",
      "+test=bad_schedule",
      "+test=back_to_back",
      "+test=split4k",
      "+test=mirror"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pampero_ldc.flow.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_kcycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Image Cache for FPGA-based Real-time Image Warping"
    ]
  }
}