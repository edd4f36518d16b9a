# Timing corners for the stages after placement

source flow/common.tcl

set fast_liberty $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Clock tree
# Leaves aim at 0.2 ns at the slow corner, which keeps the register clock pins near 0.12 ns at typical.
set clock_trunk_cell sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_slew 0.2

# Repair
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

# Open a stage at the slow and the fast corner
# The SRAMs have a typical view only, so both corners read it, and the SDC derates it by 10%.
proc open_corners {database} {
    global slow_liberty fast_liberty views_dir sram_masters func_sdc kit_platform dont_use_cells slow_rc_rules
    define_corners slow fast
    read_liberty -corner slow $slow_liberty
    read_liberty -corner fast $fast_liberty
    foreach master $sram_masters {
        read_liberty -corner slow $views_dir/$master.lib
        read_liberty -corner fast $views_dir/$master.lib
    }
    read_db $database
    read_sdc $func_sdc
    source $kit_platform/setRC.tcl
    set_extraction_rules_file $slow_rc_rules
    set_dont_use $dont_use_cells
}

# Report slack at both corners
proc report_corners {} {
    foreach corner {slow fast} {
        foreach side {max min} {
            report_checks -path_delay $side -corner $corner -format slack_only
        }
    }
    report_tns -max
    report_tns -min
}
