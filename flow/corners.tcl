# Timing corners for the stages after placement

source flow/common.tcl

set fast_liberty $kit_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
set slow_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Clock tree
# Leaves aim at 0.2 ns at the slow corner, which keeps the register clock pins near 0.12 ns at typical. The
# runs named below are recorded in runs/clock_1.rst (*The bunch clock as a designed trunk*).
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_sink_slew 0.2
# Leaves of the trees from the taps and the hclk pin
set clock_leaf_cells sky130_fd_sc_hd__clkbuf_8
# The trees behind the clock gates toggle only when their gate is open, but they hold most of the tree's
# buffers: built from clkbuf_4 and clkbuf_8 they took 2.25 mW where clkbuf_16 took 3.34 mW (K33 against K27)
set gated_tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set gated_root_cell sky130_fd_sc_hd__clkbuf_8
# Cells that the tree builder may not pick while it builds: it sized leaves with buf_16 and buf_12 when they
# were free to it, at twice the input capacitance and a quarter more internal energy than clkbuf_16 (K25)
set clock_dont_use {sky130_fd_sc_hd__buf_*}

# Bunch clock trunk (physical plan, Clocks)
# The root buffer at the pin drives a trunk along the strip at the pin's height, with a buffer at most
# trunk_spacing apart: routed at ss_100C_1v60, a clkbuf_16 stage over 900 to 1,300 um of met3 takes 0.3 to
# 0.35 ns (K22). The root drives the west tap directly (1,006 um); 1,800 um without a buffer was slower (K3).
set trunk_clock bunch_clk
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tap_cell sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 1300.0
# The east groups start this far west of the macros' west edge, so that the registers beside the first macros
# join the SRAM gates' trees
set trunk_east_margin 60.0
# East of that the strip is cut into bands of this width, about one macro column (743 um apart) and its
# registers, each with a tap of its own on the trunk: one east tap reached the SRAM gates at x 4,376 um through
# five levels, 0.8 to 1.0 ns after the west group (K16), with bands 0.2 ns (K22)
set east_band 800.0
# Cells at each tap between the trunk and the regional tree: 0 lets the trunk drive the tree's first level
# directly, which saves about 0.25 ns; a tap of one stage keeps its buffer. The first east band reaches its
# registers earlier than the second, which holds the capture registers (K23 against K24). The last band holds
# only the gates of banks 3 and 6, whose SRAM clock pins came 0.22 ns later with a stage than without (run R32
# against S6), when the second band's tree no longer held them back.
set tap_stages {west 0 east_1 1 east_2 0 east_3 0}
# Default width and three times the spacing on the trunk's nets: twice the width added capacitance, where the
# wire's resistance was no part of the delay (K7, K8)
set trunk_ndr clock_trunk
set trunk_ndr_width *1
set trunk_ndr_spacing *3
# Clock gates are copied where their registers spread over more than this many um, each copy placed at the
# centre of its own registers: five gates clocked registers over 1,000 to 1,900 um of the strip, and the
# largest gated net held 840 registers over 494 um. Copies by count of registers as well cost power at the
# full clock rate for little latency (K11, K12); a spread of 600 um left the west group 0.3 ns later (K15).
set gate_part_sinks 100000
set gate_part_span 300.0
# A root buffer that the tree builder puts under a gate is removed where it drives at most this many buffers,
# which a gate drives within the buffers' input slew limit; gates that took registers or many buffers on
# themselves broke the clock slew limits (R26). Eight loads take a stage off more gated trees, which the tap
# trees are balanced against: on the same placement the second east band, where a scan chain's last flop is a
# port register, came at 3.41 to 3.48 ns at ss against 3.71 to 3.77 with four, and the spread was 0.34 ns
# against 0.84 (S8 against S6); with four that register was 0.56 ns after the port registers' mean at
# sign-off, against a limit of 0.5 (R32).
set collapse_loads 8
# A tap's buffer, a clkbuf_16, takes on the loads of the builder's root buffer below it up to this many
set tap_collapse_loads 12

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
