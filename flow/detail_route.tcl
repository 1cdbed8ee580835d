# Detailed routing

source flow/common.tcl
set ::clock_tree_built 1
open_stage 12_groute $corners

# Route on the global routes' guides, then check the result afresh
detailed_route -output_drc $build_dir/13_droute.drc.rpt -verbose 1
drt::check_drc -output_file $build_dir/13_droute.check.rpt
check_antennas

save_stage 13_droute
