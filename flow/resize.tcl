# Placement repair

source flow/common.tcl
open_stage build/place/scan_stitch.odb
set block [ord::get_db_block]

# Drop the placement regions
# The legalizer keeps every cell that is not in a region's group out of the region, so port, repair and clock
# buffers landed at its edge, up to 420 um from their loads. Global placement has already put the units in place.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Open the room for an ECO to repair and the later stages
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [database_units $room_x0] && [$box yMin] == [database_units $room_y0]} {
        odb::dbBlockage_destroy $blockage
    }
}

# Buffer the ports
# buffer_ports passes over inputs held by case analysis, so test_mode and scan_en get theirs by hand.
buffer_ports -inputs -outputs
foreach port {test_mode scan_en} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name ${port}_input_buffer -net_name ${port}_buffered
}

# Repair slew, capacitance and fanout
# Nets of ports under case analysis keep all their loads unless named, and scan_en drives every scan flop.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
# conb_1 beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
detailed_placement

# Repair once more
# Legalizing moves the buffers that landed on macros or blockages, some by hundreds of um, so their nets are
# measured and repaired again.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# Keep the port buffers
# Setup repair after the clock tree otherwise removes them where the logic behind a port has slack.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
        incr port_buffers
    }
}
puts "resize: $port_buffers port buffers kept"

# Check that every placed cell reaches the grid
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Report constraints and timing at placement
check_setup -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage build/place/3_place
write_def build/place/$design.def
write_verilog build/place/$design.v
