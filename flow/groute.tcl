# Global routing

set ::clock_tree_built 1
source flow/corners.tcl
open_corners build/cts/4_cts.odb

# Keep tracks free for the detailed router
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and stop on overflow
file mkdir build/route
global_route -congestion_report_file build/route/congestion.rpt -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_corners
global_route -start_incremental
repair_design -case_ports
loop_headroom 1 $setup_margin
repair_timing -setup -setup_margin $setup_margin
loop_headroom 0
repair_design -case_ports
repair_test_nets
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement
global_route -end_incremental -congestion_report_file build/route/congestion_repair.rpt

# Protect the gates from antennas
# The SRAM views give their input pins a gate area, so nets into the macros are repaired too.
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file build/route/antenna_global.rpt

# Stop before detailed routing if setup is missed by more than the limit
estimate_parasitics -global_routing
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "groute: worst setup slack %.3f ns" $worst]
if {$worst < $route_least_slack} {
    error [format "groute: setup slack %.3f ns is below %.3f ns, so detailed routing would not converge" \
        $worst $route_least_slack]
}

save_stage build/route/5_1_groute
