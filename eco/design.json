{
  "top": "tiznit_nlc",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/input_stage.sv",
    "build/eco/src/rtl/correction_lane.sv",
    "build/eco/src/rtl/delay_line_ram.sv",
    "build/eco/src/rtl/delay_line.sv",
    "build/eco/src/rtl/update_lane.sv",
    "build/eco/src/rtl/coefficient_bank.sv",
    "build/eco/src/rtl/error_monitor.sv",
    "build/eco/src/rtl/read_holding.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/tiznit_nlc.sv"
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
      "build/eco/src/sim/fakeregfile_128x64.sv",
      "build/eco/src/model/tiznit_nlc_model.sv",
      "build/eco/src/tb/tiznit_nlc_tb.sv"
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
  "model": "build/eco/src/model/tiznit_nlc_model.sv",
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
