{
  "top": "tiznit_nlc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/input_stage.sv",
    "rtl/correction_lane.sv",
    "rtl/delay_line_ram.sv",
    "rtl/delay_line.sv",
    "rtl/update_lane.sv",
    "rtl/coefficient_bank.sv",
    "rtl/error_monitor.sv",
    "rtl/read_holding.sv",
    "rtl/revision_ties.sv",
    "rtl/axi_regs.sv",
    "rtl/tiznit_nlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tiznit_nlc_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "model/tiznit_nlc_model.sv",
      "tb/tiznit_nlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=track",
      "+test=freeze",
      "+test=half_rate",
      "+test=idle",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=delay_change +verilator+rand+reset+1",
      "+test=closed_loop",
      "+test=single",
      "+test=monitor"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/tiznit_nlc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
