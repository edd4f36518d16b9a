# Timing corners for the stages after placement

source flow/common.tcl

set fast_liberty $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Clock tree
# Leaves aim at 0.2 ns at the slow corner, which keeps the register clock pins near 0.12 ns at typical.
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_slew 0.2

# Repair
# Setup repair aims at a margin, so that the routed slack is a chosen figure rather than what a repair to 0 on
# estimated wires happens to leave.
set setup_margin 0.5
set hold_margin 0.1

# Routing
# Global routing keeps a share of each layer's tracks free for the detailed router, most on met1 under the
# cell pins. Detailed routing starts only from a global route without overflow and a setup slack above the
# limit below, in ns at the slow corner.
set route_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.1}
set route_least_slack -0.1
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
# After routing, hold repair aims at half the margin, since a routed buffer costs another route
set routed_hold_margin 0.05

# Finish
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set physical_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__tapvpwrvgnd_1}

# Open a stage in both modes at the slow and the fast corner
# The SRAMs have a typical view only, so every scene reads it, and the SDC derates it: with both corners in
# one session, by the slow corner's factor late and the fast corner's early. Scan shift is timed beside the
# functional mode, because some of its paths exist in no other mode (the bunch reset reaches its synchronizer
# with a hold check only in shift).
set shift_sdc constraints/shift.sdc
set scenes {slow func slow fast func fast shift_slow shift slow shift_fast shift fast}
proc open_corners {database} {
    global slow_liberty fast_liberty views_dir sram_masters func_sdc shift_sdc scenes kit_platform dont_use_cells \
        slow_rc_rules
    read_liberty $slow_liberty
    read_liberty $fast_liberty
    set sram_views {}
    foreach master $sram_masters {
        read_liberty $views_dir/$master.lib
        lappend sram_views $views_dir/$master.lib
    }
    read_db $database
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    foreach {scene mode corner} $scenes {
        define_scene $scene -mode $mode -liberty [concat [set ${corner}_liberty] $sram_views]
    }
    set_mode func
    source $kit_platform/setRC.tcl
    set_extraction_rules_file $slow_rc_rules
    set_dont_use $dont_use_cells
}

# Read both modes' constraints again, so that the port delays follow a new clock tree
proc read_modes {} {
    global func_sdc shift_sdc
    read_sdc -mode func $func_sdc
    read_sdc -mode shift $shift_sdc
    set_mode func
}

# Repair the nets of the held test ports
# Repair passes over nets that case analysis holds, beyond a port's own net even with -case_ports, and the
# test_mode and scan_en trees broke the slew limit by up to 3.8 ns at sign-off. Their case is lifted in both
# modes while repair_design runs.
proc repair_test_nets {} {
    set ports [get_ports {test_mode scan_en}]
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis $ports
    }
    repair_design
    foreach {mode level} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $level $ports
    }
    set_mode func
}

# Report slack in every scene
proc report_corners {} {
    global scenes
    foreach {scene mode corner} $scenes {
        foreach side {max min} {
            puts "$scene $side"
            report_checks -path_delay $side -scenes $scene -format slack_only
        }
    }
    report_tns -max
    report_tns -min
}
