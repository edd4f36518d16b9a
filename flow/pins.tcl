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

# Spread the filter and drive pins evenly over the kick corridor
# Each edge's pins go west to east in the order of their names and bits, which is the order given to the
# neighbours, on the vertical pin layer's tracks.
set corridor_west [expr {$core_left + [lindex $kick_corridor 0]}]
set corridor_east [expr {$core_left + [lindex $kick_corridor 1]}]
set track_layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set track_grid [$block findTrackGrid $track_layer]
set track_pitch [microns [lindex [$track_grid getGridPatternX 0] 2]]
set track_origin [microns [lindex [$track_grid getGridPatternX 0] 0]]
proc bit_order {a b} {
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $a -> name_a - bit_a
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $b -> name_b - bit_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
}
foreach {edge y} [list north $die_top south 0] {
    set names [lsort -command bit_order $ports($edge)]
    set step [expr {($corridor_east - $corridor_west) / [llength $names]}]
    set x [expr {$corridor_west + $step / 2.0}]
    foreach name $names {
        set on_track [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $on_track $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    puts [format "pins: %s pins every %.1f um from %.1f to %.1f um" $edge $step $corridor_west $corridor_east]
}
set_io_pin_constraint -pin_names [lsearch -all -inline -not $ports(west) $middle_pin] -region left:*

# Bring the bunch clock in at the middle of the west edge
place_pin -pin_name $middle_pin -layer $pin_layer_horizontal -location [list 0 [expr {$die_top / 2}]] \
    -force_to_die_boundary

# Leave the east end and the edges beside the corridor without pins
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude right:* -exclude top:* -exclude bottom:*

save_stage build/floorplan/pins
