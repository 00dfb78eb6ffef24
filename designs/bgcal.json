{
  "top": "bgcal",
  "files": [
    "rtl/bgcal_pkg.sv",
    "rtl/bgcal_clock_gate.sv",
    "rtl/bgcal_coef_bank.sv",
    "rtl/bgcal_acc_bank.sv",
    "rtl/bgcal_lane_product.sv",
    "rtl/bgcal_lane_lms.sv",
    "rtl/bgcal_lane_basis.sv",
    "rtl/bgcal_lane_correct.sv",
    "rtl/bgcal_lane_update.sv",
    "rtl/bgcal_lane_regs.sv",
    "rtl/bgcal_lane_table.sv",
    "rtl/bgcal_lane.sv",
    "rtl/bgcal_tone_osc.sv",
    "rtl/bgcal_tone_rotate.sv",
    "rtl/bgcal_tone.sv",
    "rtl/bgcal_skew_est.sv",
    "rtl/bgcal_sync.sv",
    "rtl/bgcal_reset_bypass.sv",
    "rtl/bgcal_reset.sv",
    "rtl/bgcal_ingress.sv",
    "rtl/bgcal_sched.sv",
    "rtl/bgcal_spine.sv",
    "rtl/bgcal_egress.sv",
    "rtl/bgcal_error.sv",
    "rtl/bgcal_reg_port.sv",
    "rtl/bgcal_regbus.sv",
    "rtl/bgcal_cfg_cross.sv",
    "rtl/bgcal_cfg_parser.sv",
    "rtl/bgcal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bgcal_tb",
    "files": [
      "tb/bgcal_tb_pkg.sv",
      "tb/bgcal_tb_cfg.sv",
      "tb/bgcal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/adapt.hex",
      "tests/cases/edges.hex",
      "tests/cases/gaps.hex",
      "tests/cases/plain.hex",
      "tests/cases/replica.hex",
      "tests/cases/saturate.hex",
      "tests/cases/skew.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=correct",
      "+test=gaps,edge_grant",
      "+test=saturate",
      "+test=srst,srst_packet,srst_read",
      "+test=crst,crst_ready,crst_stale",
      "+test=regmap",
      "+test=packet",
      "+test=table,counters",
      "+test=adapt",
      "+test=skew",
      "+test=tone,vote"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bgcal.py",
  "macros": [
    "bgcal_lane",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bgcal.tcl",
    "sdc": [
      "constraints/bgcal/func.sdc",
      "constraints/bgcal/func_case.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A PLL-Based Digital Technique for Orthogonal Correction of ADC Non-Linearity"
    ]
  }
}
