# Power grid

source flow/common.tcl
open_stage build/floorplan/tapcell.odb

# Connect cell and macro supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the standard cell grid
# Rails run on met1, straps on met4 upright and met5 across, and the met5 straps are the block's supply pins.
# At about 15 mW/mm2 of logic a rail carries some 20 nA per um, so between straps 27 um apart it drops
# under a microvolt. The pitch is set by the via count at the rails and by the met4 tracks that the straps
# take from signal routing (1.6 um of 27 um, 6%), not by drop.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Join the SRAMs from met5
# Only met5 crosses a macro. Its straps take vccd1 and vssd1 from the macro's met4 supply pins, about
# 15 straps over each 416 um tall macro. At 5 mW an SRAM draws 2.8 mA, under 0.2 mA a strap.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check that every strap, rail and macro pin joins its net
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

save_stage build/floorplan/pdn
