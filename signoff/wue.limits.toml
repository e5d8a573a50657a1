kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["grad_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["weight_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["fill_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["drain_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["rst_*"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 9.0
macro_mw.fakeram_256x64 = 5.0

[[goal]]
figure = "bench_accumulate_mparams_per_s"
min = 3400

[[goal]]
figure = "bench_update_mparams_per_s"
min = 3400

# outline at RTL freeze: 234.36 um x 117.18 um (2:1), the die that gives a
# starting utilization of 54% for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 27463
