# Clock tree report of one corner

# Seen failing on bad inputs: a missing database, a file that is no database and the placed database without
# routes each stopped it with "clock_report: FAIL" and exit 1. Copies of the final database with the bunch_clk
# port renamed, or with the hclk root's input cut, failed in the constraints' own register search. With the
# hclk root's input cut after the constraints were read, it printed "FAIL hclk reaches no register", and with
# a clock added that the layout lacks, "FAIL no clock scan_clk in the layout or its constraints". On a layout
# of release 1.2's clock tree step, which has no trunk, it printed "FAIL no clk_trunk_* cell on the bunch_clk
# tree" (run K29).

source flow/settings.tcl

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

set database $::env(CLOCK_REPORT_DATABASE)
set corner $::env(CLOCK_REPORT_CORNER)
set report_file $::env(CLOCK_REPORT_OUT)
set clocks {bunch_clk hclk}
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set bin_width 500.0
# The bunch clock's trunk cells, as the clock tree step names them
set trunk_clock bunch_clk
set trunk_pattern clk_trunk_*
set trunk_root clk_trunk_root

# Ports whose budgets count from each clock
# hresetn is left out, because it reaches every fabric register.
set port_patterns {
    bunch_clk {inputs filter_* outputs drive_*}
    hclk {inputs ahb_* outputs ahb_*}
}

# Read the corner alone
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $corner_rules $corner]} { fail "no corner $corner, expected one of [dict keys $corner_rules]" }
set rc_rules [dict get $corner_rules $corner]
read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
if {![file readable $database]} { fail "cannot read $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no design" }
puts "clock_report: $database at $corner"

# Read the functional constraints on the built tree
set ::clock_tree_built 1
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
if {[catch {read_sdc $func_sdc} message]} { fail "constraints do not apply to $database: $message" }
source $kit_platform/setRC.tcl
foreach clock $clocks {
    if {[$block findBTerm $clock] eq "NULL" || [llength [get_clocks -quiet $clock]] != 1} {
        fail "no clock $clock in the layout or its constraints"
    }
}

# Extract the routed layout with the corner's rules
# The rules files carry no via resistance, so every cut layer first gets the kit's resistance per cut.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} { fail "$database has no routed wires" }
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
close [file tempfile spef_file clock_report.spef]
write_spef $spef_file
read_spef $spef_file
file delete $spef_file
puts "clock_report: parasitics extracted with the $rc_rules rules"

# Latency of a rising clock edge at a pin, midway between early and late as the port budgets take it
proc latency {pin_name} {
    global latencies
    if {![dict exists $latencies $pin_name]} {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { fail "no pin $pin_name in the timing graph" }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
            fail "no clock arrival at $pin_name"
        }
        dict set latencies $pin_name [expr {($early + $late) / 2.0}]
    }
    dict get $latencies $pin_name
}

proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $mean $high
}

# Instance names in the timer carry no escapes
proc timing_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc center_x {inst} {
    global block core_west
    set box [$inst getBBox]
    expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_west) / [$block getDefUnits]}
}

# Walk the tree from a net to its sinks
# Each register keeps the cells on its way from the pin. Only rising edges are followed, so an inverter, or a
# load that is no buffer, clock gate, register, SRAM, diode or antenna load, stops the report.
proc walk {net path} {
    global block clock_gate_pattern sinks macro_pins macro_paths tree_cells antenna_loads
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            lappend macro_pins "[timing_name $inst]/$pin_name"
            dict set macro_paths [timing_name $inst] $path
            continue
        }
        if {[string match $clock_gate_pattern $master_name]} {
            if {$pin_name ne "CLK"} { fail "clock reaches the $pin_name pin of [$inst getName]" }
            set output [$inst findITerm GCLK]
        } elseif {[$master isSequential]} {
            dict set sinks [timing_name $inst] [dict create pin "[timing_name $inst]/$pin_name" path $path \
                x [center_x $inst]]
            continue
        } else {
            set outputs {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs $other }
            }
            # Skip antenna diodes and the loads that antenna repair hangs on a net, buffers with no output net
            if {![llength $outputs] && [string match *__diode_* $master_name]} continue
            if {![llength $outputs] && [regexp {__(buf|inv)_} $master_name]} {
                incr antenna_loads
                continue
            }
            set library_cell [get_lib_cells -quiet */$master_name]
            if {[llength $outputs] != 1 || ![llength $library_cell] || ![get_property $library_cell is_buffer]} {
                fail "clock reaches [$inst getName] ($master_name), which is no buffer, clock gate or register"
            }
            set output [lindex $outputs 0]
        }
        set output_pin "[timing_name $inst]/[[$output getMTerm] getName]"
        set x [center_x $inst]
        dict lappend tree_cells [llength $path] [list $output_pin $master_name $x]
        set y [expr {double([lindex [$inst getLocation] 1]) / [$block getDefUnits]}]
        set step [list $output_pin $master_name "[timing_name $inst]/$pin_name" $x $y]
        walk [$output getNet] [concat $path [list $step]]
    }
}

