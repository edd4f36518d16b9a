# Clock trees

source flow/corners.tcl
open_corners build/place/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set middle [expr {[microns [[$block getDieArea] yMax]] / 2.0}]
set trunk_master [$db findMaster $clock_trunk_cell]

# Find the regions along the strip
# The macro bank starts at the west edge of the macro rows and is split in two, so that no leaf tree spans it.
set bank_west $core_right
foreach inst [sram_instances] {
    set bank_west [expr {min($bank_west, [microns [[$inst getBBox] xMin]])}]
}
set fabric_east [expr {$core_left + ([lindex $fabric_end 1] + [lindex $kick_corridor 0]) / 2.0}]
set filter_west [expr {$core_left + $filter_start}]
set bank_middle [expr {($bank_west + $core_right) / 2.0}]
set clock_regions [list \
    fabric $core_left $fabric_east \
    corridor $fabric_east $filter_west \
    filter $filter_west $bank_west \
    bank_west $bank_west $bank_middle \
    bank_east $bank_middle $core_right]

# Sort the bunch clock's sinks by region
set clock_net [$block findNet bunch_clk]
foreach {region west east} $clock_regions {
    set sinks($region) {}
}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach {region west east} $clock_regions {
        if {$x < $east || $region eq "bank_east"} {
            lappend sinks($region) $iterm
            break
        }
    }
}

# Add a clock buffer at a place and join its input net
proc add_clock_buffer {name x y input} {
    global block trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [database_units $x] [database_units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $output
}

# Build the trunk along the middle of the strip
# The root stands at the pin in the middle of the west edge. One trunk buffer per region follows at the
# region's middle, and each drives the next and a tap buffer. The tap takes the region's sinks, so that the
# leaf trees hang from the trunk and the trunk's own loads stay light.
set trunk [add_clock_buffer bunch_clk_root [expr {$core_left + 1.0}] $middle $clock_net]
foreach {region west east} $clock_regions {
    if {![llength $sinks($region)]} continue
    set x [expr {($west + $east) / 2.0}]
    set trunk [add_clock_buffer bunch_clk_trunk_$region $x $middle $trunk]
    set tap [add_clock_buffer bunch_clk_tap_$region $x [expr {$middle - $row_height}] $trunk]
    foreach iterm $sinks($region) {
        $iterm disconnect
        $iterm connect $tap
    }
    puts [format "cts: %s tap at x %.0f um with %d sinks" $region $x [llength $sinks($region)]]
}

# Legalize the trunk
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement

# Build the leaf trees
# The tree builder treats the trunk as the design's own buffers and balances every leaf, gated branches
# too, against the root. Clock gates may be copied to the clusters that they clock, because a gate that
# clocks registers over a millimetre otherwise sits a whole tree above them.
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_trunk_cell \
    -max_sink_slew $clock_sink_slew -clone_clock_gates

# Time the ports against the tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_latency
report_corners

# Size the clock gates for their subtrees and keep them
# Setup repair sizes a gate down for its enable path and leaves its clock output too weak for the wire to its
# subtree, so each gate is sized by the first repair and held at that size from then on.
repair_design -case_ports
set clock_gates 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
        incr clock_gates
    }
}
puts "cts: $clock_gates clock gates kept at their size"

# Repair setup, then the enables and other nets that setup repair left over their limits, then hold
repair_timing -setup
repair_design -case_ports
repair_timing -hold -hold_margin $hold_margin

# Legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
check_placement -verbose

# Report the trees and timing after repair
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage build/cts/4_cts
