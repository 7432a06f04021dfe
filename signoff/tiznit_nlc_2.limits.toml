kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882353
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["s_axi_*", "axi_rst_n"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_samples_per_cycle"
min = 8

[[goal]]
figure = "bench_max_sample_latency_cycles"
max = 8

[[goal]]
figure = "sample_latency_spread"
value = "bench_max_sample_latency_cycles - bench_min_sample_latency_cycles"
max = 0

[[goal]]
figure = "bench_max_update_latency_cycles"
max = 4

# outline of the 2.x releases: 1.4:1, sized for 54% starting utilization of
# release 1.3's netlist (about 5,300 um2 of cells and SRAMs at the start),
# a core of about 9,820 um2 inside a die of about 10,710 um2
[[goal]]
figure = "die_area_um2"
min = 10500
max = 10950
