# Every pin is placed at the floorplan, so the flow skips this placement. The read data registers go to their
# pins, and the spares go in after them and before the stitch, so that scan takes them like every other flop.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
source $::env(TRG_DEEP)/read_data.tcl
source $::env(TRG_DEEP)/spares.tcl
source $::env(TRG_FLOW)/scan_stitch.tcl
