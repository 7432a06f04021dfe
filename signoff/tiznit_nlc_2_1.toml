include = "signoff/tiznit_nlc_2.limits.toml"
name = "tiznit_nlc-2.1"
design = "releases/1.4.json"
related_clocks = [["clk", "axi_clk"]]

# release 2.1: release 2.0's function at the 1.125 GHz speed grade, laid out
# anew in release 2.0's outline and pins, with the SRAM held to the kit's
# corner spread in every stage (factors as release 2.0.1's);
# -D layout=build/r21/pnr/6_stitch judges the placed design
[vars]
layout = "build/r21/pnr/final"
sram_delay_late = "1.60"
sram_delay_early = "0.65"
sram_setup = "2.50"
sram_hold = "1.65"

[files]
synth = "build/r21/syn/tiznit_nlc.v"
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

# the interface that the chip sees stays that of releases 2.0 and 2.0.1
[frozen]
start = "build/r201/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is the 1.125 GHz grade of release 2.0.1, placed by the chip in the same site"

[[goal]]
figure = "period_ns"
max = 0.888889

# the figure is given to 10 fs
[[goal]]
figure = "period_axi_clk_ns"
max = 1.77778

# release 1.4's goal: the grade that release 2.1 replaces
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