set core_west [[$block getCoreArea] xMin]
set units [$block getDefUnits]
set latencies {}
set report {}
lappend report "Clock tree report"
lappend report ""
lappend report "Layout  $database"
lappend report "Corner  $corner, parasitics extracted with the $rc_rules rules"
lappend report "Latency of the rising edge from the clock pin, midway between the early and late arrival"
lappend report "        under the functional constraints' derates, in ns. x counts from the west core edge, in um."

foreach clock $clocks {
    puts "clock_report: walking the $clock tree"

    # Find the sinks
    set sinks {}
    set macro_pins {}
    set macro_paths {}
    set tree_cells {}
    set antenna_loads 0
    set bterm [$block findBTerm $clock]
    walk [$bterm getNet] {}
    puts "clock_report: $antenna_loads antenna loads on the $clock tree left out"
    set timed {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match $clock_gate_pattern [get_property $cell ref_name]]} continue
        lappend timed [get_full_name $cell]
    }
    if {![dict size $sinks] || ![llength $timed]} { fail "$clock reaches no register" }
    set missed 0
    foreach name $timed {
        if {![dict exists $sinks $name]} { incr missed }
    }
    if {$missed} { fail "$missed registers of $clock are timed on its rising edge but not reached by the walk" }
    if {[llength $timed] != [dict size $sinks]} {
        fail "$clock reaches [dict size $sinks] registers, of which the timer takes [llength $timed] on the rising edge"
    }

    # Latency at every register
    set values {}
    set register_bins {}
    dict for {name sink} $sinks {
        set value [latency [dict get $sink pin]]
        lappend values $value
        set bin [expr {int(floor([dict get $sink x] / $bin_width))}]
        dict lappend register_bins $bin $value
    }
    lassign [summary $values] low mean high

    # Compare with the mean that the port constraints take
    set reference [mean_clock_arrival $clock]
    if {abs($reference - $mean) > 0.001} {
        fail [format "%s mean %.4f ns differs from the constraints' mean arrival %.4f ns" $clock $mean $reference]
    }
    puts [format "clock_report: %s %d registers, latency %.3f to %.3f ns, mean %.3f ns" \
        $clock [llength $values] $low $high $mean]

    lappend report "" "" $clock [string repeat = [string length $clock]] ""
    lappend report [format "Registers          %6d" [llength $values]]
    lappend report [format "Latency            min %.3f  mean %.3f  max %.3f  spread %.3f" \
        $low $mean $high [expr {$high - $low}]]

    # Port registers against the mean of every register
    set port_cells {}
    set ports [get_ports -quiet -filter "direction == input" [dict get $port_patterns $clock inputs]]
    if {[llength $ports]} {
        foreach cell [get_fanout -from $ports -endpoints_only -only_cells] { lappend port_cells [get_full_name $cell] }
    }
    set ports [get_ports -quiet -filter "direction == output" [dict get $port_patterns $clock outputs]]
    if {[llength $ports]} {
        foreach cell [get_fanin -to $ports -startpoints_only -only_cells] { lappend port_cells [get_full_name $cell] }
    }
    set port_values {}
    foreach name [lsort -unique $port_cells] {
        if {[dict exists $sinks $name]} { lappend port_values [latency [dict get $sinks $name pin]] }
    }
    if {![llength $port_values]} { fail "$clock has no port registers" }
    lassign [summary $port_values] port_low port_mean port_high
    set port_off [expr {max($port_high - $mean, $mean - $port_low)}]
    lappend report [format "Port registers     %6d  min %.3f  mean %.3f  max %.3f  farthest from the mean %.3f" \
        [llength $port_values] $port_low $port_mean $port_high $port_off]
    puts [format "clock_report: %s %d port registers, mean %.3f ns, farthest %.3f ns from the mean of all" \
        $clock [llength $port_values] $port_mean $port_off]
    if {[llength $macro_pins]} {
        lassign [summary [lmap pin $macro_pins { latency $pin }]] macro_low macro_mean macro_high
        lappend report [format "SRAM clock pins    %6d  min %.3f  mean %.3f  max %.3f" \
            [llength $macro_pins] $macro_low $macro_mean $macro_high]
    }

    # Groups of the trunk
    # A register, or an SRAM behind its gate, is in the east group if its clock passes a trunk buffer after
    # the root, and in the west group if it takes the clock from the root's net. Paths between the groups are
    # timed at this corner, setup and hold, from every register of one group to every register or SRAM of the
    # other.
    set group_cells [dict create west {} east {}]
    set group_values [dict create west {} east {}]
    set trunk_seen 0
    foreach {name path kind} [concat [concat {*}[lmap {n p} $sinks { list $n [dict get $p path] register }]] \
            [concat {*}[lmap {n p} $macro_paths { list $n $p sram }]]] {
        set group west
        foreach step $path {
            set cell [file dirname [lindex $step 0]]
            if {[string match $trunk_pattern $cell]} {
                set trunk_seen 1
                if {$cell ne $trunk_root} { set group east }
            }
        }
        dict lappend group_cells $group $name
        if {$kind eq "register"} { dict lappend group_values $group [latency [dict get $sinks $name pin]] }
    }
    if {$clock eq $trunk_clock} {
        if {!$trunk_seen} { fail "no $trunk_pattern cell on the $clock tree" }
        lappend report "" "Groups of the trunk" "" \
            "  group  registers and SRAMs    min   mean    max  spread"
        foreach group {west east} {
            if {![llength [dict get $group_values $group]]} { fail "no register of $clock in the $group group" }
            lassign [summary [dict get $group_values $group]] group_low group_mean group_high
            lappend report [format "  %-5s  %9d  %9d  %.3f  %.3f  %.3f  %.3f" $group \
                [llength [dict get $group_values $group]] \
                [expr {[llength [dict get $group_cells $group]] - [llength [dict get $group_values $group]]}] \
                $group_low $group_mean $group_high [expr {$group_high - $group_low}]]
            dict set group_means $group $group_mean
        }
        lappend report [format "  east mean less west mean: %.3f ns" \
            [expr {[dict get $group_means east] - [dict get $group_means west]}]]
        lappend report "" "Paths between the groups at $corner, worst slack (ns) and its endpoint" ""
        foreach {from to} {west east east west} {
            foreach {side label} {max setup min hold} {
                set ends [find_timing_paths -from [get_cells [dict get $group_cells $from]] \
                    -to [get_cells [dict get $group_cells $to]] -path_delay $side -group_path_count 1 \
                    -endpoint_path_count 1]
                if {![llength $ends]} {
                    lappend report [format "  %s to %s  %-5s  no path" $from $to $label]
                    continue
                }
                set worst ""
                foreach end $ends {
                    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
                }
                lappend report [format "  %s to %s  %-5s  %7.3f  %s" $from $to $label [get_property $worst slack] \
                    [get_full_name [get_property $worst endpoint]]]
                puts [format "clock_report: %s to %s %s slack %.3f ns" $from $to $label [get_property $worst slack]]
            }
        }
    }

    # Latency along the strip
    lappend report "" "Along the strip" "" "  x from   x to  registers    min   mean    max"
    foreach bin [lsort -integer [dict keys $register_bins]] {
        lassign [summary [dict get $register_bins $bin]] bin_low bin_mean bin_high
        lappend report [format "  %6.0f %6.0f  %9d  %.3f  %.3f  %.3f" [expr {$bin * $bin_width}] \
            [expr {($bin + 1) * $bin_width}] [llength [dict get $register_bins $bin]] $bin_low $bin_mean $bin_high]
    }

    # Root from the pin to the first branch
    set box [$bterm getBBox]
    lappend report "" [format "Pin  %s at x %.1f, y %.1f" $clock \
        [expr {(([$box xMin] + [$box xMax]) / 2.0 - $core_west) / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    lappend report "" "Root, the cells before the first branch" ""
    lappend report "  cell                        master                          x       y  input  delay  output"
    set paths [lmap sink [dict values $sinks] { dict get $sink path }]
    set root_length 0
    while {$root_length < [llength [lindex $paths 0]]} {
        set step [lindex $paths 0 $root_length]
        if {[llength [lsearch -all -exact -index $root_length $paths $step]] != [llength $paths]} break
        incr root_length
    }
    foreach step [lrange [lindex $paths 0] 0 [expr {$root_length - 1}]] {
        lassign $step output_pin master_name input_pin x y
        set input_time [latency $input_pin]
        set output_time [latency $output_pin]
        lappend report [format "  %-27s %-28s %7.1f %7.1f  %.3f  %.3f  %.3f" [file dirname $output_pin] $master_name \
            $x $y $input_time [expr {$output_time - $input_time}] $output_time]
    }
    set branches [lsort -unique [lmap path $paths { lindex $path $root_length 0 }]]
    lappend report "  then [llength $branches] branches"

    # Tree by level
    lappend report "" "Levels (cells counted from the pin, latency at their outputs)" ""
    lappend report "  level  buffers  gates   x from     x to    min    max"
    foreach level [lsort -integer [dict keys $tree_cells]] {
        set buffers 0
        set gates 0
        set xs {}
        set times {}
        foreach cell [dict get $tree_cells $level] {
            lassign $cell output_pin master_name x
            if {[string match $clock_gate_pattern $master_name]} { incr gates } else { incr buffers }
            lappend xs $x
            lappend times [latency $output_pin]
        }
        lassign [summary $xs] x_low x_mean x_high
        lassign [summary $times] time_low time_mean time_high
        lappend report [format "  %5d  %7d  %5d  %7.0f  %7.0f  %.3f  %.3f" \
            $level $buffers $gates $x_low $x_high $time_low $time_high]
    }

    # Cells from the pin to each register, and where the time goes
    set depths {}
    set gate_counts {}
    set pin_to_root {}
    set root_to_leaf {}
    set leaf_to_register {}
    dict for {name sink} $sinks {
        set path [dict get $sink path]
        if {![llength $path]} { fail "register $name of $clock hangs on the pin without a tree" }
        lappend depths [llength $path]
        set gates 0
        foreach step $path {
            if {[string match $clock_gate_pattern [lindex $step 1]]} { incr gates }
        }
        lappend gate_counts $gates
        set root_time [latency [lindex $path 0 0]]
        set leaf_time [latency [lindex $path end 0]]
        set register_time [latency [dict get $sink pin]]
        lappend pin_to_root $root_time
        lappend root_to_leaf [expr {$leaf_time - $root_time}]
        lappend leaf_to_register [expr {$register_time - $leaf_time}]
    }
    lassign [summary $depths] depth_low depth_mean depth_high
    lassign [summary $gate_counts] gate_low gate_mean gate_high
    lappend report "" [format "Cells from the pin to a register  min %d  max %d  mean %.1f, of which clock gates %d to %d" \
        $depth_low $depth_high $depth_mean $gate_low $gate_high]
    lappend report "" "Where the time goes                  min    mean     max"
    foreach {label values} [list "Pin to the root's output" $pin_to_root "Root to the leaf driver's output" \
        $root_to_leaf "Leaf driver to the register" $leaf_to_register] {
        lassign [summary $values] part_low part_mean part_high
        lappend report [format "  %-32s %6.3f  %6.3f  %6.3f" $label $part_low $part_mean $part_high]
    }
    puts [format "clock_report: %s %d to %d cells from the pin to a register" $clock $depth_low $depth_high]
}

# Select leaves at the ECO room
# The clock tree step builds these leaves with spare drive for the ECO's new flops, which the report counts
# by name. Capacitance is in pF, slew is the worst at the leaf's clock pins in ns.
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
set room_x [expr {($room_x0 + $room_x1) / 2.0}]
set room_y [expr {($room_y0 + $room_y1) / 2.0}]
set new_flop_patterns {u_limiter.sel_generate_q* u_limiter.sel_propagate_q*}
lappend report "" "" "Select leaves at the ECO room" "============================" ""
lappend report [format "Leaves that clock %s from within %.0f um of the room's centre (%.0f, %.0f)" \
    $eco_stage_pattern $eco_leaf_reach $room_x $room_y] ""
lappend report "  leaf net                          master                      x       y  sinks  new   pin cap  wire cap   slew"
set room_leaves 0
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver ""
    set stage_sinks 0
    set new_flops 0
    set sink_count 0
    set slew 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        if {![[$inst getMaster] isSequential]} continue
        incr sink_count
        if {[string match $eco_stage_pattern [$inst getName]]} { incr stage_sinks }
        foreach pattern $new_flop_patterns {
            if {[string match $pattern [$inst getName]]} { incr new_flops }
        }
        set pin [sta::find_pin "[timing_name $inst]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} { fail "no pin [timing_name $inst] in the timing graph" }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$driver eq "" || !$stage_sinks} continue
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {abs($x - $room_x) + abs($y - $room_y) > $eco_leaf_reach} continue
    with_output_to_variable net_text { report_net -digits 5 [$net getName] }
    if {![regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $net_text -> pin_cap] ||
        ![regexp {Wire capacitance: ([0-9.]+)} $net_text -> wire_cap]} {
        fail "no capacitance reported for [$net getName]"
    }
    lappend report [format "  %-33s %-26s %6.1f  %6.1f  %5d  %3d  %8.4f  %8.4f  %.3f" [$net getName] \
        [[$driver getMaster] getName] $x $y $sink_count $new_flops $pin_cap $wire_cap $slew]
    incr room_leaves
}
if {!$room_leaves} { fail "no select leaf within $eco_leaf_reach um of the ECO room" }
puts "clock_report: $room_leaves select leaves at the ECO room"

# Write the report
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $report \n]
close $stream
puts "clock_report: wrote $report_file"
puts "clock_report: PASS at $corner"
