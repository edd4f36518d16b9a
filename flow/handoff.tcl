# Block abstract and constraints of one mode

source flow/settings.tcl
set database $::env(HANDOFF_DATABASE)
set out_dir $::env(HANDOFF_OUT)
set mode $::env(HANDOFF_MODE)
set mode_sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Read every corner with its extracted parasitics
# The port delays refer to the register whose clock arrival lies nearest the mean at all three corners.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit_libs/sky130_fd_sc_hd__$corner.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $views_dir/$master.lib
    }
}
read_db $database
foreach corner $corners {
    read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# Write the mode's constraints with the port delays resolved
set ::clock_tree_built 1
read_sdc $mode_sdc
write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
puts "handoff: $out_dir/${design}_$mode.sdc"

# Write the abstract once, in the functional session
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    # Add the met4 straps to the supply pins
    # The grid's pins are its met5 straps, and the met4 straps beneath them are pins as well.
    set met4 [$tech findLayer met4]
    foreach net_name [list $power_net $ground_net] {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$net eq "NULL" || $bterm eq "NULL"} { error "handoff: no supply net or pin $net_name" }
        set pin [odb::dbBPin_create $bterm]
        set straps 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $met4 || [$box getWireShapeType] ne "STRIPE"} continue
                odb::dbBox_create $pin $met4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
        }
        $pin setPlacementStatus FIRM
        puts "handoff: $net_name has $straps met4 straps"
        if {!$straps} { error "handoff: $net_name has no met4 strap" }
    }

    # Write the pins, with their antenna figures
    set lef_file $out_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Obstruct every routing layer but the pins
    # Each pin is cleared by its layer's spacing, so the chip can reach it along its own track.
    set die [$block getDieArea]
    set units [$block getDefUnits]
    set obstructions ""
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set area [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set spacing [$layer getSpacing]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    set area [odb::subtractSet $area [odb::newSetFromRect [expr {[$box xMin] - $spacing}] \
                        [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]]
                }
            }
        }
        append obstructions "    LAYER [$layer getName] ;\n"
        foreach rect [odb::getRectangles $area] {
            set corners_um [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                format %.3f [expr {double($value) / $units}]
            }]
            append obstructions "      RECT [join $corners_um] ;\n"
        }
    }

    # Replace the abstract's obstructions with these
    set stream [open $lef_file r]
    set text [read $stream]
    close $stream
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n$obstructions  END\n" text]} {
        error "handoff: no obstruction section in $lef_file"
    }
    set stream [open $lef_file w]
    puts -nonewline $stream $text
    close $stream
    puts "handoff: $lef_file"
}
