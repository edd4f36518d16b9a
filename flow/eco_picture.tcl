# ECO layout pictures

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def $::env(ECO_DEF)

# Find the cells that the ECO adds
# The list leaves out fill, taps and antenna diodes. Decap cells have the class of logic cells in the kit's LEF,
# so they are skipped here by name.
set change_list $::env(ECO_CHANGES)
set block [ord::get_db_block]
set eco_cells {}
set stream [open $change_list]
while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "added" || [string match *__decap_* [lindex $words 2]]} {
        continue
    }
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} {
        error "eco_picture: [lindex $words 1] from $change_list is not in the ECO layout"
    }
    lappend eco_cells $inst
}
close $stream
if {[llength $eco_cells] == 0} {
    error "eco_picture: $change_list lists no added cell"
}

# Bound the added cells with a margin of 100 um, inside the die
set units [$block getDefUnits]
set die [$block getDieArea]
set margin [expr {100.0 * $units}]
set box [[lindex $eco_cells 0] getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $eco_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set limiter_area [list \
    [expr {max([$die xMin], $x0 - $margin) / double($units)}] \
    [expr {max([$die yMin], $y0 - $margin) / double($units)}] \
    [expr {min([$die xMax], $x1 + $margin) / double($units)}] \
    [expr {min([$die yMax], $y1 + $margin) / double($units)}]]
puts "eco_picture: [llength $eco_cells] added cells, limiter area $limiter_area um"

# Collect the nets of the added cells
set eco_nets {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend eco_nets [$net getName]
        }
    }
}
set eco_nets [lsort -unique $eco_nets]
puts "eco_picture: [llength $eco_nets] nets on the added cells"

# Draw both pictures from the GUI
# Highlights exist only once the GUI runs, so the drawing is handed to it as a script. Display options given to
# one picture stay set for the next, so each picture sets all of its own.
set die_length [expr {double([$die dx]) / $units}]
set area_height [expr {[lindex $limiter_area 3] - [lindex $limiter_area 1]}]
gui::show {
    # Draw the whole strip with every signal wire, and the added cells and their nets in cyan
    foreach inst $eco_cells {
        gui::highlight_inst [$inst getName] 2
    }
    foreach net $eco_nets {
        gui::highlight_net $net 2
    }
    save_image -resolution [expr {$die_length / 1200.0}] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal true} -display_option {Nets/Clock true} \
        -display_option {{Instances/Physical/Fill cell} true} \
        doc/figures/routed_eco.png
    puts "eco_picture: doc/figures/routed_eco.png"

    # Draw the limiter area with only the nets of the added cells in yellow, and the cells in cyan over them
    # The other wires cover every cell at this scale, so they are left out here. A higher group is drawn on top.
    gui::clear_highlights 2
    foreach net $eco_nets {
        gui::highlight_net $net 1
    }
    foreach inst $eco_cells {
        gui::highlight_inst [$inst getName] 2
    }
    save_image -area $limiter_area -resolution [expr {$area_height / 900.0}] \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
        -display_option {{Instances/Physical/Fill cell} false} \
        doc/figures/routed_eco_limiter.png
    puts "eco_picture: doc/figures/routed_eco_limiter.png"
} false
