# Cocoa-EXC sign-off limits, from the specification's targets

kind = "block"
kit = "sky130hd"
cells = 36000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Bunch clock, functional mode
[[timing.clock]]
name = ["bunch_clk"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

# Fabric clock, functional mode
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.37]

# Both clocks during scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# North edge, from the feedback filter
[[timing.port]]
name = ["filter_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# South edge, to the kicker drive
[[timing.port]]
name = ["drive_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# West end, AHB-Lite
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Tester budget during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0 }

# One kick every two bunch clocks, sustained
[[goal]]
figure = "bench_clocks_per_kick"
max = 2.0

# North input register to south output register at zero programmed delay
[[goal]]
figure = "bench_kick_latency_clocks"
max = 5

# Outline: 45% starting utilization of cells and macros at 24 taps (44% to 46%), about 4.5:1
[[goal]]
figure = "die_area_um2"
min = 5750000
max = 6000000
