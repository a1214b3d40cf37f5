{
  "top": "wdb",
  "files": [
    "build/meco/src/rtl/wdb_sync.sv",
    "build/meco/src/rtl/wdb_clock_gate.sv",
    "build/meco/src/rtl/wdb_sram_256x32.sv",
    "build/meco/src/rtl/wdb_sram_256x64.sv",
    "build/meco/src/rtl/wdb_sram_512x64.sv",
    "build/meco/src/rtl/wdb_sram_256x16.sv",
    "build/meco/src/rtl/wdb_reset_control.sv",
    "build/meco/src/rtl/wdb_register_bridge.sv",
    "build/meco/src/rtl/wdb_register_file.sv",
    "build/meco/src/rtl/wdb_capture_input.sv",
    "build/meco/src/rtl/wdb_envelope_compare.sv",
    "build/meco/src/rtl/wdb_capture_control.sv",
    "build/meco/src/rtl/wdb_record_buffers.sv",
    "build/meco/src/rtl/wdb_counter_tree.sv",
    "build/meco/src/rtl/wdb_density_accumulator.sv",
    "build/meco/src/rtl/wdb_extrema_tracker.sv",
    "build/meco/src/rtl/wdb_readout.sv",
    "build/meco/src/rtl/wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wdb_tb",
    "files": [
      "build/meco/src/tb/wdb_tb.sv"
    ],
    "inc": [
      "build/meco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=records",
      "+test=keep_all",
      "+test=frames +seed=1",
      "+test=registers +seed=2",
      "+test=run_clear +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=both_resets +seed=6",
      "+test=drop_flag +seed=11",
      "+test=drop_flag_race +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wdb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wdb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
