# Cocoa-EXC sign-off configuration

include = "signoff/cocoa_exc.limits.toml"
design = "design.json"

# Directed cases beyond the twelve runs that a bench may hold: the servo's races with the
# turn's close
[[extra_bench]]
top = "cocoa_exc_tb"
files = ["tb/models/sky130_fd_sc_hd__sdlclkp_2.v", "tb/cocoa_exc_tb_pkg.sv", "tb/north_driver.sv",
         "tb/south_monitor.sv", "tb/ahb_manager.sv", "tb/cocoa_exc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=servo_class_race", "+test=servo_relock_take", "+test=servo_late_slot0"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Fabric reset, released on an hclk edge and timed with the AHB budget of the west end
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

# Scan ports in functional mode, where they carry the last flop of each chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# SRAMs, with the run-time LEF that gives their input pins a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# SRAM pins whose Liberty limit no cell meets
[[timing.macro_pin]]
name = ["u_history*/addr0*", "u_history*/wmask0*", "u_history*/addr1*",
        "u_mask*/addr0*", "u_mask*/wmask0*", "u_mask*/addr1*"]
reason = "The SRAM Liberty limits these pins to 0.04 ns, below the slew of any kit cell; the SDC holds them to the design's 0.75 ns."

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The subordinate answers SEQ and NONSEQ alike and IDLE and BUSY alike, so only ahb_htrans[1] is read."

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement."

# Bunch reset
[[crossing]]
scheme = "reset"
from = ["bunch_rst_n"]
modes = ["func"]
reason = "bunch_rst_n is asynchronous and is released through a two-flop reset synchronizer in the bunch domain."

[[crossing]]
scheme = "other"
from = ["bunch_rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizer is bypassed, so that the tester drives the bunch registers' resets directly."

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack", "u_mask.clear_done"]
reason = "The request, acknowledge and bunch-ready levels each cross through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_strb", "u_bridge.hold_write"]
reason = "The fabric side holds address, data, strobes and write still from before the request rises until the acknowledge returns, and the bunch side loads them on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_bridge.result_rdata", "u_bridge.result_error"]
reason = "The bunch side holds read data and response still until the next request, and the fabric side loads them on the synchronized acknowledge."

[files]
synth = "build/synth/cocoa_exc.v"
def = "build/final/cocoa_exc.def"
gds = "build/final/cocoa_exc.gds"
