# Hold repair on the routed design

source flow/common.tcl
set ::clock_tree_built 1
open_stage 13_vt $corners
set block [ord::get_db_block]

# Time the routed wires at both corners
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extraction
report_corner_slack "before the repair"

# Pad the ends that read under the margin on the extracted wires, route the
# changed nets, and extract again. Sign-off reads hold about 2 ps lower than the
# router's extraction, so the margin stands above the 10 ps that the block keeps.
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $routed_hold_margin -setup_margin $routed_setup_margin \
    -extract_args $extraction -skip_design
set_dont_use $hold_cells
puts "cells added: [expr {[llength [$block getInsts]] - $before}]"

# Check the routes afresh
drt::check_drc -output_file $build_dir/13_hold.check.rpt
check_antennas

# Report
extract_parasitics -for_timing {*}$extraction
report_corner_slack "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 13_hold
