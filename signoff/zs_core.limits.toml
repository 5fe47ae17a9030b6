kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["cal_in_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["cal_out_*"]
modes = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["link_data", "link_valid"]
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_throughput_msps"
min = 320.0

[[goal]]
figure = "bench_cal_latency_cycles"
min = 3.0
max = 3.0

[[goal]]
figure = "die_area_um2"
max = 6294200.0
