# Macro rows

source flow/common.tcl
open_stage build/floorplan/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# Find the history banks and the mask SRAM by master, banks in index order
set banks {}
set masks {}
foreach inst [sram_instances] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        lappend banks [list [$inst getName] $inst]
    } else {
        lappend masks $inst
    }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] { lindex $pair 1 }]
if {[llength $banks] != 7 || [llength $masks] != 1} {
    error "macros: found [llength $banks] history banks and [llength $masks] mask SRAMs, the floorplan has 7 and 1"
}

# Place one row from the east core edge westward
# Every macro is snapped to the row sites, so that no sliver of a row is left at its sides.
proc place_row {row orientation edge} {
    global core_left core_right core_bottom core_top site_width macro_spacing
    set right $core_right
    set placed {}
    foreach inst [lreverse $row] {
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        set height [microns [$master getHeight]]
        set x [expr {$core_left + floor(($right - $width - $core_left) / $site_width + 1e-6) * $site_width}]
        set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set right [expr {$x - $macro_spacing}]
        puts [format "macros: %s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
    }
}

# North row: the mask SRAM at its west end, then three banks, port 0's data pins facing south
set north_row [concat $masks [lrange $banks 4 6]]
place_row $north_row R0 north

# South row: four banks mirrored, port 0's data pins facing north
set south_row [lrange $banks 0 3]
place_row $south_row MX south

# Block the macro gaps away from the channel
# Each gap stays open for the gap_open_depth next to the channel, where the east macro's port 0 clock,
# select, write enable and address pins are. The rest is a soft blockage, which keeps logic out of the gap
# and lets repair put a buffer there, because logic in the gaps overflows the routes at their mouths.
proc block_gaps {row edge} {
    global gap_open_depth core_bottom core_top
    set block [ord::get_db_block]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap_left [$west_box xMax]
        set gap_right [$east_box xMin]
        if {$edge eq "north"} {
            set low [database_units [expr {[microns [$east_box yMin]] + $gap_open_depth}]]
            set high [database_units $core_top]
        } else {
            set low [database_units $core_bottom]
            set high [database_units [expr {[microns [$east_box yMax]] - $gap_open_depth}]]
        }
        set blockage [odb::dbBlockage_create $block $gap_left $low $gap_right $high]
        $blockage setSoft
        puts [format "macros: gap blockage %.2f %.2f %.2f %.2f" \
            [microns $gap_left] [microns $low] [microns $gap_right] [microns $high]]
    }
}
block_gaps $north_row north
block_gaps $south_row south

save_stage build/floorplan/macros
