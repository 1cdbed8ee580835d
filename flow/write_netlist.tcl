# Netlist of a stage

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_chains"}]
open_stage $stage

# Write the netlist as laid out, without the taps
write_verilog -remove_cells [list $tap_cell] $build_dir/$design.$stage.v
puts "wrote $build_dir/$design.$stage.v"

# Write a copy without the scan outputs, which the RTL ties low, for the equivalence check
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells [list $tap_cell] $build_dir/$design.$stage.functional.v
puts "wrote $build_dir/$design.$stage.functional.v"
