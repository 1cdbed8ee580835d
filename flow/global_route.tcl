# Global routing

source flow/common.tcl
set ::clock_tree_built 1
open_stage 11_cts $corners
set block [ord::get_db_block]

# Route the signal and clock nets on M2 to M7
global_route -verbose -congestion_report_file $build_dir/12_groute.congestion.rpt
estimate_parasitics -global_routing
report_corner_slack "global route"

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build_dir/12_groute.congestion.rpt

# Check antennas, which the ASAP7 rules do not limit
set antennas [check_antennas]
puts "antenna violations: $antennas"

# Report
estimate_parasitics -global_routing
report_design_area
report_corner_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 12_groute
