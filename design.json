{
  "top": "anthem_mlse",
  "files": [
    "rtl/anthem_clk.sv",
    "rtl/anthem_clock_gate.sv",
    "rtl/anthem_clock_mux.sv",
    "rtl/anthem_ffe.sv",
    "rtl/anthem_ffe_adder_stage.sv",
    "rtl/anthem_frm.sv",
    "rtl/anthem_hist.sv",
    "rtl/anthem_lms.sv",
    "rtl/anthem_lms_apply.sv",
    "rtl/anthem_lms_front.sv",
    "rtl/anthem_lms_grad.sv",
    "rtl/anthem_lms_stats.sv",
    "rtl/anthem_out.sv",
    "rtl/anthem_pf.sv",
    "rtl/anthem_sram_256x32.sv",
    "rtl/anthem_vit.sv",
    "rtl/anthem_vit_acs.sv",
    "rtl/anthem_vit_bm.sv",
    "rtl/anthem_vit_buffer.sv",
    "rtl/anthem_vit_traceback.sv",
    "rtl/anthem_mlse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "tck",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "anthem_tb",
    "files": [
      "tb/anthem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=config_inflight",
      "+test=framing",
      "+test=reset",
      "+test=test_mode +tck_ns=10",
      "+test=lms_converge",
      "+test=fail_flag",
      "+test=whitening",
      "+test=noiseless",
      "+test=saturation",
      "+test=twins"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anthem_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/anthem_mlse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced Modulation Formats and MLSE DSP for 100G Optical Fibers"
    ]
  }
}
