kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 5.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["west_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["east_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_cycles_per_bin"
max = 128

[[goal]]
figure = "bench_output_latency_cycles"
max = 200

[[goal]]
figure = "die_area_um2"
min = 176830
max = 180400
