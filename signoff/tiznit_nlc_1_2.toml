include = "signoff/tiznit_nlc.limits.toml"
name = "tiznit_nlc-1.2"
design = "releases/1.2.json"
related_clocks = [["clk", "axi_clk"]]

# release 1.2: the routed database of release 1.1 with the revision field and
# the saturation flag made on its spare cells, in metal alone
[vars]
layout = "build/metal/pnr/final"
# the SRAM's timing factors of this release: its delays at twice the cells'
# derate and its requirements as its view gives them. -D with the values of a
# later release analyses this layout under that release's factors
sram_delay_late = "1.10"
sram_delay_early = "0.90"
sram_setup = "1.0"
sram_hold = "1.0"

[files]
synth = "build/metal/syn/tiznit_nlc.v"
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

# the change keeps every cell of release 1.1, fill and taps included, and the
# grid's layers, and adds only wires and vias below them
[frozen]
start = "build/eco/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  "spare_axi_0_flop", "spare_engine_0_flop", "spare_engine_2_flop", "spare_engine_4_flop",
  "spare_engine_6_flop", "spare_engine_8_flop", "spare_engine_10_flop", "spare_engine_12_flop",
  "spare_engine_13_flop", "spare_engine_14_flop", "spare_engine_16_flop",
]
reason = """The nine group registers of the limit conditions, the saturation flag and the register of the read phase are spare flops of release 1.1 whose clock pins the change joins to leaves of the clk tree, so the tree gains these sinks"""

# release 1.1's worst slacks at sign-off, which the change may not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.029

[[goal]]
figure = "hold_slack_ns"
min = 0.0076
