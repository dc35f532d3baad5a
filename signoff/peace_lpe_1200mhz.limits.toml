kind = "block"
kit = "asap7"
cells = 57000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.44
macro_mw.fakeregfile_128x64 = 2.16

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "frame_mark"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_window_cycles"
max = 640

[[goal]]
figure = "bench_pairs_per_window"
min = 5

[[goal]]
figure = "die_area_um2"
min = 23914
max = 23915

[[goal]]
figure = "pairs_per_us"
value = "bench_pairs_per_window * 1000.0 / (bench_window_cycles * period_ns)"
min = 9.37
