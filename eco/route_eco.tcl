# Limiter ECO on the routed database

set ::clock_tree_built 1
source flow/corners.tcl
set base_database $::env(ECO_BASE)
set cone_files [list $::env(ECO_CONE_A) $::env(ECO_CONE_B)]
set out_dir $::env(ECO_OUT)
file mkdir $out_dir
open_corners $base_database
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# Find an instance by its plain name
# The database keeps the brackets of bus bits escaped, so both spellings are tried.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach spelling [list [escaped $name] $name] {
        set inst [$block findInst $spelling]
        if {$inst ne "NULL"} { return $inst }
    }
    error "route_eco: no instance $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "route_eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_physical {inst} {
    global physical_cells diode_cell
    set master [[$inst getMaster] getName]
    expr {$master in $physical_cells || $master eq $diode_cell}
}

# Count a net's loads, leaving out antenna diodes
proc signal_loads {net} {
    global diode_cell
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} continue
        lappend loads $iterm
    }
    return $loads
}

# Take the fill out, and hold every placed cell
# The detailed placer then moves only the cells that the ECO adds or resizes.
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        set held_in_place([$inst getName]) 1
    }
}
puts "route_eco: $fill_removed fill cells removed, [array size held_in_place] cells held in place"

# Open an incremental routing session ahead of the edits
global_route -start_incremental
set touched {}
set added {}
set new_flops {}
set removed 0

# Load x_q from the nets that load n_q
# In the ECO x_q is the noise alone, sign-extended, and n_q loads the same noise at the same edge.
set x_sources {}
for {set bit 0} {$bit < 17} {incr bit} {
    set x_reg [find_inst "u_limiter.x_q\[$bit\]\$_DFF_P_"]
    set n_reg [find_inst "u_limiter.n_q\[[expr {min($bit, 15)}]\]\$_DFF_P_"]
    set old_net [pin_net $x_reg D]
    set new_net [pin_net $n_reg D]
    [$x_reg findITerm D] disconnect
    [$x_reg findITerm D] connect $new_net
    lappend x_sources [$old_net getName]
    lappend touched [$new_net getName]
}

# Sweep the cells that fed x_q alone
# Each net that has lost its last load takes its driver and its antenna diodes with it, back to the registers.
set pending $x_sources
set swept_masters {}
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $diode_cell} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    if {$driver ne "" && [$driver findITerm CLK] eq "NULL" && [$driver findITerm GCLK] eq "NULL"} {
        set outputs_free 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                if {[llength [signal_loads [$iterm getNet]]]} { set outputs_free 0 }
            }
        }
        if {$outputs_free} {
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                    lappend pending [$input getName]
                    lappend touched [$input getName]
                }
            }
            dict incr swept_masters [[$driver getMaster] getName]
            odb::dbInst_destroy $driver
            incr removed
        }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "route_eco: $removed cells swept ([join [lsort -stride 2 -index 1 -integer -decreasing $swept_masters] { }])"

# Take sel_q's D pins off the selected product, and add the pair registers beside sel_q
# All load from the stage A cone, on sel_q's master.
for {set bit 0} {$bit < 18} {incr bit} {
    set sel_reg [find_inst "u_limiter.sel_q\[$bit\]\$_DFF_P_"]
    set select_net [pin_net $sel_reg D]
    set boundary(@prod_sel\[$bit\]) $select_net
    [$sel_reg findITerm D] disconnect
    set sum_net [odb::dbNet_create $block "u_limiter.half_sum\\\[$bit\\\]"]
    [$sel_reg findITerm D] connect $sum_net
    set boundary(@sel_d\[$bit\]) $sum_net
    set boundary(@sel_q\[$bit\]) [pin_net $sel_reg Q]
    set flop_bit($sel_reg) $bit
    lappend touched [$select_net getName] [$sum_net getName]
    foreach {register label first} {sel_generate_q generate_d 0 sel_propagate_q propagate_d 2} {
        if {$bit < $first || $bit > 16} continue
        set name "u_limiter.$register\\\[$bit\\\]\$_DFF_P_"
        set flop [odb::dbInst_create $block [$sel_reg getMaster] $name]
        if {$flop eq "NULL"} { error "route_eco: could not add $name" }
        set d_net [odb::dbNet_create $block "u_limiter.${label}\\\[$bit\\\]"]
        [$flop findITerm D] connect $d_net
        set q_net [odb::dbNet_create $block "u_limiter.$register\\\[$bit\\\]"]
        [$flop findITerm Q] connect $q_net
        set boundary(@$label\[$bit\]) $d_net
        set boundary(@$register\[$bit\]) $q_net
        set flop_bit($flop) $bit
        lappend touched [$d_net getName] [$q_net getName]
        lappend added $flop
        lappend new_flops $flop
    }
}
for {set bit 0} {$bit < 16} {incr bit} {
    set boundary(@f_q\[$bit\]) [pin_net [find_inst "u_limiter.f_q\[$bit\]\$_DFF_P_"] Q]
    lappend touched [$boundary(@f_q\[$bit\]) getName]
}

