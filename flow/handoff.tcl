# Block abstract, netlist and constraints

set ::clock_tree_built 1
source flow/corners.tcl
set mode $::env(HANDOFF_MODE)
set mode_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]

# Read the final design with the mode's constraints
read_liberty $slow_liberty
foreach master $sram_masters {
    read_liberty $views_dir/$master.lib
}
read_db build/final/$design.odb
read_sdc $mode_sdc
source $kit_platform/setRC.tcl
file mkdir build/handoff

# Write the constraints with the tree's arrivals resolved into numbers
write_sdc build/handoff/${design}_$mode.sdc
puts "handoff: build/handoff/${design}_$mode.sdc"

# Write the abstract once, with the functional constraints
if {$mode eq "func"} {
    write_abstract_lef build/handoff/$design.lef
    puts "handoff: build/handoff/$design.lef"
}
