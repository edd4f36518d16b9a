# Shared stage steps

source flow/settings.tcl
set_thread_count $thread_count

proc read_libraries {} {
    global slow_liberty views_dir sram_masters
    read_liberty $slow_liberty
    foreach master $sram_masters {
        read_liberty $views_dir/$master.lib
    }
}

proc read_layout_views {} {
    global tech_lef cell_lef views_dir sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
        read_lef $views_dir/$master.lef
    }
}

proc open_stage {database {constraints 1}} {
    global kit_platform dont_use_cells func_sdc
    read_libraries
    read_db $database
    if {$constraints} { read_sdc $func_sdc }
    source $kit_platform/setRC.tcl
    set_dont_use $dont_use_cells
}

proc save_stage {path} {
    file mkdir [file dirname $path]
    write_db $path.odb
    write_def $path.def
    puts "stage saved: $path.odb"
}

proc sram_instances {} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} { lappend found $inst }
    }
    if {![llength $found]} { error "no SRAM macro of [join $sram_masters {, }] in the design" }
    return $found
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc database_units {value} {
    expr {round($value * [[ord::get_db_block] getDefUnits])}
}

# Time the limiter loop's stage paths with the ECO's headroom, or as the constraints have them
# A repair that aims at a setup margin of its own adds it on top, so the loop's headroom is given less it.
proc loop_headroom {on {margin 0}} {
    global eco_loop_registers eco_loop_headroom
    set registers [get_cells $eco_loop_registers]
    if {![llength $registers]} { error "no limiter loop register matches $eco_loop_registers" }
    if {$on} {
        set limit [expr {[get_property [get_clocks bunch_clk] period] - $eco_loop_headroom + $margin}]
        set_max_delay $limit -to $registers
        puts [format "loop headroom: %d registers timed against %.3f ns" [llength $registers] $limit]
    } else {
        unset_path_exceptions -to $registers
    }
}
