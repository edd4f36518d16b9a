# Detailed routing

set ::clock_tree_built 1
source flow/corners.tcl
open_corners build/route/5_1_groute.odb

# Route on the tracks
# The router mends antennas at its end, with the diodes that global routing left in place.
detailed_route -output_drc build/route/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas and wiring
check_antennas -report_file build/route/antenna.rpt
check_wiring

# Repair timing and limits on extracted parasitics
# Each round routes the changed nets again and is undone if it loses.
extract_parasitics -for_timing
report_corners
repair_routed_timing -hold_margin $routed_hold_margin

# Count the router's markers once more
detailed_route -check_only -output_drc build/route/route_check.rpt
set report [open build/route/route_check.rpt r]
set markers [llength [regexp -all -inline {violation type} [read $report]]]
close $report
puts "droute: $markers router violations"

# Report the routed design
extract_parasitics -for_timing
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_skew -hold

save_stage build/route/5_route
