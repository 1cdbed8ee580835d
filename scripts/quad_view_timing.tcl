# Cluster timing with the block views by path class

set started [clock milliseconds]

source flow/settings.tcl
if {$design ne "galingale_quad"} {
    error "run with GRADE=quad"
}
set_thread_count $threads
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
puts "timing of $design with the block views, $mode mode at $corner"

set top_netlist $build_dir/final/$design.v
set top_spef $build_dir/spef/$design.spef
set sdc [set sdc_$mode]
foreach file [concat $libs($corner) [list $top_netlist $top_spef $sdc]] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Read the cells and the block's view of the corner
foreach lib $libs($corner) {
    read_liberty $lib
}

# Link the cluster with the block as its view
read_verilog $top_netlist
if {![link_design -no_black_boxes $design]} {
    error "$design does not link"
}
set blocks {}
foreach cell [get_cells u_det*] {
    if {[get_property $cell ref_name] ne $block_master || [get_property $cell is_hierarchical]} {
        error "[get_full_name $cell] is not linked to the view of $block_master"
    }
    lappend blocks [get_full_name $cell]
}
set blocks [lsort $blocks]
if {[llength $blocks] != $block_count} {
    error "found [llength $blocks] blocks, expected $block_count"
}
puts "linked [llength [get_cells *]] cells, blocks [join $blocks {, }]"

# Copy the cluster's extraction with the netlist's net names
# The netlist writer renames a net that bears a port's name but is not on that port
# (scan_out[k] from the last block to its buffer becomes net_scan_out_k_), while the
# extraction keeps the layout's name. Read as it is, those nets go unannotated and the
# port nets get their wires.
proc netlist_spef {spef} {
    set source [open $spef]
    set text [read $source]
    close $source
    set map_start [string first "*NAME_MAP" $text]
    set map_end [string first "\n*PORTS" $text $map_start]
    set names [string range $text $map_start $map_end]
    set renamed 0
    foreach {line index name} [regexp -all -inline -line {^(\*\d+) (\S+)$} $names] {
        if {[get_ports -quiet $name] eq ""} continue
        set netlist_name "net_[regsub -all {[][]} $name _]"
        if {[get_nets -quiet $netlist_name] eq ""} continue
        set names [string map [list "$index $name\n" "$index $netlist_name\n"] $names]
        incr renamed
    }
    set copy [file tempfile path .spef]
    puts -nonewline $copy "[string range $text 0 [expr {$map_start - 1}]]$names[string range $text [expr {$map_end + 1}] end]"
    close $copy
    puts "renamed $renamed nets of $spef to the netlist's names"
    return $path
}
set top_spef_copy [netlist_spef $top_spef]

# Read the parasitics of the cluster
proc read_parasitics {} {
    global top_spef_copy
    read_spef $top_spef_copy
}
read_parasitics
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "nets partly without parasitics"
}

# Read the constraints with the tree built
# The SPEF is read again afterwards, because the loads that the constraints set are
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc
foreach budget [list $core_outside $reg_outside] {
    puts "port budgets of [lindex $budget 1] against [get_full_name [lindex $budget end]]"
}

set_propagated_clock [all_clocks]
read_parasitics
foreach clock {clk reg_clk} {
    puts [format "mean arrival %s: %.1f ps at the cluster's registers" $clock [mean_clock_arrival $clock]]
}
puts [format "read in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# Pins of the blocks that mark each class
proc block_pins {names} {
    get_pins [lmap name $names {string cat u_det*/ $name}]
}
set smp_inputs [block_pins {smp_valid smp_first smp_data[*]}]
set llr_inputs [block_pins llr_ready]
set smp_outputs [block_pins smp_ready]
set llr_outputs [block_pins {llr_valid llr_first llr_last llr_data[*]}]
set reg_pins [block_pins {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set scan_inputs [block_pins {scan_in[*]}]
set scan_outputs [block_pins {scan_out[*]}]
set cluster_registers [get_cells -filter "ref_name =~ *DFF* || ref_name =~ SDF* || ref_name =~ ICG*" *]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# The view starts a path inside the block at its clock pin, and ends one at its
# input pin
set block_starts [get_cells u_det*]

# Classes, each a list of named parts and their path selections
set classes [list \
    slice_to_block [list \
        smp [list -from $cluster_registers -through $smp_inputs] \
        llr_ready [list -from $cluster_registers -through $llr_inputs] \
        llr_return [list -from $block_starts -through $llr_outputs -through $llr_inputs]] \
    block_to_slice [list \
        smp_ready [list -from $block_starts -through $smp_outputs -to $cluster_registers] \
        llr [list -from $block_starts -through $llr_outputs -to $cluster_registers]] \
    register_port [list \
        block_pins [list -through $reg_pins] \
        input_ports [list -from $reg_inputs] \
        output_ports [list -to $reg_outputs]] \
]
if {$mode eq "shift"} {
    lappend classes scan_links [list \
        input_ports [list -from [get_ports {scan_in[*]}] -through $scan_inputs] \
        block_links [list -through $scan_outputs -through $scan_inputs] \
        to_cluster [list -through $scan_outputs -to $cluster_registers]]
}

source scripts/quad_classes.tcl
set missing [report_classes view $mode $corner $classes]

file delete $top_spef_copy
puts [format "view %s %s run time %.1f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $missing]} {
    error "no paths in class [join $missing {, }]"
}
