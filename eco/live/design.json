{
  "top": "kampen_ipu",
  "files": [
    "build/eco/live/src/rtl/datapath_codes.sv",
    "build/eco/live/src/rtl/clock_gate.sv",
    "build/eco/live/src/rtl/delta_state.sv",
    "build/eco/live/src/rtl/factor_writer.sv",
    "build/eco/live/src/rtl/feature_pipe.sv",
    "build/eco/live/src/rtl/imu_ingress.sv",
    "build/eco/live/src/rtl/mac_array.sv",
    "build/eco/live/src/rtl/mac_lane.sv",
    "build/eco/live/src/rtl/memory_test.sv",
    "build/eco/live/src/rtl/memory_test_collar.sv",
    "build/eco/live/src/rtl/multiplier_24x24.sv",
    "build/eco/live/src/rtl/preintegrator.sv",
    "build/eco/live/src/rtl/register_file.sv",
    "build/eco/live/src/rtl/register_port.sv",
    "build/eco/live/src/rtl/reset_synchronizer.sv",
    "build/eco/live/src/rtl/sequencer.sv",
    "build/eco/live/src/rtl/so3_exponential.sv",
    "build/eco/live/src/rtl/sram_fold.sv",
    "build/eco/live/src/rtl/sram_256x48.sv",
    "build/eco/live/src/rtl/stream_master.sv",
    "build/eco/live/src/rtl/synchronizer.sv",
    "build/eco/live/src/rtl/window_control.sv",
    "build/eco/live/src/rtl/kampen_ipu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kampen_ipu_tb",
    "files": [
      "build/eco/live/src/tb/kampen_ipu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=replay",
      "+test=period8",
      "+test=saturate",
      "+test=windows",
      "+test=registers",
      "+test=feature",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=corners"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/kampen_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
