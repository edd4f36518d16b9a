# Global placement

source flow/common.tcl
open_stage build/floorplan/scan_swap.odb

set block [ord::get_db_block]
set core [$block getCoreArea]

# Guide the limiter's stage register to the room for an ECO
# The room is a fixed box, and without a guide the register's place moves with any change to the netlist or
# the constraints.
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
set region [odb::dbRegion_create $block eco_stage]
odb::dbBox_create $region [database_units [expr {$room_x0 - $eco_stage_margin}]] \
    [database_units [expr {$room_y0 - $eco_stage_margin}]] [database_units [expr {$room_x1 + $eco_stage_margin}]] \
    [database_units [expr {$room_y1 + $eco_stage_margin}]]
$region setRegionType SUGGESTED
set group [odb::dbGroup_create $region eco_stage]
set count 0
foreach inst [$block getInsts] {
    if {[string match $eco_stage_pattern [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} { error "place: no instance matches the stage register $eco_stage_pattern" }
puts "place: eco_stage within $eco_stage_margin um of the ECO room holds $count instances"

# Guide the units into their regions
# Each region spans the core's height and guides its instances there, and other cells may enter it.
foreach {name span patterns} $placement_regions {
    lassign $span start end
    set west [expr {[$core xMin] + [database_units $start]}]
    set east [expr {[$core xMin] + [database_units $end]}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $west [$core yMin] $east [$core yMax]
    $region setRegionType SUGGESTED
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "place: no instance matches the $name patterns $patterns" }
    puts [format "place: %s from %.0f to %.0f um holds %d instances" $name [microns [expr {$west - [$core xMin]}]] \
        [microns [expr {$east - [$core xMin]}]] $count]
}

# Keep the room for an ECO free of cells during global placement
lassign $eco_room_box room_x0 room_y0 room_x1 room_y1
odb::dbBlockage_create $block [database_units $room_x0] [database_units $room_y0] [database_units $room_x1] \
    [database_units $room_y1]

# Put each macro's clock gate beside the macro's port 0 clock pin
# The gate is found as the driver of the pin's net. It takes the east end of the row at the pin, which stops
# at the macro's halo, clear of the taps, and holds that spot while the other cells spread around it.
set macro_gates {}
foreach macro [sram_instances] {
    set pin [$macro findITerm clk0]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match $clock_gate_pattern [[$gate getMaster] getName]]} {
        error "place: the clock pin of [$macro getName] is not driven by a clock gate"
    }
    set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {[$box yMin] > $pin_y || $pin_y >= [$box yMax] || [$box xMax] > [[$macro getBBox] xMin]} continue
        if {$row eq "" || [$box xMax] > [[$row getBBox] xMax]} { set row $candidate }
    }
    if {$row eq ""} { error "place: no row beside the clock pin of [$macro getName]" }
    set east [[$row getBBox] xMax]
    set pitch [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($east - $width - $origin) / $pitch) * $pitch}]
    set y [[$row getBBox] yMin]
    # Step west past any cell already placed in the row, such as a tap
    set moved 1
    while {$moved} {
        set moved 0
        foreach other [$block getInsts] {
            if {[$other getPlacementStatus] in {NONE UNPLACED} || $other eq $gate} continue
            set box [$other getBBox]
            if {[$box yMax] <= $y || [$box yMin] >= $y + [[$gate getMaster] getHeight]} continue
            if {[$box xMax] <= $x || [$box xMin] >= $x + $width} continue
            set x [expr {$origin + (([$box xMin] - $width - $origin) / $pitch) * $pitch}]
            set moved 1
        }
    }
    if {$x < [[$row getBBox] xMin]} { error "place: no free sites beside the clock pin of [$macro getName]" }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend macro_gates $gate
    puts [format "place: %s at %.2f %.2f, %.2f um from the clock pin of %s" [$gate getName] [microns $x] \
        [microns $y] [microns [expr {[[$pin getBBox] xMin] - $x - $width}]] [$macro getName]]
}

# Spread the cells, timed against the functional constraints and the loop's headroom
loop_headroom 1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

# Let the legalizer and later repairs move the gates by a few sites
foreach gate $macro_gates {
    $gate setPlacementStatus PLACED
}

save_stage build/place/place
