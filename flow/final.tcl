# Final database, DEF and netlist

source flow/common.tcl
set ::clock_tree_built 1
open_stage 14_fill $corners
set final_dir $build_dir/final
file mkdir $final_dir

# Check the placement and the wiring once more
check_placement -verbose
drt::check_drc -output_file $build_dir/15_final.drc.rpt
check_antennas
report_design_area

# Write the database, the DEF and the netlists before extraction
save_stage 15_final
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $final_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [concat $tap_cell $fill_cells] $final_dir/$design.pg.v
puts "wrote $final_dir/$design.def and the netlists"

# Extract once, since ASAP7 has one set of rules, and time both corners with it
file mkdir $build_dir/spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/spef/$design.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/spef/$design.spef
}
report_corner_slack extracted