# Add the cones of the ECO netlist
# Stage A forms the half sums and carries, stage B resolves the carries into kick_sum.
set cone_cells 0
foreach cone_file $cone_files {
    set channel [open $cone_file r]
    set cone_lines [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    foreach line $cone_lines {
        set wiring [lassign $line master_name name]
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "route_eco: no master $master_name" }
        set inst [odb::dbInst_create $block $master $name]
        if {$inst eq "NULL"} { error "route_eco: could not add $name" }
        foreach {pin net_name} $wiring {
            if {[info exists boundary($net_name)]} {
                set net $boundary($net_name)
            } elseif {[string match @kick_sum* $net_name]} {
                set bit [string range $net_name 10 end-1]
                set net [odb::dbNet_create $block "u_limiter.kick_sum\\\[$bit\\\]"]
                set boundary($net_name) $net
            } elseif {[string match @* $net_name]} {
                error "route_eco: unknown boundary $net_name in $cone_file"
            } else {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
            }
            [$inst findITerm $pin] connect $net
            lappend touched [$net getName]
        }
        lappend added $inst
        set is_cone($inst) 1
        incr cone_cells
    }
}
puts "route_eco: $cone_cells cone cells and [llength $new_flops] flops added"

# Tell whether a buffer or inverter leads to a scan input, a few cells deep
proc leads_to_scan {inst depth} {
    if {![regexp {buf|dly|inv} [[$inst getMaster] getName]]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
            if {$depth > 0 && [leads_to_scan [$iterm getInst] [expr {$depth - 1}]]} { return 1 }
        }
    }
    return 0
}

# Move the loads of sel_q to kick_sum
# Scan links stay on sel_q. A buffer that leads to one stays too, and its other loads move.
proc move_loads {net sum_net} {
    global is_cone
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[info exists is_cone($inst)] || [is_physical $inst]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[leads_to_scan $inst 16]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr moved [move_loads [$output getNet] $sum_net]
                }
            }
            continue
        }
        $iterm disconnect
        $iterm connect $sum_net
        incr moved
    }
    return $moved
}

set moved_loads 0
for {set bit 0} {$bit < 18} {incr bit} {
    if {![info exists boundary(@kick_sum\[$bit\])]} continue
    set q_net $boundary(@sel_q\[$bit\])
    set sum_net $boundary(@kick_sum\[$bit\])
    incr moved_loads [move_loads $q_net $sum_net]
    lappend touched [$q_net getName] [$sum_net getName]
}
puts "route_eco: $moved_loads loads moved from sel_q to kick_sum"

