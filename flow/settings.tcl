# Flow settings

# Kit and views
set kit_platform $::env(FLOW_HOME)/platforms/sky130hd
set kit_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $kit_platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $kit_platform/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $kit_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
set views_dir build/views
set bank_master sky130_sram_2kbyte_1rw1r_32x512_8
set mask_master sky130_sram_1kbyte_1rw1r_8x1024_8
set sram_masters [list $bank_master $mask_master]
set design cocoa_exc
set func_sdc constraints/func.sdc
set thread_count 8
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Floorplan
set site unithd
set row_height 2.72
set site_width 0.46
set target_utilization 0.45
set aspect_ratio 4.5
set core_margin_x 5.52
set core_margin_y 5.44
set signal_layers met1-met4
set clock_layers met3-met4
# The SRAMs route cleanly with their top edge this far above a multiple of the grid below
set sram_top_grid 6.9
set sram_top_offset 0.8
set sram_top_tolerance 0.3

# Regions along the strip, in um from the core's west edge
set fabric_end {0 400}
set kick_corridor {500 1000}
set filter_start 1000

# Macros
set macro_spacing 60.0
set macro_halo 2.0
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
# Port 0's clock, chip select, write enable and address pins lie 40 to 185 um from the data edge
set gap_open_depth 200.0

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set north_pins {filter_*}
set south_pins {drive_*}
set west_pins {ahb_* bunch_clk bunch_rst_n hclk hresetn test_mode scan_en scan_in* scan_out*}
set middle_pin bunch_clk

# Taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# Scan
set scan_chains {
    bunch_clk {0 1 2 3 4 5 6}
    hclk {7}
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Synchronizer registers (modules synchronizer and reset_synchronizer) never end a chain
set synchronizer_patterns {*u_*_sync.* *u_*_sync/*}

# Placement
set place_density 0.55
set conb_padding 1
# Room for an ECO of the limiter loop
# Global placement keeps this box free at the limiter's stage register (x0 y0 x1 y1 in um from the die's lower
# left corner), so that an ECO at the register finds free sites there. Repair and the clock tree may use it
# later, and the fill takes the rest.
set eco_room_box {706 472 754 544}
# The ECO clocks its new flops from the select gate's leaves at the room. Each leaf that clocks the stage
# register from within this reach of the room's centre (um) is built with a stronger cell, which holds its
# clock-pin slew under 135 ps at typical with seven more flops on it, where clkbuf_4 gave 212 ps (run E8).
# clkbuf_16 holds it under 90 ps and clocks the stage register about 0.2 ns earlier, which moves that much
# slack from stage A to stage B; in release 1.1 stage A could not spare it (E10), since release 1.2's loop
# headroom it can, and stage B is the tighter one (E22).
set eco_stage_pattern {u_limiter.sel_q*}
# Global placement guides the stage register to within this margin of the room (um)
set eco_stage_margin 40.0
# The limiter loop's stage registers, and the setup headroom that the base keeps on the paths into them for
# the ECO (ns). Global placement and setup repair time those paths against the period less the headroom,
# since the ECO adds about 1.3 ns to each stage (E13 kept 0.40 ns on a base loop of 1.70 ns).
set eco_loop_registers {u_limiter.sel_q* u_limiter.power_q* u_limiter.leak_q* u_limiter.sum_q* u_limiter.carry_q*
    u_limiter.drive_kick*}
set eco_loop_headroom 1.7
set eco_leaf_reach 150.0
set eco_leaf_cell sky130_fd_sc_hd__clkbuf_16
# The ECO's new flops, and the most that one leaf takes, as the plan's leaf budget has it for clkbuf_8
set eco_new_flops 32
set eco_leaf_flops 7
# Placement regions along the strip, each from its start to its end in um from the core's west edge, with
# the instances that it must hold. The filter region takes what is left between the corridor and the macros:
# fenced as well, it pushed the slot phase and the register file's reads 3 to 4 ns past the clock.
set placement_regions [list \
    fabric_end $fabric_end {u_ahb.* u_bridge.* u_reset_sync.*} \
    kick_corridor $kick_corridor {in_* u_limiter.* u_delay.* u_servo.*}]
