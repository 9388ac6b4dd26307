{
  "top": "satun_wf",
  "files": [
    "rtl/wf_sram.sv",
    "rtl/wf_clock_gate.sv",
    "rtl/wf_sync.sv",
    "rtl/wf_reset_sync.sv",
    "rtl/wf_in_stage.sv",
    "rtl/wf_ct_addr.sv",
    "rtl/wf_corner_turn.sv",
    "rtl/wf_estimator.sv",
    "rtl/wf_cordic_vec.sv",
    "rtl/wf_order_sel.sv",
    "rtl/wf_hold.sv",
    "rtl/wf_rotator.sv",
    "rtl/wf_projector.sv",
    "rtl/wf_reconstructor.sv",
    "rtl/wf_out_stage.sv",
    "rtl/wf_sched.sv",
    "rtl/wf_axil_slave.sv",
    "rtl/wf_reg_cdc.sv",
    "rtl/wf_regs.sv",
    "rtl/satun_wf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "satun_wf_tb",
    "files": [
      "tb/satun_wf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=backpressure +seed=1",
      "+test=frame_gap",
      "+test=arith",
      "+test=framing",
      "+test=config",
      "+test=reset_traffic +seed=1 +verilator+rand+reset+2",
      "+test=reset_bus +seed=1 +verilator+rand+reset+2",
      "+test=reset_odd",
      "+test=latency"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2
  },
  "spec": "doc/specification.rst",
  "model": "model/satun_wf_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/satun_wf/config.mk",
    "sdc": [
      "constraints/satun_wf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
