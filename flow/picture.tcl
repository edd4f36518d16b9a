# Placed layout picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def build/place/$design.def

# Draw cells, macros and pins without wires, at about 2,000 pixels along the strip
# Cells under about one pixel high are not drawn, so the strip needs this many pixels. The tap columns are left
# out, because at this scale they shade the whole core.
set die [[ord::get_db_block] getDieArea]
set length [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
save_image -resolution [expr {$length / 2000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/Welltap false} \
    doc/figures/placed.png
puts "picture: doc/figures/placed.png"
