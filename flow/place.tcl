# Global placement

source flow/common.tcl
open_stage 6_grid

# Place for timing and routability, and leave buffering and sizing to the repair stage,
# so that the netlist stays as it was at the floorplan
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Report area and timing before repair
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 7_place
