include = "signoff/tiznit_nlc.limits.toml"
name = "tiznit_nlc-1.1"
design = "releases/1.1.json"
related_clocks = [["clk", "axi_clk"]]

# release 1.1: the routed database of release 1.0 with the polarity patch and
# the spare cells
[vars]
layout = "build/eco/pnr/final"
# the SRAM's timing factors of this release: its delays at twice the cells'
# derate and its requirements as its view gives them. -D with the values of a
# later release analyses this layout under that release's factors
sram_delay_late = "1.10"
sram_delay_early = "0.90"
sram_setup = "1.0"
sram_hold = "1.0"

[files]
synth = "build/eco/syn/tiznit_nlc.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SRAM_DELAY_LATE = "$sram_delay_late", SRAM_DELAY_EARLY = "$sram_delay_early", SRAM_SETUP = "$sram_setup", SRAM_HOLD = "$sram_hold" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SRAM_DELAY_LATE = "$sram_delay_late", SRAM_DELAY_EARLY = "$sram_delay_early", SRAM_SETUP = "$sram_setup", SRAM_HOLD = "$sram_hold" }

# Port budgets for the shift mode and the scan ports, which the specification's
# limits leave open. Each keeps the share of its clock that the mode func has.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["raw_*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["err_*"]
modes = ["shift"]
input_pct = [0, 65]

[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
output_pct = [0, 65]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and reaches only the two-flop reset synchronizer"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of a response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset is ignored"

# the ECO keeps every cell, pin and tree of release 1.0 in place
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_axi_regs.invert_error*", "g_update*.u_lane.grant_invert*", "spare_*_flop",
  "g_update[0].u_lane._1506_", "g_update[1].u_lane._1505_", "g_update[2].u_lane._1495_",
  "g_update[3].u_lane._1506_", "u_axi_regs._0481_", "u_axi_regs._0480_",
]
reason = """The polarity registers are new flops on the clock leaves of the CONTROL and grant registers' gates; the spare flops have tied clocks and are new cells; the six listed gates drove only the old sign and read-back inputs, so the patch removed them as dead logic"""

# release 1.0's worst slacks at sign-off, which the ECO may not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.024198

[[goal]]
figure = "hold_slack_ns"
min = 0.007577
