# Cocoa-EXC synthesis

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, SRAM views last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(SYNTH_SRAM_LIBS) {
    read_liberty $view
}

# Read the layout views, so that wires are estimated from the metal stack and not from a wire load model
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)

# Bar cells that the layout must not get. Scan flops come only from the scan swap after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers under their own names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set channel [open $::env(SYNTH_FILES) r]
set files [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
read_rtl -top $top {*}$files
set_keep_hierarchy -all -across
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Aim at 88% of the period
# At the full period synthesis spends all spare time on area, which left the limiter's loop stages with
# 0.4 ns after placement. At 0.88 they keep about 1 ns for 2% more limiter area.
set_layout_estimate -figures {aim 0.88}

synthesize -stages $out_dir/stages

# Report cells and area by module
puts "=== cells by module"
report_cell_usage
report_design_area
puts "=== end of cells by module"
report_wns
report_tns

file mkdir $out_dir
write_netlist -flat -paths $out_dir/$top.v
