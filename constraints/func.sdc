# Cocoa-EXC functional mode

set bunch_period 12.475
set fabric_period 20.0

# Clocks
create_clock -name bunch_clk -period $bunch_period [get_ports bunch_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode low in functional mode, so that clock gates, reset bypasses and chip selects follow their function
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low in functional mode, so that every scan flop loads its functional data
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.015 [all_inputs]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAMs have a typical view only. Each corner scales it by its factor from the physical plan, section
# Macro derates at the corners, within a band of 10% for the view, and never inside the band that typical
# timing takes: late delays and setup checks by the larger of 1.10 and 1.10 times the factor, early delays by
# the smaller of 0.90 and 0.90 times the factor. Hold checks keep the view's values: the SRAMs' hold times
# are negative and equal in every view of the compiler. A session that times one corner names its role in
# SIGNOFF_ROLE; one that loads both corners, as the layout steps do, takes the fast factor early and the
# slow one late.
set sram_corner_factor {slow 1.41 typical 1.00 fast 0.79}
if {[info exists ::SIGNOFF_ROLE]} {
    set sram_early_factor [dict get $sram_corner_factor $::SIGNOFF_ROLE]
    set sram_late_factor $sram_early_factor
} else {
    set sram_early_factor [dict get $sram_corner_factor fast]
    set sram_late_factor [dict get $sram_corner_factor slow]
}
set sram_early [expr {min(0.90, 0.90 * $sram_early_factor)}]
set sram_late [expr {max(1.10, 1.10 * $sram_late_factor)}]
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set_timing_derate -early $sram_early -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late $sram_late -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late $sram_late -cell_check [get_lib_cells */$macro]
}

# Slew limit
# The SRAMs' Liberty asks 0.04 ns at their address and mask pins, which no cell meets, and the flow reads a
# copy without it. OpenSTA takes a slew limit only on ports and designs, so the design's own 0.75 ns holds
# at the SRAM address, mask, data and control pins as everywhere else.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# North edge, from the feedback filter
set bunch_edge [at_mean_arrival bunch_clk]
set_input_delay {*}$bunch_edge -max 5.0 [get_ports filter_*]
set_input_delay {*}$bunch_edge -min 0.0 [get_ports filter_*]

# South edge, to the kicker drive
set_output_delay {*}$bunch_edge -max 5.0 [get_ports drive_*]
set_output_delay {*}$bunch_edge -min 0.0 [get_ports drive_*]

# West end, AHB-Lite and the fabric reset
# hresetn drives the hclk registers directly and is released on an hclk edge, so it is timed like the bus.
set fabric_edge [at_mean_arrival hclk]
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set_input_delay {*}$fabric_edge -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max 10.0 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports -filter "direction == output" ahb_*]

# Scan ports
# Chains 0 to 6 run on bunch_clk and chain 7 on hclk. In this mode they carry the last flop of each chain.
set bunch_scan_in [lmap index {0 1 2 3 4 5 6} { get_ports "scan_in\[$index\]" }]
set bunch_scan_out [lmap index {0 1 2 3 4 5 6} { get_ports "scan_out\[$index\]" }]
set_input_delay {*}$bunch_edge -max [expr {0.2 * $bunch_period}] $bunch_scan_in
set_input_delay {*}$bunch_edge -min 0.0 $bunch_scan_in
set_output_delay {*}$bunch_edge -max [expr {0.2 * $bunch_period}] $bunch_scan_out
set_output_delay {*}$bunch_edge -min 0.0 $bunch_scan_out
set_input_delay {*}$fabric_edge -max [expr {0.2 * $fabric_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max [expr {0.2 * $fabric_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# Bunch reset
# bunch_rst_n is asynchronous and reaches only the reset synchronizer (module reset_synchronizer) while
# test_mode is low. Bound its way there to one bunch period and leave its release to the synchronizer.
set_max_delay $bunch_period -ignore_clock_latency -from [get_ports bunch_rst_n]
# The synchronizer's two stages take any arrival of bunch_rst_n, so it has no hold or removal check.
set_false_path -hold -from [get_ports bunch_rst_n]

# Register bridge crossings
# The bridge is u_bridge (module register_bridge). Its synchronizers are the registers under u_bridge.u_*_sync
# (module synchronizer), and its held words are all other registers under u_bridge. Registers are found by
# these name patterns and by the clock that reaches them.
proc bridge_registers {clock pattern {except ""}} {
    set found {}
    foreach cell [all_registers -clock $clock] {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
            lappend found $cell
        }
    }
    if {![llength $found]} { error "func.sdc: no register on $clock matches $pattern" }
    return $found
}
set bunch_sync [bridge_registers bunch_clk u_bridge?u_*_sync?*]
set fabric_sync [bridge_registers hclk u_bridge?u_*_sync?*]
set fabric_words [bridge_registers hclk u_bridge?* u_bridge?u_*_sync?*]
set bunch_words [bridge_registers bunch_clk u_bridge?* u_bridge?u_*_sync?*]

# The request is a level that the bunch side samples through two flops, so only its skew to the address and
# data words counts. Bound it to one bunch period and take no hold check across the clocks.
set_max_delay $bunch_period -ignore_clock_latency -from [get_clocks hclk] -to $bunch_sync
# The request's first stage may capture either value, so hold across the clocks is not checked.
set_false_path -hold -from [get_clocks hclk] -to $bunch_sync

# The acknowledge and bunch-ready levels reach the fabric side through two flops each. Bound them to one bunch
# period, which is less than the fabric side's two flops.
set_max_delay $bunch_period -ignore_clock_latency -from [get_clocks bunch_clk] -to $fabric_sync
# Their first stages may capture either value, so hold across the clocks is not checked.
set_false_path -hold -from [get_clocks bunch_clk] -to $fabric_sync

# The address, data, strobe and write registers hold still from before the request rises until the
# acknowledge returns, and the bunch side reads them two bunch clocks after the request at the earliest.
# One bunch period bounds their skew to the request.
set_max_delay $bunch_period -ignore_clock_latency -from $fabric_words -to [get_clocks bunch_clk]
# Held words are read only after the request has passed its synchronizer, so they have no hold check.
set_false_path -hold -from $fabric_words -to [get_clocks bunch_clk]

# The read-data and response registers hold still from before the acknowledge rises until the next request,
# and the fabric side reads them after the acknowledge has passed its synchronizer. One bunch period bounds them.
set_max_delay $bunch_period -ignore_clock_latency -from $bunch_words -to [get_clocks hclk]
# Read data is taken only after the acknowledge has passed its synchronizer, so it has no hold check.
set_false_path -hold -from $bunch_words -to [get_clocks hclk]
