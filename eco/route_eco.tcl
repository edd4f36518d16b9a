# Limiter ECO on the routed database

set ::clock_tree_built 1
source flow/corners.tcl
set base_database $::env(ECO_BASE)
set cone_file $::env(ECO_CONE)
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

# Open an incremental routing session ahead of the edits
global_route -start_incremental
set touched {}
set added {}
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

# Add f_d_q beside f_q, with the names and masters of f_q
for {set bit 0} {$bit < 16} {incr bit} {
    set f_reg [find_inst "u_limiter.f_q\[$bit\]\$_DFF_P_"]
    set name [string map {f_q f_d_q} [$f_reg getName]]
    set flop [odb::dbInst_create $block [$f_reg getMaster] $name]
    if {$flop eq "NULL"} { error "route_eco: could not add $name" }
    set f_net [pin_net $f_reg Q]
    [$flop findITerm D] connect $f_net
    set q_net [odb::dbNet_create $block [string map {f_q f_d_q} [$f_net getName]]]
    [$flop findITerm Q] connect $q_net
    set boundary(@f_d_q\[$bit\]) $q_net
    lappend touched [$f_net getName] [$q_net getName]
    lappend added $flop
    lappend new_flops $flop
}

# Take sel_q's D pins off prod_sel
for {set bit 0} {$bit < 18} {incr bit} {
    set sel_reg [find_inst "u_limiter.sel_q\[$bit\]\$_DFF_P_"]
    set select_net [pin_net $sel_reg D]
    set boundary(@prod_sel\[$bit\]) $select_net
    [$sel_reg findITerm D] disconnect
    set sum_net [odb::dbNet_create $block "u_limiter.kick_sum\\\[$bit\\\]"]
    [$sel_reg findITerm D] connect $sum_net
    set boundary(@sel_d\[$bit\]) $sum_net
    lappend touched [$select_net getName] [$sum_net getName]
}

# Add the adder cone of the ECO netlist between them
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
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        }
        [$inst findITerm $pin] connect $net
        lappend touched [$net getName]
    }
    lappend added $inst
}
puts "route_eco: [llength $cone_lines] adder cells and [llength $new_flops] flops added"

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

# Aim each new cell at the cells on its nets
# The adder starts at the middle of sel_q and moves ten times to the mean of its neighbours, without the pull
# of f_d_q. Then each f_d_q goes to the mean of its adder loads, so that the late prod_sel nets stay short and
# the long wire lies on the early path from f_q.
set sel_centers {}
for {set bit 0} {$bit < 18} {incr bit} {
    lappend sel_centers [center [find_inst "u_limiter.sel_q\[$bit\]\$_DFF_P_"]]
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $sel_centers { lindex $point 0 }]] / 18}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $sel_centers { lindex $point 1 }]] / 18}]
foreach inst $added {
    set place($inst) [list $start_x $start_y]
}
foreach flop $new_flops {
    set is_flop($flop) 1
}

proc pull {inst skip_flops} {
    global place is_flop
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {!$skip_flops && [[$iterm getMTerm] getName] eq "D"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [is_physical $neighbour]} continue
            if {$skip_flops && [info exists is_flop($neighbour)]} continue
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
    foreach inst $added {
        if {![info exists is_flop($inst)]} { pull $inst 1 }
    }
}
foreach flop $new_flops {
    pull $flop 0
}

