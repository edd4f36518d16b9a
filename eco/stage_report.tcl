# Limiter loop stage report

# Report the worst path into each stage's registers
# Stage A starts at the power sum, the products and the settings, so its paths are taken from any register.
set stage_a_patterns {u_limiter.sel_q[*]* u_limiter.sel_generate_q[*]* u_limiter.sel_propagate_q[*]* u_limiter.power_q[*]* u_limiter.leak_q[*]*}
set stage_b_patterns {u_limiter.sum_q[*]* u_limiter.carry_q[*]* u_limiter.drive_kick[*]*}
set stage_a [get_cells -quiet $stage_a_patterns]
set stage_b [get_cells -quiet $stage_b_patterns]
if {![llength $stage_a] || ![llength $stage_b]} { error "stage_report: no loop stage registers" }
foreach {stage from to} [list A {} $stage_a B $stage_a $stage_b] {
    if {[llength $from]} {
        set paths [find_timing_paths -path_delay max -from $from -to $to]
    } else {
        set paths [find_timing_paths -path_delay max -to $to]
    }
    if {![llength $paths]} { error "stage_report: no timed path into stage $stage" }
    set path [lindex $paths 0]
    set start [get_full_name [get_property [get_property $path startpoint] instance]]
    set end [get_full_name [get_property [get_property $path endpoint] instance]]
    puts [format "stage %s: slack %.3f ns, %s to %s" $stage [get_property $path slack] $start $end]
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
        -fields {fanout cap slew}
}
