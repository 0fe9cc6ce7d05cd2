{
  "top": "kampen_ipu",
  "files": [
    "rtl/datapath_codes.sv",
    "rtl/clock_gate.sv",
    "rtl/delta_state.sv",
    "rtl/factor_writer.sv",
    "rtl/feature_pipe.sv",
    "rtl/imu_ingress.sv",
    "rtl/mac_array.sv",
    "rtl/mac_lane.sv",
    "rtl/memory_test.sv",
    "rtl/memory_test_collar.sv",
    "rtl/multiplier_24x24.sv",
    "rtl/preintegrator.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sequencer.sv",
    "rtl/so3_exponential.sv",
    "rtl/sram_256x48.sv",
    "rtl/stream_master.sv",
    "rtl/synchronizer.sv",
    "rtl/window_control.sv",
    "rtl/kampen_ipu.sv"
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
      "tb/kampen_ipu_tb.sv"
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
