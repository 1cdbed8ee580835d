# Synthesis of Galingale-DET

# Arguments: output folder, then the RTL files
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source flow/settings.tcl
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, macros last
foreach lib $libs(SS) {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $dont_use_synth
set_tie_cells -high $tie_high -low $tie_low

# Read the design
read_rtl -top $design {*}$sources

# Keep registers as written, so that sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on enabled registers, where the settings let synthesis add them
if {![info exists infer_clock_gates] || $infer_clock_gates} {
    set_clock_gating -cells $clock_gate_cell
}

# Constrain with the test inputs free, as the layout does
set ::test_inputs_free 1
read_sdc -read_dir $sdc_include_dir $sdc_func

# Build and write the netlist with its reports
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/$design.results.txt
report_cell_usage > $out_dir/$design.cells.txt
report_checks -path_count 10 > $out_dir/$design.timing.txt
write_netlist $out_dir/$design.synth.v
