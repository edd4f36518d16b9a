# Routed layout picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $views_dir/$master.lef
}
read_def build/final/$design.def

# Draw cells, macros and signal wires at about 1,200 pixels along the strip, without the supplies
set die [[ord::get_db_block] getDieArea]
set length [expr {double([$die dx]) / [[ord::get_db_block] getDefUnits]}]
save_image -resolution [expr {$length / 1200.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    doc/figures/routed.png
puts "routed_picture: doc/figures/routed.png"
