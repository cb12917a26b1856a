# savona_rx limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in the functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.47]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC words, west edge, timed against the forwarded adc_clk at the pin
[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.0, 6.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "adc_valid"
modes = ["func"]
input_ns = [0.0, 6.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 15

# Records, east edge, on core_clk
[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rec_data*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rec_valid"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 15

# Register ring, south edge, timed against ring_clk at the pin
[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 15

# Throughput: 128 samples in and 79 channel decisions out every 144 core cycles
[[goal]]
figure = "bench_frame_cycles"
max = 144

[[goal]]
figure = "bench_decisions_per_frame"
min = 79

# Outline frozen with the RTL: die 1837.84 x 1413.72 um (1.3 : 1) at 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2598192
