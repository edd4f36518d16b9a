# Slack of the SRAM paths at one corner
#
# Reads a routed database, the sign-off parasitics of one corner and the functional constraints, and
# prints the worst setup and hold slack of the paths into the SRAMs' inputs, of the paths from their read
# data, and of the clock gating checks of the gates that clock them. Environment:
#   MACRO_DATABASE  routed .odb      MACRO_SPEF  SPEF of the corner    MACRO_CORNER  ss_100C_1v60 or ff_n40C_1v95
#   MACRO_SDC       constraints (default constraints/func.sdc)

source flow/settings.tcl

proc fail {message} {
    puts "macro_paths: FAIL $message"
    exit 1
}

foreach name {MACRO_DATABASE MACRO_SPEF MACRO_CORNER} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(MACRO_CORNER)
set sdc [expr {[info exists ::env(MACRO_SDC)] ? $::env(MACRO_SDC) : $func_sdc}]
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} { fail "no corner $corner, expected one of [dict keys $roles]" }
foreach path [list $::env(MACRO_DATABASE) $::env(MACRO_SPEF) $sdc] {
    if {![file readable $path]} { fail "cannot read $path" }
}

read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_db $::env(MACRO_DATABASE)
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_ROLE [dict get $roles $corner]
read_sdc $sdc

set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
if {[llength $macros] != 8} { fail "found [llength $macros] SRAMs, the design has 8" }
set gates {}
foreach macro $macros {
    set net [get_nets -of_objects [get_pins [get_full_name $macro]/clk0]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver [get_cells -of_objects $pin]
        if {[string match $clock_gate_pattern [get_property $driver ref_name]]} {
            lappend gates [get_pins [get_full_name $driver]/GATE]
        }
    }
}
puts "macro_paths: $::env(MACRO_DATABASE) at $corner with $sdc, [llength $gates] SRAM clock gates"

proc worst {label args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts [format "%-34s none" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-34s %8.3f ns  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

worst "setup into the SRAMs" -path_delay max -to $macros
worst "setup from the SRAMs' read data" -path_delay max -from $macros
worst "hold into the SRAMs" -path_delay min -to $macros
worst "hold from the SRAMs' read data" -path_delay min -from $macros
if {[llength $gates]} {
    worst "setup at the SRAM clock gates" -path_delay max -to $gates
    worst "hold at the SRAM clock gates" -path_delay min -to $gates
}
puts "macro_paths: PASS"
