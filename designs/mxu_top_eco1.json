{
  "top": "mxu_top",
  "files": [
    "build/eco1/src/rtl/mxu_pkg.sv",
    "build/eco1/src/rtl/mxu_clock_gate.sv",
    "build/eco1/src/rtl/mxu_check_arm.sv",
    "build/eco1/src/rtl/mxu_element_decode.sv",
    "build/eco1/src/rtl/mxu_fp32_convert.sv",
    "build/eco1/src/rtl/mxu_fp32_add.sv",
    "build/eco1/src/rtl/mxu_lane.sv",
    "build/eco1/src/rtl/mxu_accumulator_memory.sv",
    "build/eco1/src/rtl/mxu_partition.sv",
    "build/eco1/src/rtl/mxu_sync.sv",
    "build/eco1/src/rtl/mxu_data_sync.sv",
    "build/eco1/src/rtl/mxu_reset_sync.sv",
    "build/eco1/src/rtl/mxu_apb_registers.sv",
    "build/eco1/src/rtl/mxu_bist_controller.sv",
    "build/eco1/src/rtl/mxu_control.sv",
    "build/eco1/src/rtl/mxu_uop_port.sv",
    "build/eco1/src/rtl/mxu_sequencer.sv",
    "build/eco1/src/rtl/mxu_load_port.sv",
    "build/eco1/src/rtl/mxu_cofetch_arbiter.sv",
    "build/eco1/src/rtl/mxu_bank_memory.sv",
    "build/eco1/src/rtl/mxu_scale_memory.sv",
    "build/eco1/src/rtl/mxu_broadcast.sv",
    "build/eco1/src/rtl/mxu_drain_collector.sv",
    "build/eco1/src/rtl/mxu_top.sv"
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
      "build/eco1/src/tb/mxu_stimulus_pkg.sv",
      "build/eco1/src/tb/mxu_port_checker.sv",
      "build/eco1/src/tb/mxu_tb.sv"
    ],
    "inc": ["build/eco1/src/tb"],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=special,ordering,gates",
      "+test=apb,bist,spine",
      "+test=bist_fault +memory_fault=u_bank_b1",
      "+test=bist_fault +memory_fault=u_partition_se.u_accumulator1",
      "+test=bist_fault +memory_fault=u_",
      "+test=reset_core,port_reset,port_reset_sweep,reset_sweep +seed=3 +sweep_part=bist +pclk_half_ns=5.212 +timeout_ns=1000000",
      "+test=reset_apb,port_bist,bist_stream,reset_sweep +seed=4 +sweep_part=control +pclk_half_ns=5.212 +timeout_ns=1000000",
      "+test=load_port,drain_port,ready_rise,drain_flow,drain_start +seed=5 +timeout_ns=1000000",
      "+test=phases,reset_sweep +sweep_part=status +pclk_half_ns=5.212 +timeout_ns=1000000"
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