# Aim each new cell at the cells on its nets
# Stage A's cells and the new flops go to the sel_q register of their bit, where the late selected product
# already ends; the kick comes from f_q a clock early, so its long wires cost nothing. Stage B's cells start
# at the middle of sel_q and move ten times to the mean of their neighbours.
set sel_centers {}
for {set bit 0} {$bit < 18} {incr bit} {
    set sel_center($bit) [center [find_inst "u_limiter.sel_q\[$bit\]\$_DFF_P_"]]
    lappend sel_centers $sel_center($bit)
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $sel_centers { lindex $point 0 }]] / 18}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $sel_centers { lindex $point 1 }]] / 18}]
# With room kept in the base, each bit's stage A cells and new flops go to their own part of the room, three
# bits to a row, beside the sel_q flops that stay around it; without, to the bit's sel_q flop.
if {[info exists eco_room_box]} {
    lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
    set room_x0 [database_units $room_x0]
    set room_y0 [database_units $room_y0]
    set room_x1 [database_units $room_x1]
    set room_y1 [database_units $room_y1]
    proc bit_aim {bit} {
        global room_x0 room_y0 room_x1 room_y1
        set column [expr {$bit % 3}]
        set row [expr {$bit / 3}]
        list [expr {$room_x0 + ($column + 0.5) * ($room_x1 - $room_x0) / 3}] \
            [expr {$room_y0 + ($row + 0.5) * ($room_y1 - $room_y0) / 6}]
    }
    set start_x [expr {($room_x0 + $room_x1) / 2}]
    set start_y [expr {($room_y0 + $room_y1) / 2}]
} else {
    proc bit_aim {bit} {
        global sel_center
        return $sel_center($bit)
    }
}
set stage_b_cells {}
set stage_a_inner {}
foreach inst $added {
    set place($inst) [list $start_x $start_y]
    set aim_bit ""
    if {[info exists flop_bit($inst)]} { set aim_bit $flop_bit($inst) }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach {label first last} {sel_d 0 17 generate_d 0 16 propagate_d 2 16} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                if {$net eq $boundary(@$label\[$bit\])} { set aim_bit $bit }
            }
        }
    }
    if {$aim_bit ne ""} {
        set place($inst) [bit_aim $aim_bit]
    } elseif {[string match u_limiter.kick_a_* [$inst getName]]} {
        lappend stage_a_inner $inst
    } else {
        lappend stage_b_cells $inst
    }
}

proc pull {inst} {
    global place
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [is_physical $neighbour]} continue
            if {[info exists place($neighbour)]} {
                lassign $place($neighbour) x y
            } else {
                lassign [center $neighbour] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count} { set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
}

for {set round 0} {$round < 10} {incr round} {
    foreach inst [concat $stage_a_inner $stage_b_cells] {
        pull $inst
    }
}
puts "route_eco: [expr {[llength $added] - [llength $stage_b_cells] - [llength $stage_a_inner]}] cells aimed at sel_q,\
    [expr {[llength $stage_b_cells] + [llength $stage_a_inner]}] pulled to their neighbours"

# Legalize the new cells beside their aims
# Every held cell stays, so the placer takes free sites only.
proc place_at_aims {cells} {
    global place conb_padding
    foreach inst $cells {
        lassign $place($inst) x y
        set master [$inst getMaster]
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    set farthest 0
    foreach inst $cells {
        lassign $place($inst) x y
        lassign [center $inst] cx cy
        set farthest [expr {max($farthest, abs($cx - $x) + abs($cy - $y))}]
    }
    puts [format "route_eco: %d cells placed, farthest %.1f um from its aim" [llength $cells] [microns $farthest]]
}

place_at_aims $added

# Find the clock gate above a leaf, or none for a leaf of the ungated clock
proc leaf_gate {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm GCLK] ne "NULL"} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    error "route_eco: no end above clock net [$net getName]"
}

