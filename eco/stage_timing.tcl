# Limiter loop stage timing

source flow/common.tcl
open_stage build/place/3_place.odb
estimate_parasitics -placement

# Find the stage registers
proc stage_registers {patterns} {
    set found {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} { error "stage_timing: no register matches $pattern" }
        lappend found {*}$cells
    }
    return $found
}
set stage_a [stage_registers {u_limiter.sel_q[*]* u_limiter.power_q[*]* u_limiter.leak_q[*]*}]
set stage_b [stage_registers {u_limiter.sum_q[*]* u_limiter.carry_q[*]* u_limiter.drive_kick[*]*}]

# Report the worst path into each stage's registers
# Stage A starts at the power sum, the products and the settings, so its paths are taken from any register.
foreach {stage from to} [list A {} $stage_a B $stage_a $stage_b] {
    if {[llength $from]} {
        set paths [find_timing_paths -path_delay max -from $from -to $to]
    } else {
        set paths [find_timing_paths -path_delay max -to $to]
    }
    if {![llength $paths]} { error "stage_timing: no timed path into stage $stage" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    puts [format "stage %s: slack %.3f ns, %s to %s" $stage [get_property $path slack] $start $end]
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint]
}
