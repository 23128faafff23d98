# Invermere-FLM sign-off limits, from the specification

kind = "block"
kit = "sky130hd"
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
max_delay_ns = 9.688

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.688
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Port budgets by interface

[[timing.port]]
name = ["cb_*", "rpc_*"]
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["chip_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["samp_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads, every port and mode

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Throughput of the sustained workload

[[goal]]
figure = "bench_chip_interval_cycles"
min = 84
max = 84

[[goal]]
figure = "bench_idle_slots"
max = 0

# Outline fixed at RTL freeze: 3,492.78 x 1,751.68 um at 55% starting utilization

[[goal]]
figure = "die_area_um2"
min = 6118100
max = 6118300
