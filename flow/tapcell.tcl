# Tap cells

source flow/common.tcl
open_stage build/floorplan/pins.odb

# Cut the rows around the macros and tap every row
# The halo keeps cells off the macro edges. Macros sit flush with the core edges, so no row piece under
# 14 um is left beside them without a tap.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage build/floorplan/tapcell
