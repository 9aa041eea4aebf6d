kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # planned size, corrected at the first synthesis

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6              # 2% per rail at 1.25 times peak power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "afe_clk"
modes = ["func", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "host_clk"
modes = ["func", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = "host_din*"
modes = ["func", "capture"]
input_ns = [0.0, 26.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_dout*"
modes = ["func", "capture"]
output_ns = [0.0, 26.0]
load_ff = 10000

[[timing.port]]
name = "host_frame_start"
modes = ["func", "capture"]
output_ns = [0.0, 26.0]
load_ff = 10000

[[timing.port]]
name = "afe_data*"
modes = ["func", "capture"]
input_ns = [2.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "afe_ovr"
modes = ["func", "capture"]
input_ns = [2.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "afe_gain*"
modes = ["func", "capture"]
output_ns = [0.0, 16.0]
load_ff = 10000

[[timing.port]]
name = "afe_rx_en"
modes = ["func", "capture"]
output_ns = [0.0, 16.0]
load_ff = 10000

# scan shift, tester at 20 MHz
[[timing.port]]
name = "afe_data*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "afe_ovr"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_din*"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_dout*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "host_frame_start"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "afe_gain*"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "afe_rx_en"
modes = ["shift"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[goal]]
figure = "bench_symbol_cycles"
max = 6100

# core outline fixed at RTL freeze (53% utilization), die sized by the pad ring
[[goal]]
figure = "die_area_um2"
max = 6682225
