# Pin placement

source flow/common.tcl
open_stage build/floorplan/macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set core_left [microns [[$block getCoreArea] xMin]]

# Sort the ports by edge
# Every port must fall on exactly one edge, so that none is left to the placer's choice.
set edges {north south west}
foreach edge $edges {
    set ports($edge) {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found {}
    foreach edge $edges {
        set patterns [set ${edge}_pins]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $edge
                break
            }
        }
    }
    if {[llength $found] != 1} { error "pins: port $name matches the edges {$found}" }
    lappend ports($found) $name
}
foreach edge $edges {
    puts "pins: [llength $ports($edge)] on the $edge edge"
}

# Put the filter and drive pins over the kick corridor
set corridor_west [expr {$core_left + [lindex $kick_corridor 0]}]
set corridor_east [expr {$core_left + [lindex $kick_corridor 1]}]
set_io_pin_constraint -pin_names $ports(north) -region top:$corridor_west-$corridor_east
set_io_pin_constraint -pin_names $ports(south) -region bottom:$corridor_west-$corridor_east
set_io_pin_constraint -pin_names [lsearch -all -inline -not $ports(west) $middle_pin] -region left:*

# Bring the bunch clock in at the middle of the west edge, where its trunk starts
place_pin -pin_name $middle_pin -layer $pin_layer_horizontal -location [list 0 [expr {$die_top / 2}]] \
    -force_to_die_boundary

# Leave the east end and the edges beside the corridor without pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude right:* \
    -exclude top:0-$corridor_west -exclude top:$corridor_east-$die_right \
    -exclude bottom:0-$corridor_west -exclude bottom:$corridor_east-$die_right

save_stage build/floorplan/pins
