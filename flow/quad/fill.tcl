# Cluster fill

source flow/common.tcl
set ::clock_tree_built 1
open_stage 13_hold $corners
set block [ord::get_db_block]

# Fill every gap in the rows, keeping the taps, and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# Rename nets that carry a port's name without reaching that port
# The repair stages give a split net its old name back, and a netlist that names
# detector 3's scan output like the cluster's scan_out port would join the two.
set renamed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq [$term getNet]} continue
    $net rename "${name}_inner"
    incr renamed
}
puts "nets renamed off port names: $renamed"

save_stage 14_fill