# Clock the new flops from the select gate's leaves whose drivers lie within reach of the stage register
# Each flop takes the nearest driver with room, so that the clock wires stay short and each leaf's slew
# within the limit. Most of the gate's leaves clock power_q and leak_q at the south edge, half a millimetre
# away.
set leaf_reach [database_units 220.0]
lassign [center [lindex $new_flops 0]] first_x first_y
set select_gate [leaf_gate [pin_net [find_inst "u_limiter.sel_q\[0\]\$_DFF_P_"] CLK]]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lassign [center $driver] dx dy
    if {abs($dx - $first_x) + abs($dy - $first_y) > $leaf_reach} continue
    if {[leaf_gate $net] ne $select_gate} continue
    lappend leaves $net
    set leaf_driver($net) [list $dx $dy]
    set leaf_flops($net) 0
}
if {![llength $leaves]} { error "route_eco: no select clock leaf within reach of the new flops" }
set limit [expr {([llength $new_flops] + [llength $leaves] - 1) / [llength $leaves]}]
puts "route_eco: [llength $leaves] select clock leaves within reach, at most $limit new flops on each"
foreach flop $new_flops {
    lassign [center $flop] x y
    set best ""
    foreach net $leaves {
        if {$leaf_flops($net) >= $limit} continue
        lassign $leaf_driver($net) dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "route_eco: no select leaf with room for [$flop getName]" }
    lassign $best distance leaf
    incr leaf_flops($leaf)
    [$flop findITerm CLK] connect $leaf
    lappend touched [$leaf getName]
    puts [format "route_eco: %s on %s, %.1f um from its driver" [$flop getName] [$leaf getName] [microns $distance]]
}

# Drive the new flops' scan enables from buffers of their own
# Each group of eight new flops gets a buffer at its middle, fed from the scan enable net whose driver lies
# nearest, a different net for each. A net's slew grows with the wire to the new buffer, so the driver's
# distance counts, not the nearest flop's, and a net already within 0.15 ns of the slew limit is passed over.
# Slew is timed with the case analysis on scan_en lifted, since a held net shows none.
# Only flops count: a clock gate's SCE pin carries test_mode, not scan_en.
estimate_parasitics -placement
set test_ports [get_ports {test_mode scan_en}]
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $test_ports
}
set_mode func
set enable_slew_limit 0.75
set enable_slew_room 0.15
set enable_sources {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_flops $inst] >= 0} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [info exists enable_seen($net)]} continue
    set enable_seen($net) 1
    set driver ""
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} { set slew [expr {max($slew, [get_property $pin slew_max])}] }
    }
    if {$driver eq ""} continue
    if {$slew > $enable_slew_limit - $enable_slew_room} continue
    lappend enable_sources [list $driver $net $slew]
}
foreach {mode level} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $level $test_ports
}
set_mode func
foreach inst [$block getInsts] {
    if {[string match u_limiter.sel_q* [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
        set enable_fed([[$inst findITerm SCE] getNet]) 1
    }
}
set enable_buffers {}
set by_position [lsort -command {apply {{a b} {
        lassign [center $a] ax ay
        lassign [center $b] bx by
        expr {$ay + $ax < $by + $bx ? -1 : 1}
    }}} $new_flops]
for {set first 0} {$first < [llength $by_position]} {incr first 8} {
    set group [lrange $by_position $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach flop $group {
        lassign [center $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach source $enable_sources {
        lassign $source driver net slew
        if {[info exists enable_fed($net)]} continue
        lassign [center $driver] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $slew] }
    }
    if {$best eq ""} { error "route_eco: no scan enable net with room for the group at [microns $x] [microns $y]" }
    puts [format "route_eco: enable group %d fed from %s, driver %.1f um away, %.3f ns of slew" \
        [expr {$first / 8}] [[lindex $best 1] getName] [microns [lindex $best 0]] [lindex $best 2]]
    set enable_fed([lindex $best 1]) 1
    set index [llength $enable_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] \
        u_limiter.eco_scan_enable_buffer_$index]
    [$buffer findITerm A] connect [lindex $best 1]
    set output [odb::dbNet_create $block u_limiter.eco_scan_enable_$index]
    [$buffer findITerm X] connect $output
    foreach flop $group {
        [$flop findITerm SCE] connect $output
    }
    set place($buffer) [list $x $y]
    lappend enable_buffers $buffer
    lappend added $buffer
    lappend touched [[lindex $best 1] getName] [$output getName]
}
place_at_aims $enable_buffers
puts "route_eco: [llength $enable_buffers] scan enable buffers added"

# Find the select registers, whose chain link the new flops join
set select_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_limiter\.(sel_q|power_q|leak_q)\\?\[} [$inst getName]] && [lsearch -exact $new_flops $inst] < 0} {
        lappend select_registers $inst
    }
}
proc nearest_register {inst registers} {
    lassign [center $inst] x y
    set best ""
    foreach register $registers {
        lassign [center $register] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $register] }
    }
    return $best
}

