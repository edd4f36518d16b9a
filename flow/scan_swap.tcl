# Scan flop swap

source flow/common.tcl
# Open the grid without constraints, whose register lists would name the cells about to be replaced
open_stage build/floorplan/pdn.odb 0

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every flop for its scan twin
# The kit names the twin with an s in front (dfxtp to sdfxtp, edfxtp to sedfxtp). The pins differ, so the
# database can't swap the master in place: the new cell takes the old one's name and nets, and its SCD and SCE
# pins stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} { error "scan_swap: $master_name has no scan twin" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
if {$swapped == 0} { error "scan_swap: the netlist holds no flop" }
puts "scan_swap: $swapped flops swapped"

# Connect the new cells' supplies
global_connect

save_stage build/floorplan/scan_swap
