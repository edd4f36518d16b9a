# Cocoa-EXC scan shift mode

set shift_period 50.0
set bunch_period 12.475

# Clocks
create_clock -name bunch_clk -period $shift_period [get_ports bunch_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode high during shift, so that clock gates are open and the reset pins reach the registers
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high during shift, so that every scan flop loads its chain neighbour
set_case_analysis 1 [get_ports scan_en]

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

# Slew limit, as in functional mode
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# Tester budget at every port
# The tester drives and samples each port at a fifth of the shift period. Ports of the bunch domain, the
# bunch reset among them since test_mode bypasses its synchronizer, count from bunch_clk, and those of the
# fabric domain from hclk. Chains 0 to 6 run on bunch_clk and chain 7 on hclk.
set budget [expr {0.2 * $shift_period}]
set bunch_edge [at_mean_arrival bunch_clk]
set fabric_edge [at_mean_arrival hclk]
set bunch_inputs [concat [get_ports filter_*] [get_ports bunch_rst_n] \
    [lmap index {0 1 2 3 4 5 6} { get_ports "scan_in\[$index\]" }]]
set bunch_outputs [concat [get_ports drive_*] [lmap index {0 1 2 3 4 5 6} { get_ports "scan_out\[$index\]" }]]
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn] [get_ports {scan_in[7]}]]
set fabric_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[7]}]]
set_input_delay {*}$bunch_edge -max $budget $bunch_inputs
set_input_delay {*}$bunch_edge -min 0.0 $bunch_inputs
set_output_delay {*}$bunch_edge -max $budget $bunch_outputs
set_output_delay {*}$bunch_edge -min 0.0 $bunch_outputs
set_input_delay {*}$fabric_edge -max $budget $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max $budget $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# Register bridge crossings
# The same registers as in functional mode: u_bridge (module register_bridge), its synchronizers under
# u_bridge.u_*_sync (module synchronizer) and its held words, found by name pattern and clock. No chain
# crosses the clocks, so in shift these bounds only keep the functional paths from being timed as synchronous.
proc bridge_registers {clock pattern {except ""}} {
    set found {}
    foreach cell [all_registers -clock $clock] {
        set name [get_full_name $cell]
        if {[string match $pattern $name] && ($except eq "" || ![string match $except $name])} {
            lappend found $cell
        }
    }
    if {![llength $found]} { error "shift.sdc: no register on $clock matches $pattern" }
    return $found
}
set bunch_sync [bridge_registers bunch_clk u_bridge?u_*_sync?*]
set fabric_sync [bridge_registers hclk u_bridge?u_*_sync?*]
set fabric_words [bridge_registers hclk u_bridge?* u_bridge?u_*_sync?*]
set bunch_words [bridge_registers bunch_clk u_bridge?* u_bridge?u_*_sync?*]

# The request is a level that the bunch side samples through two flops. Bound it to one functional bunch period.
set_max_delay $bunch_period -ignore_clock_latency -from [get_clocks hclk] -to $bunch_sync
# The request's first stage may capture either value, so hold across the clocks is not checked.
set_false_path -hold -from [get_clocks hclk] -to $bunch_sync

# The acknowledge and bunch-ready levels reach the fabric side through two flops each. Bound them alike.
set_max_delay $bunch_period -ignore_clock_latency -from [get_clocks bunch_clk] -to $fabric_sync
# Their first stages may capture either value, so hold across the clocks is not checked.
set_false_path -hold -from [get_clocks bunch_clk] -to $fabric_sync

# The address, data, strobe and write registers hold still while the bunch side reads them. Bound them alike.
set_max_delay $bunch_period -ignore_clock_latency -from $fabric_words -to [get_clocks bunch_clk]
# Held words are read only after the request has passed its synchronizer, so they have no hold check.
set_false_path -hold -from $fabric_words -to [get_clocks bunch_clk]

# The read-data and response registers hold still while the fabric side reads them. Bound them alike.
set_max_delay $bunch_period -ignore_clock_latency -from $bunch_words -to [get_clocks hclk]
# Read data is taken only after the acknowledge has passed its synchronizer, so it has no hold check.
set_false_path -hold -from $bunch_words -to [get_clocks hclk]
