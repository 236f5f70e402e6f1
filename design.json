{
  "top": "ddp",
  "files": [
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_sram_512x32.sv",
    "rtl/ddp_sram_256x32.sv",
    "rtl/ddp_pixel_in.sv",
    "rtl/ddp_mult.sv",
    "rtl/ddp_recip.sv",
    "rtl/ddp_score.sv",
    "rtl/ddp_moments.sv",
    "rtl/ddp_factor.sv",
    "rtl/ddp_label_merge.sv",
    "rtl/ddp_label.sv",
    "rtl/ddp_record_queue.sv",
    "rtl/ddp_events.sv",
    "rtl/ddp_regs.sv",
    "rtl/ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "aclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddp_tb",
    "files": [
      "tb/ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swaths",
      "+test=gaps",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=events",
      "+test=labels",
      "+test=overflow",
      "+test=background",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=noise +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/background.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/ddp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
