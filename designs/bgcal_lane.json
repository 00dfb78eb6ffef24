{
  "top": "bgcal_lane",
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
    "rtl/bgcal_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bgcal_tb",
    "files": [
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
      "rtl/bgcal.sv",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=correct",
      "+test=gaps,edge_grant",
      "+test=saturate",
      "+test=srst",
      "+test=crst",
      "+test=regmap",
      "+test=packet",
      "+test=table,counters",
      "+test=adapt",
      "+test=skew",
      "+test=tone,vote"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bgcal_lane.tcl",
    "sdc": [
      "constraints/bgcal_lane/func.sdc",
      "constraints/bgcal_lane/func_case.sdc"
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
