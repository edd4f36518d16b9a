# Timing view and parasitics of one corner

set ::clock_tree_built 1
source flow/corners.tcl
set corner $::env(HANDOFF_CORNER)
set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# Read this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_db build/final/$design.odb

# Read the constraints without the port drivers
# A driving cell names the slow library and would be counted into every arc of the view.
set source [open $func_sdc r]
set lines {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { lappend lines $line }
}
close $source
set view_sdc build/final/func_view.sdc
set sink [open $view_sdc w]
puts $sink [join $lines \n]
close $sink
read_sdc $view_sdc

# Extract with the corner's rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
write_spef build/handoff/${design}_$corner.spef

# Write the view
write_timing_model -library_name ${design}_$corner build/handoff/${design}_$corner.lib
puts "timing_view: build/handoff/${design}_$corner.lib"
