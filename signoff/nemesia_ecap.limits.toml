# Nemesia-ECAP sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

# sample clock and AHB-Lite fabric clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# ADC samples
[[timing.port]]
name = ["adc_data", "adc_ovr"]
modes = ["func"]
input_ns = [0.0, 5.0]

# trigger bus in and busy out
[[timing.port]]
name = ["trig_valid", "trig_sync", "trig_data", "trig_busy"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

# record link
[[timing.port]]
name = ["rec_data", "rec_valid", "rec_ready"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# AHB-Lite on hclk
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# sustained workload: every channel gated open 45% of its cycles, nothing lost
[[goal]]
figure = "bench_open_pct"
min = 45.0

[[goal]]
figure = "bench_lost_samples"
max = 0

# outline fixed at RTL freeze: 1.5:1 at 46% utilization, die 3,268.30 x 2,178.72 um
[[goal]]
figure = "die_area_um2"
min = 7120000
max = 7121500
