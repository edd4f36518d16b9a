# Timing view and parasitics of one corner

source flow/settings.tcl
set database $::env(HANDOFF_DATABASE)
set out_dir $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set view_name ${design}_$corner

# Read this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
read_liberty $kit_libs/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_db $database

# Read the functional constraints without the port drivers
# A driving cell names the slow library and would be counted into every arc of the view.
set source [open $func_sdc r]
set lines {}
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { lappend lines $line }
}
close $source
set sink [file tempfile view_sdc view.sdc]
puts $sink [join $lines \n]
close $sink
set ::clock_tree_built 1
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_sdc $view_sdc
file delete $view_sdc

# Extract with the corner's rules
# The rules files carry no via resistance, so every cut layer first gets the kit's resistance per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
file mkdir $out_dir
write_spef $out_dir/$view_name.spef
puts "timing_view: $out_dir/$view_name.spef"

# Time the view with the extracted wires
read_spef $out_dir/$view_name.spef
foreach clock {bunch_clk hclk} {
    puts [format "timing_view: %s mean insertion delay %.3f ns" $clock [mean_clock_arrival $clock]]
}

# Find the port arcs that pass through an SRAM
# The SRAMs have a typical view only, so at any other corner such an arc is an estimate.
set srams [get_cells -filter "ref_name =~ sky130_sram_*"]
if {[llength $srams] != 8} { error "timing_view: [llength $srams] SRAMs found, 8 expected" }
set through_sram {}
set paths [concat \
    [find_timing_paths -from [all_inputs] -to [get_pins -of_objects $srams -filter "direction == input"] \
        -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
    [find_timing_paths -through [get_pins -of_objects $srams -filter "direction == output"] -to [all_outputs] \
        -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
foreach path $paths {
    foreach pin [list [$path startpoint] [$path endpoint]] {
        if {[get_property $pin is_port]} { lappend through_sram [get_full_name $pin] }
    }
}
set through_sram [lsort -unique -dictionary $through_sram]
puts "timing_view: [llength $through_sram] ports with an arc through an SRAM"

# Write the view
set lib_file $out_dir/$view_name.lib
write_timing_model -library_name $view_name $lib_file

# Mark the arcs through the SRAMs as estimates
if {[llength $through_sram]} {
    set note "Arcs of these ports pass through an SRAM and rest on its typical view, so at $corner they\
        are estimates: [join $through_sram {, }]."
} else {
    set note "No arc passes through an SRAM. The SRAMs have a typical view only, so their own timing inside\
        the block at $corner is an estimate."
}
set stream [open $lib_file r]
set text [read $stream]
close $stream
if {![regexp -indices {library *\([^)]*\) *\{\n} $text header]} { error "timing_view: no library group in $lib_file" }
set comment "/* Functional mode (test_mode and scan_en at 0), $corner, parasitics extracted with the\
    $rc_rules rules. */\n/* $note */\n"
set stream [open $lib_file w]
set end [lindex $header 1]
puts -nonewline $stream "[string range $text 0 $end]$comment[string range $text $end+1 end]"
close $stream
puts "timing_view: $lib_file"
