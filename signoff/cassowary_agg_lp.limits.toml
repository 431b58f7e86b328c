kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "port_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_link_words_per_kcycle"
min = 800

[[goal]]
figure = "bench_port_a_words_per_kcycle"
min = 800

[[goal]]
figure = "bench_port_b_words_per_kcycle"
min = 800

[[goal]]
figure = "die_area_um2"
max = 2938000

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
min = 1.848
max = 2.048

[[goal]]
figure = "clock_arrival_clk_core_func_typ_1p20V_25C_ns"
min = 1.133
max = 1.333

[[goal]]
figure = "clock_arrival_clk_core_func_fast_1p32V_m40C_ns"
min = 0.725
max = 0.925
