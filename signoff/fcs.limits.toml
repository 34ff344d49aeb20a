kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["in_ready", "out_*"]
modes = ["func"]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "latency_beyond_two_lines_cycles"
value = "bench_latency_cycles - 2 * bench_line_cycles"
max = 36

[[goal]]
figure = "die_area_um2"
max = 25643
