{
  "top": "dbf",
  "files": [
    "rtl/dbf_reset_sync.sv",
    "rtl/dbf_sync.sv",
    "rtl/dbf_clock_gate.sv",
    "rtl/dbf_revision.sv",
    "rtl/dbf_sram.sv",
    "rtl/dbf_sincos.sv",
    "rtl/dbf_twiddle.sv",
    "rtl/dbf_cmul.sv",
    "rtl/dbf_secded_enc.sv",
    "rtl/dbf_secded_dec.sv",
    "rtl/dbf_steer.sv",
    "rtl/dbf_regs.sv",
    "rtl/dbf_bank.sv",
    "rtl/dbf_lane.sv",
    "rtl/dbf_seq.sv",
    "rtl/dbf_sample_in.sv",
    "rtl/dbf_window.sv",
    "rtl/dbf_beam_out.sv",
    "rtl/dbf.sv"
  ],
  "inc": [],
  "defines": [
    "DBF_LANES=1"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_tb",
    "files": [
      "tb/dbf_ref_pkg.sv",
      "tb/dbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=restart",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=ecc",
      "+test=framing",
      "+test=fullscale",
      "+test=regs",
      "+test=beam_stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbfc.mk",
    "sdc": [
      "constraints/dbf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