# Legalize cells on free sites near their aims
# Fill counts as free, and every other cell stays where it is. The widest cells take their sites first, each
# the free run of sites nearest its aim within twenty rows, and the fill under them is removed afterwards.
proc legalize {cells} {
    global place fill_cells row_height
    set block [ord::get_db_block]
    set margin [database_units 40.0]
    set region_x0 [expr {[tcl::mathfunc::min {*}[lmap inst $cells { lindex $place($inst) 0 }]] - $margin}]
    set region_x1 [expr {[tcl::mathfunc::max {*}[lmap inst $cells { lindex $place($inst) 0 }]] + $margin}]
    set region_y0 [expr {[tcl::mathfunc::min {*}[lmap inst $cells { lindex $place($inst) 1 }]] - $margin}]
    set region_y1 [expr {[tcl::mathfunc::max {*}[lmap inst $cells { lindex $place($inst) 1 }]] + $margin}]
    foreach inst $cells {
        set moving($inst) 1
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
        if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1} continue
        lappend rows $row
        set taken($row) {}
    }
    set fills {}
    foreach inst [$block getInsts] {
        if {[info exists moving($inst)]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1} continue
        if {[$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
        if {[[$inst getMaster] getName] in $fill_cells} {
            lappend fills $inst
            continue
        }
        foreach row $rows {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                lappend taken($row) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set row_height_units [database_units $row_height]
    set order [lsort -integer -decreasing -index 0 [lmap inst $cells { list [[$inst getMaster] getWidth] $inst }]]
    set farthest 0
    foreach item $order {
        lassign $item width inst
        lassign $place($inst) aim_x aim_y
        set best ""
        foreach row $rows {
            set row_box [$row getBBox]
            set dy [expr {abs([$row_box yMin] + $row_height_units / 2 - $aim_y)}]
            if {$dy > 20 * $row_height_units} continue
            set site [[$row getSite] getWidth]
            set origin [$row_box xMin]
            set x0 [expr {$origin + int(($aim_x - $width / 2 - $origin) / $site) * $site}]
            for {set step 0} {$step < 400} {incr step} {
                foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
                    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
                    set cost [expr {abs($x + $width / 2 - $aim_x) + $dy}]
                    if {$best ne "" && $cost >= [lindex $best 0]} continue
                    set free 1
                    foreach span $taken($row) {
                        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set free 0; break }
                    }
                    if {$free} { set best [list $cost $row $x] }
                }
                if {$best ne "" && $step * $site > [lindex $best 0]} break
            }
        }
        if {$best eq ""} { error "route_eco: no free sites for [$inst getName] near its aim" }
        lassign $best cost row x
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        lappend taken($row) [list $x [expr {$x + $width}]]
        set farthest [expr {max($farthest, $cost)}]
    }

    # Remove the fill under the placed cells
    set fill_removed 0
    foreach fill $fills {
        set box [$fill getBBox]
        foreach inst $cells {
            set cell_box [$inst getBBox]
            if {[$box xMin] < [$cell_box xMax] && [$box xMax] > [$cell_box xMin] &&
                [$box yMin] < [$cell_box yMax] && [$box yMax] > [$cell_box yMin]} {
                odb::dbInst_destroy $fill
                incr fill_removed
                break
            }
        }
    }
    puts [format "route_eco: %d cells placed, farthest %.1f um from its aim, %d fill cells removed" \
        [llength $cells] [microns $farthest] $fill_removed]
}

legalize $added

# Hang each f_d_q on the nearest leaf of the product clock gate
# The leaves are the nets below u_cg_product's GCLK that reach flop clock pins, through the tree's buffers.
set gate [find_inst u_limiter.u_cg_product.u_cell]
set pending [list [pin_net $gate GCLK]]
set leaves {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $inst
        } elseif {[string match *clkbuf* [[$inst getMaster] getName]] || [string match *clkinv* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    if {[llength $sinks]} { lappend leaves $net $sinks }
}
if {![llength $leaves]} { error "route_eco: no clock leaf below [$gate getName]" }
foreach flop $new_flops {
    lassign [center $flop] x y
    set best ""
    foreach {net sinks} $leaves {
        foreach sink $sinks {
            lassign [center $sink] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $sink] }
        }
    }
    lassign $best distance leaf neighbour
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SCE] connect [pin_net $neighbour SCE]
    lappend touched [$leaf getName] [[pin_net $neighbour SCE] getName]
    puts [format "route_eco: %s on %s, %.1f um from %s" [$flop getName] [$leaf getName] [microns $distance] \
        [$neighbour getName]]
}

# Put the new flops into the chain of the nearest product register
# The link into that register is cut, and the sixteen flops fill it in bit order.
set last [lindex $new_flops end]
lassign [center $last] x y
set best ""
foreach {net sinks} $leaves {
    foreach sink $sinks {
        if {[$sink findITerm SCD] eq "NULL"} continue
        lassign [center $sink] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sink] }
    }
}
set successor [lindex $best 1]
set link [pin_net $successor SCD]
[$successor findITerm SCD] disconnect
foreach flop $new_flops {
    [$flop findITerm SCD] connect $link
    lappend touched [$link getName]
    set link [pin_net $flop Q]
}
[$successor findITerm SCD] connect $link
puts "route_eco: f_d_q chain link ends at [$successor getName]"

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
# only the new cells and the drivers of those nets. Clock and scan enable nets stay held too.
estimate_parasitics -global_routing
report_corners
foreach flop $new_flops {
    set scan_enable([pin_net $flop SCE]) 1
}
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [info exists scan_enable($net)]} continue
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
repair_design
repair_timing -setup -few_cells -skip_pin_swap -skip_remap -skip_gate_cloning -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# Legalize what repair added or resized
set repaired {}
set resized 0
foreach inst [$block getInsts] {
    if {![info exists master_before($inst)]} {
        lappend repaired $inst
        lappend added $inst
    } elseif {[[$inst getMaster] getName] ne $master_before($inst)} {
        lappend repaired $inst
        incr resized
    } else {
        continue
    }
    set box [$inst getBBox]
    set place($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
}
puts "route_eco: repair added [expr {[llength $repaired] - $resized}] cells and resized $resized"
if {[llength $repaired]} { legalize $repaired }
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners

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
