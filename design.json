{
  "top": "fcs",
  "files": [
    "rtl/fcs_sync.v",
    "rtl/fcs_reset_sync.v",
    "rtl/fcs_clock_gate.v",
    "rtl/fcs_regs_pixel.v",
    "rtl/fcs_regs.v",
    "rtl/fcs_sram.v",
    "rtl/fcs_linebuf.v",
    "rtl/fcs_frame.v",
    "rtl/fcs_window.v",
    "rtl/fcs_detector.v",
    "rtl/fcs_chroma.v",
    "rtl/fcs_confidence.v",
    "rtl/fcs_replace.v",
    "rtl/fcs_blend.v",
    "rtl/fcs_delay.v",
    "rtl/fcs_output.v",
    "rtl/fcs.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fcs_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/fcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=blanking +seed=1",
      "+test=stalls +seed=1",
      "+test=widths +seed=1",
      "+test=frames +seed=1",
      "+test=commits +seed=1",
      "+test=edge +seed=1",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=modes +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fcs_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
