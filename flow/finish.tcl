# Fill and final views

set ::clock_tree_built 1
source flow/corners.tcl
open_corners build/route/5_route.odb

# Fill the rows
filler_placement $fill_cells
check_placement -verbose

# Join every new cell to the supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Check the final routes
detailed_route -check_only -output_drc build/final/route_check.rpt
check_antennas -report_file build/final/antenna.rpt
check_wiring

# Write the final database, DEF and netlist
file mkdir build/final
write_db build/final/$design.odb
write_def build/final/$design.def
write_verilog -remove_cells $physical_cells build/final/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells build/final/${design}_power.v
puts "finish: build/final/$design.def"

# Report the final timing
extract_parasitics -for_timing
report_corners
report_design_area
