include = "signoff/tiznit_nlc.limits.toml"
name = "tiznit_nlc-1.4"
design = "releases/1.4.json"
related_clocks = [["clk", "axi_clk"]]

# release 1.4: release 1.3's function at the 1.125 GHz speed grade, inside its
# outline and pins; -D layout=build/r14/pnr/6_stitch judges the placed design
[vars]
layout = "build/r14/pnr/final"
# the SRAM's timing factors of this release: its delays at twice the cells'
# derate and its requirements as its view gives them. -D with the values of a
# later release analyses this layout under that release's factors
sram_delay_late = "1.10"
sram_delay_early = "0.90"
sram_setup = "1.0"
sram_hold = "1.0"

[files]
synth = "build/r14/syn/tiznit_nlc.v"
def = "$layout.def"
gds = "$layout.gds"

# the constraints take the grade's core period in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "888.889", SRAM_DELAY_LATE = "$sram_delay_late", SRAM_DELAY_EARLY = "$sram_delay_early", SRAM_SETUP = "$sram_setup", SRAM_HOLD = "$sram_hold" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "888.889", SRAM_DELAY_LATE = "$sram_delay_late", SRAM_DELAY_EARLY = "$sram_delay_early", SRAM_SETUP = "$sram_setup", SRAM_HOLD = "$sram_hold" }

# the grade's clocks, 1.125 GHz and the bus at half of it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.028]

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

# the base layers are laid out anew, while the interface that the chip sees
# stays that of release 1.3
[frozen]
start = "build/r13/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is release 1.3's function laid out for a faster clock, in the same outline with the same pins"

[[goal]]
figure = "period_ns"
max = 0.888889

# the figure is given to 10 fs
[[goal]]
figure = "period_axi_clk_ns"
max = 1.77778

# release 1.3's figure scaled by the clock, so the energy per sample is held
[[goal]]
figure = "power_mw"
max = 53.7

# the bank's held select: lanes idle after a grant, writes of the held
# accumulators, adders at their bounds while idle, alternating grants, every
# step, reset
[[extra_bench]]
top = "bank_select_tb"
files = ["sim/fakeregfile_128x64.sv", "tests/bank_select_tb.sv"]
plusargs = ["+test=idle_after_grant", "+test=write_held", "+test=limit_idle", "+test=alternate", "+test=steps",
            "+test=reset"]
