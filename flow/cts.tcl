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

# Strengthen the select leaves at the ECO room
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
set room_x [expr {($room_x0 + $room_x1) / 2.0}]
set room_y [expr {($room_y0 + $room_y1) / 2.0}]
set eco_leaves 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set stage_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match $eco_stage_pattern [[$iterm getInst] getName]]} {
            incr stage_sinks
        }
    }
    if {$driver eq "" || !$stage_sinks} continue
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    if {abs($x - $room_x) + abs($y - $room_y) > $eco_leaf_reach} continue
    puts [format "cts: ECO leaf %s, %s with %d stage sinks at (%.1f %.1f), now %s" [$net getName] \
        [[$driver getMaster] getName] $stage_sinks $x $y $eco_leaf_cell]
    replace_cell [get_cells [$driver getName]] $eco_leaf_cell
    incr eco_leaves
}
if {!$eco_leaves} { error "cts: no select leaf within $eco_leaf_reach um of the ECO room" }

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
