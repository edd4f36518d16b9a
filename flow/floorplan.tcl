# Cocoa-EXC floorplan

source flow/common.tcl

read_layout_views
read_libraries
read_verilog build/synth/$design.v
link_design $design
read_sdc $func_sdc

# Measure cells and macros
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core
# Cells and macros fill the core to the target utilization, and the strip is 4.5 times as long as it is high.
# With about 0.4 mm2 of cells and 2.2 mm2 of macros that is 5.77 mm2, or about 5.1 mm by 1.13 mm.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set target_height [expr {sqrt($core_area / $aspect_ratio)}]

# Pick the row count
# The north macros end flush with the core's top edge, so that edge must lie near the SRAMs' routing grid.
# Take the row count nearest the target height whose top edge does. The core starts two rows (5.44 um) above
# the die, so the south row's top edges lie at 421.98 um, 1.08 um above a grid line.
set core_bottom $core_margin_y
set nearest [expr {round($target_height / $row_height)}]
set row_count 0
for {set step 0} {$step < 40 && $row_count == 0} {incr step} {
    foreach rows [list [expr {$nearest - $step}] [expr {$nearest + $step}]] {
        set top [expr {$core_bottom + $rows * $row_height}]
        set off [expr {fmod($top - $sram_top_offset, $sram_top_grid)}]
        if {min($off, $sram_top_grid - $off) <= $sram_top_tolerance} {
            set row_count $rows
            break
        }
    }
}
if {$row_count == 0} { error "floorplan: no row count near $nearest puts the top edge on the SRAM grid" }
set core_height [expr {$row_count * $row_height}]
set core_top [expr {$core_bottom + $core_height}]

# Size the width from the area left
set site_count [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set core_left $core_margin_x
set core_right [expr {$core_left + $core_width}]

# Check that the south row and the logic west of it fit
# The south row holds four banks and three gaps, 4 x 683.1 + 3 x 60 = 2912.4 um, east of the filter region.
set bank_width 683.1
set south_row [expr {4 * $bank_width + 3 * $macro_spacing}]
if {$filter_start + $south_row > $core_width} {
    error [format "floorplan: the core is %.1f um long, and the regions and the south row need %.1f" \
        $core_width [expr {$filter_start + $south_row}]]
}

# The channel between the rows is what the two tallest macros leave, H - (446.46 + 416.54) = H - 863 um
set channel [expr {$core_height - 863.0}]

initialize_floorplan \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site $site
source $kit_platform/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Record the figures for the floorplan check
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
file mkdir build/floorplan
set report [open build/floorplan/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "channel_um %.2f" $channel]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $report "signal_layers $signal_layers"
close $report
puts [format "floorplan: core %.2f x %.2f um, %d rows, channel %.1f um, utilization %.1f%%" \
    $core_width $core_height $row_count $channel [expr {100 * $utilization}]]

save_stage build/floorplan/floorplan
