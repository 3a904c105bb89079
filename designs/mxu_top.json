{
  "top": "mxu_top",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_check_arm.sv",
    "rtl/mxu_element_decode.sv",
    "rtl/mxu_fp32_convert.sv",
    "rtl/mxu_fp32_add.sv",
    "rtl/mxu_lane.sv",
    "rtl/mxu_accumulator_memory.sv",
    "rtl/mxu_partition.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_data_sync.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_apb_registers.sv",
    "rtl/mxu_bist_controller.sv",
    "rtl/mxu_control.sv",
    "rtl/mxu_uop_port.sv",
    "rtl/mxu_sequencer.sv",
    "rtl/mxu_load_port.sv",
    "rtl/mxu_cofetch_arbiter.sv",
    "rtl/mxu_bank_memory.sv",
    "rtl/mxu_scale_memory.sv",
    "rtl/mxu_broadcast.sv",
    "rtl/mxu_drain_collector.sv",
    "rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "model/mxu_model_pkg.sv",
      "tb/mxu_stimulus_pkg.sv",
      "tb/mxu_port_checker.sv",
      "tb/mxu_tb.sv"
    ],
    "inc": ["tb"],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=special,gates",
      "+test=ordering",
      "+test=bist",
      "+test=bist_fault +memory_fault=u_bank_b1",
      "+test=bist_fault +memory_fault=u_partition_se.u_accumulator1",
      "+test=bist_fault +memory_fault=u_",
      "+test=reset_core,reset_sweep +seed=3 +sweep_part=bist +pclk_half_ns=5.212 +timeout_ns=1000000",
      "+test=reset_apb,reset_sweep +seed=4 +sweep_part=control +pclk_half_ns=5.212 +timeout_ns=1000000",
      "+test=apb,spine,phases,reset_sweep +sweep_part=status +pclk_half_ns=5.212 +timeout_ns=1000000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "mxu_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