# Put the new flops into the chain of the nearest select register
# The link into that register is cut, and the new flops fill it in bit order.
lassign [nearest_register [lindex $new_flops end] $select_registers] distance successor
set link [pin_net $successor SCD]
[$successor findITerm SCD] disconnect
foreach flop $new_flops {
    [$flop findITerm SCD] connect $link
    lappend touched [$link getName]
    set link [pin_net $flop Q]
}
[$successor findITerm SCD] connect $link
puts "route_eco: new flops' chain link ends at [$successor getName]"

# Trace every chain from its scan input to its scan output
# A link may pass through buffers, inverter pairs and delay cells that repair inserted, so each is followed a
# few cells deep.
proc next_link {net out_name depth} {
    global diode_cell
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} { return out }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {buf|dly|inv} $master]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set found [next_link [$output getNet] $out_name [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

set report [open $out_dir/scan_chains.rpt w]
dict for {clock indexes} $scan_chains {
    foreach index $indexes {
        set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
        set out_name "$scan_out_port\[$index\]"
        set flops {}
        while {1} {
            set found [next_link $net $out_name 16]
            if {$found eq "out"} break
            if {$found eq ""} { error "route_eco: chain $index stops at net [$net getName]" }
            if {[llength $flops] > 20000} { error "route_eco: chain $index does not end" }
            lappend flops $found
            set net [pin_net $found Q]
        }
        puts $report "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
        puts "route_eco: chain $index on $clock, [llength $flops] flops"
    }
}
close $report

# Take the old wires off the touched nets and route them globally
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "route_eco: [llength $touched] nets touched, $rerouted wires removed"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Repair the ECO's own nets on their global routes
# Every other net and cell is held with dont_touch, so that repair buffers only the touched nets and resizes
# only the new cells and the drivers of those nets. Clock nets stay held. The scan enable nets that took new
# flops are repaired too, with the case analysis on scan_en lifted, since repair passes over a held net.
estimate_parasitics -global_routing
report_corners
foreach flop $new_flops {
    set clock_leaf([pin_net $flop CLK]) 1
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[info exists clock_leaf($net)]} continue
    set repairable($net) 1
}
set held_nets 0
foreach net [$block getNets] {
    if {![info exists repairable($net)]} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
set held_cells 0
foreach inst [$block getInsts] {
    set free [expr {[lsearch -exact $added $inst] >= 0}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [info exists repairable([$iterm getNet])]} { set free 1; break }
    }
    if {!$free} {
        $inst setDoNotTouch 1
        incr held_cells
    }
    set master_before($inst) [[$inst getMaster] getName]
}
puts "route_eco: $held_nets nets and $held_cells cells held for repair"
global_route -start_incremental
set_opt_config -keep_logic 1
repair_design -case_ports
repair_test_nets
repair_timing -setup -few_cells -skip_pin_swap -skip_remap -skip_gate_cloning -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Legalize what repair added or resized
# A resized cell that no longer fits its site moves to the nearest free one and counts as moved.
set repaired {}
set resized 0
foreach inst [$block getInsts] {
    if {![info exists master_before($inst)]} {
        lappend repaired $inst
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne $master_before($inst)} {
        lappend repaired $inst
        incr resized
        if {[info exists held_in_place([$inst getName])]} {
            $inst setPlacementStatus PLACED
            unset held_in_place([$inst getName])
        }
    } else {
        continue
    }
    set place($inst) [center $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
}
puts "route_eco: repair added [expr {[llength $repaired] - $resized}] cells and resized $resized"
if {[llength $repaired]} { place_at_aims $repaired }
check_placement -verbose
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# Size and buffer the loop's cells on the late paths
# Cells on paths into either loop stage with less than the margin may take another size, swap pins or get a
# buffer, and every other cell stays. Each buffer counts against the ECO's limit and a new size does not, so
# a first repair only sizes and swaps, and a second buffers what is left. The repair stops at its margin, with
# sizing alone a few ps above it (stage B 0.257 ns at a margin of 0.25, E22), so the margin is the plan's guard
# of 0.3 ns and 0.05 ns more. A resized cell that no longer fits between its held neighbours moves to the
# nearest free site.
estimate_parasitics -global_routing
set loop_margin 0.35
set loop_ends [get_cells {u_limiter.sel_q[*]* u_limiter.sel_generate_q[*]* u_limiter.sel_propagate_q[*]* u_limiter.power_q[*]* u_limiter.leak_q[*]*
    u_limiter.sum_q[*]* u_limiter.carry_q[*]* u_limiter.drive_kick[*]*}]
set sizable {}
foreach path [find_timing_paths -path_delay max -to $loop_ends -group_path_count 2000 -endpoint_path_count 20 \
    -slack_max $loop_margin] {
    foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
        if {$inst eq "NULL" || [$inst isBlock]} continue
        if {[[$inst getMaster] getName] in $physical_cells} continue
        if {[string match *clkbuf* [[$inst getMaster] getName]] || [$inst findITerm GCLK] ne "NULL"} continue
        set sizing($inst) 1
    }
}
puts "route_eco: [array size sizing] cells on loop paths under $loop_margin ns"
foreach inst [$block getInsts] {
    set master_before($inst) [[$inst getMaster] getName]
    if {![info exists sizing($inst)]} { $inst setDoNotTouch 1 }
}
global_route -start_incremental
repair_timing -setup -sequence size,swap -setup_margin $loop_margin -skip_last_gasp
repair_timing -setup -sequence size,swap,buffer -setup_margin $loop_margin -skip_last_gasp
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set resized_loop {}
foreach inst [array names sizing] {
    if {[[$inst getMaster] getName] ne $master_before($inst)} {
        lappend resized_loop $inst
        set place($inst) [center $inst]
        if {[info exists held_in_place([$inst getName])]} {
            $inst setPlacementStatus PLACED
            unset held_in_place([$inst getName])
        }
    }
}
set loop_buffers {}
foreach inst [$block getInsts] {
    if {![info exists master_before($inst)]} {
        lappend loop_buffers $inst
        lappend added $inst
        set place($inst) [center $inst]
    }
}
puts "route_eco: [llength $resized_loop] loop cells resized, [llength $loop_buffers] buffers added"
set loop_nets {}
set loop_changed [concat $resized_loop $loop_buffers]
if {[llength $loop_changed]} {
    place_at_aims $loop_changed
    foreach inst $loop_changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend loop_nets [$net getName] }
        }
    }
}
check_placement -verbose
foreach name [lsort -unique $loop_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_sizing.rpt
foreach name [array names held_in_place] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Report the loop stages on the global routes
estimate_parasitics -global_routing
report_corners
source eco/stage_report.tcl
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "groute"} {
    write_db $out_dir/$design.groute.odb
    puts "route_eco: stopped after global routing"
    exit
}

# Route on the tracks and mend antennas on the new routes
# Antenna repair runs only where the routed check finds a fault, since on the global routes it would also
# bridge nets that the base's routing had already mended.
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $out_dir/antenna.rpt
    if {[file size $out_dir/antenna.rpt] == 0} break
    puts "route_eco: antenna faults after routing, repair round $round"
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Report timing on extracted parasitics
extract_parasitics -for_timing
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fill and join the supplies
filler_placement -prefix ECO_FILL_ $fill_cells
check_placement -verbose
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Count the router's markers on the final routes
detailed_route -check_only -output_drc $out_dir/route_check.rpt
set channel [open $out_dir/route_check.rpt r]
set markers [llength [regexp -all -inline {violation type} [read $channel]]]
close $channel
puts "route_eco: $markers router violations"
check_antennas -report_file $out_dir/antenna_final.rpt
check_wiring

# Write the final database, DEF and netlist
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out_dir/${design}_power.v
puts "route_eco: $out_dir/$design.def"
report_corners
report_design_area
