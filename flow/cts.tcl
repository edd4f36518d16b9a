# Clock trees
#
# The bunch clock is built as the physical plan's Clocks section designs it: a root buffer at the pin, a trunk
# of buffers along the strip at the pin's height, and a tap for each group of sinks, from which the tree
# builder makes the regional tree. The script finds the pin, the sinks, the clock gates and the select leaves
# at the ECO room by query; its numbers come from the floorplan or from settings.tcl.

source flow/corners.tcl
open_corners build/place/3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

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

# Registers that a sink of the pin's net clocks: one for a register, those behind it for a clock gate
proc sink_weight {iterm} {
    global clock_gate_pattern
    set inst [$iterm getInst]
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} { return 1 }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 1 }
    return [llength [leaf_sinks $net]]
}

# Place a new cell at a point, on the row grid; detailed placement legalizes it afterwards
proc place_new {master name x y} {
    global block db site_width row_height core_x0 core_y0
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set sx [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set sy [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    $inst setLocation [database_units $sx] [database_units $sy]
    $inst setPlacementStatus PLACED
    return $inst
}

# A new clock net driven by a new cell's output
proc drive_net {inst name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# The pin and its sinks
set pin_term [$block findBTerm $trunk_clock]
if {$pin_term eq "NULL"} { error "cts: no clock pin $trunk_clock" }
set pin_net [$pin_term getNet]
set pin_box [$pin_term getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Clock gates placed for their own registers
# A gate that clocks many registers, or registers spread far along the strip, sits a whole tree above them,
# and the tree builder balances every other gate's registers to that depth. Such a gate is split: its
# registers are halved across their longer spread until each part holds at most gate_part_sinks of them
# within gate_part_span, and each part gets its own copy of the gate, fed from the same clock, enable and
# test enable, and placed at its registers' centre.
proc split_sinks {sinks} {
    global gate_part_sinks gate_part_span
    set xs [lmap iterm $sinks { lindex [inst_centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $sinks { lindex [inst_centre [$iterm getInst]] 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $gate_part_sinks && max($span_x, $span_y) <= $gate_part_span} {
        return [list $sinks]
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -real -index 1 [lmap iterm $sinks {
        list $iterm [lindex [inst_centre [$iterm getInst]] $axis]
    }]]
    set sorted [lmap pair $sorted { lindex $pair 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
}
proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [inst_centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}
set gate_copies 0
foreach gate [$block getInsts] {
    if {![string match $clock_gate_pattern [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    # The SRAMs' gates stand at their clock pins, placed there before the cells were spread
    set macro_gate 0
    foreach iterm [leaf_sinks $gated_net] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_gate 1 }
    }
    if {$macro_gate} continue
    # The ECO's stage register keeps a part of its own, on whose leaves the ECO hangs its new flops
    set stage_sinks {}
    set other_sinks {}
    foreach iterm [leaf_sinks $gated_net] {
        if {[string match $eco_stage_pattern [[$iterm getInst] getName]]} {
            lappend stage_sinks $iterm
        } else {
            lappend other_sinks $iterm
        }
    }
    if {[llength $stage_sinks] && [llength $other_sinks]} {
        set parts [concat [list $stage_sinks] [split_sinks $other_sinks]]
    } else {
        set parts [split_sinks [leaf_sinks $gated_net]]
    }
    set part_index 0
    foreach part $parts {
        lassign [centre_of $part] x y
        if {$part_index == 0} {
            set copy $gate
            set copy_net $gated_net
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part_index"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_part$part_index"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr gate_copies
        }
        $copy setLocation [database_units $x] [database_units $y]
        $copy setPlacementStatus PLACED
        incr part_index
    }
    if {[llength $parts] > 1} { puts [format "cts: %s split into %d parts" [$gate getName] [llength $parts]] }
}
puts "cts: $gate_copies copies of clock gates placed for their own registers"

# Sink groups
# A sink of the pin's net, a register or a clock gate, belongs to the east group if it stands east of the
# macros' west edge less the margin, and to the west group otherwise. The SRAMs' gates stand at their pins.
set macro_west ""
foreach macro [sram_instances] {
    set x [microns [[$macro getBBox] xMin]]
    if {$macro_west eq "" || $x < $macro_west} { set macro_west $x }
}
set east_start [expr {$macro_west - $trunk_east_margin}]
# The east group is cut into bands of east_band um along the strip, each with a tap of its own, so that each
# regional tree stays within its band and the trunk carries the clock along the channel.
set groups [dict create west {}]
foreach iterm [leaf_sinks $pin_net] {
    lassign [inst_centre [$iterm getInst]] x y
    if {$x < $east_start} {
        dict lappend groups west $iterm
    } else {
        dict lappend groups east_[expr {int(($x - $east_start) / $east_band) + 1}] $iterm
    }
}
set group_order [lsort -command {apply {{a b} {
    if {$a eq "west"} { return -1 }
    if {$b eq "west"} { return 1 }
    expr {[string range $a 5 end] - [string range $b 5 end]}
}}} [dict keys $groups]]

# Each tap stands at its group's centre of gravity in x, weighted by the registers that a sink clocks, on the
# trunk's line
set tap_x [dict create]
dict for {group sinks} $groups {
    if {![llength $sinks]} { error "cts: no sink of $trunk_clock in the $group group" }
    set sum 0.0
    set weight 0
    foreach iterm $sinks {
        set w [sink_weight $iterm]
        set sum [expr {$sum + $w * [lindex [inst_centre [$iterm getInst]] 0]}]
        incr weight $w
    }
    dict set tap_x $group [expr {$sum / $weight}]
    puts [format "cts: %s group, %d sinks clocking %d registers, tap at x %.1f um" $group [llength $sinks] \
        $weight [dict get $tap_x $group]]
}

# The root buffer stands at the pin, inside the core; it drives the trunk to the west tap, and buffers at most
# trunk_spacing apart carry it on to the east tap.
set trunk_cells {}
set trunk_nets {}
set root [place_new $trunk_cell clk_trunk_root [expr {$core_x0 + $site_width}] $pin_y]
[$root findITerm A] connect $pin_net
set net [drive_net $root clk_trunk_net_root]
lappend trunk_cells $root
lappend trunk_nets $net
set taps {}
set here [expr {$core_x0 + $site_width}]
set stage 0
foreach group $group_order {
    set x [dict get $tap_x $group]
    set legs [expr {max(1, int(ceil(($x - $here) / $trunk_spacing)))}]
    # Repeaters between here and the tap, evenly spaced
    for {set leg 1} {$leg < $legs} {incr leg} {
        incr stage
        set repeater [place_new $trunk_cell clk_trunk_$stage [expr {$here + ($x - $here) * $leg / $legs}] $pin_y]
        [$repeater findITerm A] connect $net
        set net [drive_net $repeater clk_trunk_net_$stage]
        lappend trunk_cells $repeater
        lappend trunk_nets $net
    }
    # The tap's buffer, one row above the trunk, drives the group's sinks
    set tap [place_new $tap_cell clk_tap_$group $x [expr {$pin_y + $row_height}]]
    [$tap findITerm A] connect $net
    set tap_net [drive_net $tap clk_tap_net_$group]
    foreach iterm [dict get $groups $group] {
        $iterm disconnect
        $iterm connect $tap_net
    }
    dict set taps $group [list $tap $tap_net $net]
    # The trunk goes on from the tap's point
    if {$group ne [lindex $group_order end]} {
        incr stage
        set repeater [place_new $trunk_cell clk_trunk_$stage $x $pin_y]
        [$repeater findITerm A] connect $net
        set net [drive_net $repeater clk_trunk_net_$stage]
        lappend trunk_cells $repeater
        lappend trunk_nets $net
    }
    set here $x
}
detailed_placement
foreach inst $trunk_cells {
    lassign [inst_centre $inst] x y
    puts [format "cts: trunk %s at (%.1f %.1f)" [$inst getName] $x $y]
}

# The trunk and tap cells are kept as placed, and the trunk nets get the spaced rule
create_ndr -name $trunk_ndr -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach inst $trunk_cells { set_dont_touch [$inst getName] }
dict for {group tap} $taps { set_dont_touch [[lindex $tap 0] getName] }
foreach net $trunk_nets {
    set_dont_touch [$net getName]
    assign_ndr -ndr $trunk_ndr -net [$net getName]
}

# Regional trees
# First the trees behind every clock gate, then the trees from the taps and the hclk pin, which the tree
# builder balances against the gates' built insertion delays. The builder starts each tree with a root buffer
# of its own; where that buffer is the only load of a gate or a tap and drives at most collapse_loads other
# buffers, it adds a stage and nothing else, so its loads are moved onto the gate's or the tap's net and it is
# removed.
proc collapse_root {net_name max_loads} {
    global block
    set net [$block findNet $net_name]
    set sinks [leaf_sinks $net]
    if {[llength $sinks] != 1} return
    set root [[lindex $sinks 0] getInst]
    if {![string match clkbuf_0_* [$root getName]]} return
    set root_net [[$root findITerm X] getNet]
    # Only a root that drives a few buffers: a gate that took registers or many buffers on itself left their
    # clock pins with a slow edge (run R26)
    set root_loads [leaf_sinks $root_net]
    if {[llength $root_loads] > $max_loads} return
    foreach iterm $root_loads {
        if {[[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "A"} return
    }
    foreach iterm [leaf_sinks $root_net] {
        $iterm disconnect
        $iterm connect $net
    }
    [$root findITerm A] disconnect
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr ::collapsed_roots
}
# An SRAM's gate drives the SRAM's clock pin beside it without a tree of its own.
set gated_nets {}
set leaf_gates 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_pattern [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set sinks [leaf_sinks $net]
        set macro_gate 0
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro_gate 1 }
        }
        if {$macro_gate} {
            incr leaf_gates
            continue
        }
        lappend gated_nets [$net getName]
    }
}
puts "cts: $leaf_gates SRAM gates drive their clock pins, [llength $gated_nets] gates get a tree"
set collapsed_roots 0
# Only the gated trees' cells may be picked for them
set larger_cells {}
foreach cell $clock_tree_cells {
    if {$cell ni $gated_tree_cells} { lappend larger_cells $cell }
}
set_dont_use [concat $clock_dont_use $larger_cells]
clock_tree_synthesis -buf_list $gated_tree_cells -root_buf $gated_root_cell -max_sink_slew $clock_sink_slew \
    -sink_clustering_buffer $gated_tree_cells -clk_nets $gated_nets
foreach net $gated_nets { collapse_root $net $collapse_loads }
unset_dont_use $larger_cells
# The gated trees keep their buffers while the trees above them are built: the builder otherwise sized them
# up to clkbuf_16 for its balance
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { set_dont_touch [$inst getName] }
}
set tap_nets [list [[[$block findBTerm hclk] getNet] getName]]
dict for {group tap} $taps { lappend tap_nets [[lindex $tap 1] getName] }
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_cell -max_sink_slew $clock_sink_slew \
    -sink_clustering_buffer $clock_leaf_cells -clk_nets $tap_nets
unset_dont_use $clock_dont_use
dict for {group tap} $taps { collapse_root [[lindex $tap 1] getName] $tap_collapse_loads }
puts "cts: $collapsed_roots root buffers with a single load removed"

# Tap stages
# A tap with no stage of its own only gives the builder a net to start from: the trunk drives the regional
# tree's first buffers directly, which saves a stage of about 0.4 ns at ss. A tap with stages keeps its buffer
# and puts more in front of it, which holds an early group back to the others.
dict for {group tap} $taps {
    lassign $tap tap_inst tap_net trunk_net
    if {[dict exists $tap_stages $group]} {
        set stages [dict get $tap_stages $group]
    } else {
        set stages [dict get $tap_stages [lindex [split $group _] 0]]
    }
    if {$stages >= 1} {
        lassign [inst_centre $tap_inst] x y
        unset_dont_touch [$trunk_net getName]
        unset_dont_touch [$tap_inst getName]
        set input_iterm [$tap_inst findITerm A]
        for {set extra 1} {$extra < $stages} {incr extra} {
            set delay [place_new $tap_cell clk_tap_${group}_stage$extra $x [expr {$y + $extra * $row_height}]]
            [$delay findITerm A] connect $trunk_net
            set delay_net [drive_net $delay clk_tap_net_${group}_stage$extra]
            $input_iterm disconnect
            $input_iterm connect $delay_net
            set input_iterm [$delay findITerm A]
            lappend trunk_cells $delay
            lappend trunk_nets $delay_net
        }
        foreach inst $trunk_cells { set_dont_touch [$inst getName] }
        set_dont_touch [$tap_inst getName]
        foreach net $trunk_nets { set_dont_touch [$net getName] }
        puts [format "cts: %s tap, %d stages" $group $stages]
        continue
    }
    set loads [leaf_sinks $tap_net]
    unset_dont_touch [$trunk_net getName]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $trunk_net
    }
    unset_dont_touch [$tap_inst getName]
    [$tap_inst findITerm A] disconnect
    odb::dbInst_destroy $tap_inst
    odb::dbNet_destroy $tap_net
    set_dont_touch [$trunk_net getName]
    puts [format "cts: %s tap, %d loads on the trunk net %s" $group [llength $loads] [$trunk_net getName]]
}
detailed_placement

# Split and strengthen the select leaves at the ECO room
# The ECO hangs its new flops on the select gate's leaves that clock the stage register near the room, a share
# on each, and a leaf takes at most eco_leaf_flops of them within the clock-pin slew aim. The tree
# builder makes two to five such leaves, so the leaf with the most sinks is split in two until there are
# enough: a copy of its driver, fed from the same net, takes the sinks on one side of it.
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
set room_x [expr {($room_x0 + $room_x1) / 2.0}]
set room_y [expr {($room_y0 + $room_y1) / 2.0}]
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
    unset_dont_touch [$driver getName]
    replace_cell [get_cells [$driver getName]] $eco_leaf_cell
}

# Keep the tree's buffers at the sizes that the builder balanced them with
# Setup and design repair upsized 584 leaf buffers to buf_16 and buf_12 (run K1), which the builder had built
# with clkbuf_4 to clkbuf_16: the tree's power and its balance are the builder's, so the buffers on clock nets
# are held, as the trunk is.
set held_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set_dont_touch [$inst getName]
    incr held_buffers
}
puts "cts: $held_buffers tree buffers held at their size"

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
