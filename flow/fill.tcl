# Fill

source flow/common.tcl
set ::clock_tree_built 1
open_stage 13_hold $corners

# Fill every gap in the rows, keeping the taps, and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 14_fill
