# Cluster routed timing

source flow/common.tcl
set ::clock_tree_built 1
open_stage 13_droute $corners

# Time the routed wires at both corners
# The cluster keeps the threshold voltages that the repair left: its port paths
# end on clock gates and multiplexers with little setup to give.
file mkdir $build_dir/spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/spef/13_droute.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/spef/13_droute.spef
}
report_corner_slack "routed"

save_stage 13_vt
