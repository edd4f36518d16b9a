# Global placement

source flow/common.tcl
open_stage build/floorplan/scan_swap.odb

# Guide the units into their regions
# Each region spans the core's height and guides its instances there, and other cells may enter it.
set block [ord::get_db_block]
set core [$block getCoreArea]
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

# Spread the cells, timed against the functional constraints
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $conb_padding -right $conb_padding
global_placement -timing_driven -density $place_density

save_stage build/place/place
