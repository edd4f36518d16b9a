# Clock trees

source flow/corners.tcl
open_corners build/place/3_place.odb

set block [ord::get_db_block]

# Build the trees
# The tree builder balances every leaf, gated branches too, against the pin. Clock gates may be copied to the
# clusters that they clock, because a gate that clocks registers over a millimetre otherwise sits a whole tree
# above them.
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_cell \
    -max_sink_slew $clock_sink_slew -clone_clock_gates

# Split and strengthen the select leaves at the ECO room
# The ECO hangs its new flops on the select gate's leaves that clock the stage register near the room, a share
# on each, and a leaf takes at most eco_leaf_flops of them within the clock-pin slew aim. The tree
# builder makes two to five such leaves, so the leaf with the most sinks is split in two until there are
# enough: a copy of its driver, fed from the same net, takes the sinks on one side of it.
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
set room_x [expr {($room_x0 + $room_x1) / 2.0}]
set room_y [expr {($room_y0 + $room_y1) / 2.0}]
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set eco_leaves {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [leaf_driver $net]
    set stage_sinks 0
    foreach iterm [leaf_sinks $net] {
        if {[string match $eco_stage_pattern [[$iterm getInst] getName]]} { incr stage_sinks }
    }
    if {$driver eq "" || !$stage_sinks} continue
    lassign [inst_centre $driver] x y
    if {abs($x - $room_x) + abs($y - $room_y) > $eco_leaf_reach} continue
    lappend eco_leaves $net
}
if {![llength $eco_leaves]} { error "cts: no select leaf within $eco_leaf_reach um of the ECO room" }
set needed [expr {($eco_new_flops + $eco_leaf_flops - 1) / $eco_leaf_flops}]
while {[llength $eco_leaves] < $needed} {
    set widest ""
    foreach net $eco_leaves {
        if {$widest eq "" || [llength [leaf_sinks $net]] > [llength [leaf_sinks $widest]]} { set widest $net }
    }
    set sinks [leaf_sinks $widest]
    if {[llength $sinks] < 2} { error "cts: [llength $eco_leaves] select leaves at the ECO room, $needed needed" }
    # Split across the sinks' longer spread
    set xs [lmap iterm $sinks { lindex [inst_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $sinks { lindex [inst_centre [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -command [list apply {{axis a b} {
        expr {[lindex [inst_centre [$a getInst]] $axis] < [lindex [inst_centre [$b getInst]] $axis] ? -1 : 1}
    }} $axis] $sinks]
    set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set driver [leaf_driver $widest]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set copy_net [odb::dbNet_create $block "[$widest getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $moved {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation [database_units [expr {$sum_x / [llength $moved]}]] \
        [database_units [expr {$sum_y / [llength $moved]}]]
    $copy setPlacementStatus PLACED
    puts [format "cts: split %s, %d of its %d sinks to %s" [$widest getName] [llength $moved] \
        [llength $sinks] [$copy_net getName]]
    lappend eco_leaves $copy_net
}
foreach net $eco_leaves {
    set driver [leaf_driver $net]
    set stage_sinks 0
    foreach iterm [leaf_sinks $net] {
        if {[string match $eco_stage_pattern [[$iterm getInst] getName]]} { incr stage_sinks }
    }
    lassign [inst_centre $driver] x y
    puts [format "cts: ECO leaf %s, %s with %d sinks, %d of them stage sinks, at (%.1f %.1f), now %s" \
        [$net getName] [[$driver getMaster] getName] [llength [leaf_sinks $net]] $stage_sinks $x $y $eco_leaf_cell]
    replace_cell [get_cells [$driver getName]] $eco_leaf_cell
}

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

# Repair setup, the loop with its headroom, then the enables and other nets that setup repair left over their
# limits, then hold
loop_headroom 1 $setup_margin
repair_timing -setup -setup_margin $setup_margin
loop_headroom 0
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
