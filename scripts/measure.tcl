# Layout figures against their targets

# Seen failing on a bad input: on a copy of the placed database with the die twice as high
# (setDieArea, then write_db), it printed "measure: FAIL aspect ratio 2.19, target 4.50 within 5%" and exited
# with 1. On the placed database with MEASURE_CLOCK_TREE=1 it printed "FAIL no clock tree drives the port
# registers", and on a missing database it stopped with an error.


source flow/settings.tcl

set database $::env(MEASURE_DATABASE)
set corner $::env(MEASURE_CORNER)
set clock_tree_expected $::env(MEASURE_CLOCK_TREE)
set failures 0

proc judge {name value target passed} {
    global failures
    if {$passed} {
        puts "measure: $name $value, target $target, met"
    } else {
        puts "measure: FAIL $name $value, target $target"
        incr failures
    }
}

# Read the corner
set corner_liberty [dict create slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $corner_liberty $corner]} { error "measure: no corner $corner" }
read_liberty $kit_libs/[dict get $corner_liberty $corner]
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_db $database
set block [ord::get_db_block]
puts "measure: $database at the $corner corner"

# Utilization by cells, taps and macros
# Fill and decap cells only take up space that is free, so they are left out.
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap)_} [$master getName]]} continue
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set utilization [expr {100.0 * $used_area / $core_area}]
set utilization_low [expr {100.0 * $target_utilization}]
judge utilization [format "%.1f%%" $utilization] [format "%.0f%% at the start, no less after" $utilization_low] \
    [expr {$utilization >= $utilization_low}]

# Aspect ratio of the outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge "aspect ratio" [format "%.2f" $aspect] [format "%.2f within 5%%" $aspect_ratio] \
    [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.05}]
puts [format "measure: outline %.1f x %.1f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]

# Find the port registers
# The north input registers (in_*_q) and the south output registers (drive_*) are all on bunch_clk.
set port_registers [get_cells -filter "is_sequential" {in_*_q* u_limiter.drive_*}]
set clock_pins [get_pins -of_objects $port_registers -filter "is_register_clock"]
if {[llength $port_registers] == 0 || [llength $clock_pins] != [llength $port_registers]} {
    error "measure: found [llength $port_registers] port registers with [llength $clock_pins] clock pins"
}
puts "measure: [llength $port_registers] port registers"

# Tell whether a tree drives them
# Before the tree the port registers' clock net is the port's own net.
set tree_built 1
foreach pin $clock_pins {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    if {[llength [$net getBTerms]] > 0} { set tree_built 0 }
}
if {!$tree_built} {
    if {$clock_tree_expected} {
        puts "measure: FAIL no clock tree drives the port registers"
        incr failures
    } else {
        puts "measure: no clock tree yet, insertion delay and skew not measured"
    }
}

# Clock arrival at the port registers
if {$tree_built} {
    set ::clock_tree_built 1
    set ::SIGNOFF_ROLE $corner
    read_sdc $func_sdc
    source $kit_platform/setRC.tcl

    # Extract a routed layout with the corner's rules, and estimate one without routes
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set rules [dict get {slow max fast min} $corner]
        extract_parasitics -for_timing \
            -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        puts "measure: parasitics extracted with the $rules rules"
    } else {
        estimate_parasitics -placement
        puts "measure: no routes, parasitics estimated from placement"
    }
    set arrivals {}
    foreach pin $clock_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts [format "measure: insertion delay at the port registers %.3f ns mean, %.3f to %.3f ns" $mean $early $late]

    # Report the port registers' skew among themselves
    # The sign-off command judges their arrival against the mean of every register, so this is a figure only.
    set spread [expr {max($late - $mean, $mean - $early)}]
    puts [format "measure: port register skew %.3f ns from their own mean" $spread]
}

if {$failures} {
    puts "measure: FAIL, $failures targets missed at the $corner corner"
    exit 1
}
puts "measure: PASS at the $corner corner"
