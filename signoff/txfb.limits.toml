kind = "block"
kit = "ihp-sg13g2"
cells = 61000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 64.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "dac_sample*"
modes = ["func"]
output_ns = [0.0, 25.6]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 50

[[goal]]
figure = "bench_symbol_cycles"
max = 1126

[[goal]]
figure = "bench_underflow_samples"
max = 0

[[goal]]
figure = "die_area_um2"
max = 1899600
