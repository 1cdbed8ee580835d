# Flat timing of the cluster by path class

set started [clock milliseconds]

# Read the block's settings for its SRAMs, then the cluster's
# The cluster's grade replaces the macros by the block itself, so the block's own
# memories are taken from the settings without it.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set ::env(GRADE) ""
source flow/settings.tcl
set sram_libs $macro_libs
set ::env(GRADE) $grade
source flow/settings.tcl
if {$design ne "galingale_quad"} {
    error "run with GRADE=quad, not '$grade'"
}
set_thread_count $threads
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
puts "flat timing of $design, $mode mode at $corner"

set top_netlist $build_dir/final/$design.v
set top_spef $build_dir/spef/$design.spef
set block_build [file dirname $block_views]
set block_netlist $block_build/final/$block_master.v
set block_spef $block_build/spef/$block_master.spef
set sdc [set sdc_$mode]
foreach file [list $top_netlist $top_spef $block_netlist $block_spef $sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# Read the cells and SRAMs, but not the block's view
set block_lib $block_views/${block_master}_$corner.lib
foreach lib [concat [lsearch -all -inline -exact -not $libs($corner) $block_lib] $sram_libs] {
    read_liberty $lib
}

# Link the cluster with the block as a module
read_verilog $top_netlist
read_verilog $block_netlist
if {![link_design -no_black_boxes $design]} {
    error "$design does not link"
}
set blocks {}
foreach cell [get_cells u_det*] {
    if {![get_property $cell is_hierarchical]} {
        error "[get_full_name $cell] is not linked to the module $block_master"
    }
    lappend blocks [get_full_name $cell]
}
set blocks [lsort $blocks]
if {[llength $blocks] != $block_count} {
    error "found [llength $blocks] blocks, expected $block_count"
}
puts "linked [llength [get_cells -hierarchical *]] cells, blocks [join $blocks {, }]"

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

# Read the parasitics of the cluster and of each block
proc read_parasitics {} {
    global top_spef_copy block_spef blocks
    read_spef $top_spef_copy
    foreach name $blocks {
        read_spef -path $name $block_spef
    }
}
read_parasitics
with_output_to_variable annotation {report_parasitic_annotation}
puts $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "nets partly without parasitics"
}

# Take the port budgets' reference registers from the session with the views
# Flat, the constraints' mean arrival would take in the blocks' registers too (clk
# 623 ps against 588 ps at SS), so the port paths would count from another time
# than in sign-off. A copy of the constraints names the registers that the same
# constraints chose with the views, as that session's log gives them.
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
proc own_register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^[^/]+/CLK$} [get_full_name $pin]]} {
            lappend arrivals [get_full_name $pin] [rising_arrival $pin]
        }
    }
    if {$arrivals eq {}} {
        error "no register of the cluster on $clock"
    }
    return $arrivals
}
if {![info exists ::env(VIEW_LOG)] || ![file readable $::env(VIEW_LOG)]} {
    error "no log of the session with the views (VIEW_LOG) to take the port budgets' reference from"
}
set source [open $::env(VIEW_LOG)]
set view_log [read $source]
close $source
set view_references {}
foreach {line clock pin} [regexp -all -inline -line {^port budgets of (\S+) against (\S+)$} $view_log] {
    dict set view_references $clock $pin
}
foreach clock {clk reg_clk} {
    if {![dict exists $view_references $clock]} {
        error "$::env(VIEW_LOG) names no port budget reference of $clock"
    }
    if {[get_pins -quiet [dict get $view_references $clock]] eq ""} {
        error "no pin [dict get $view_references $clock] in the flat netlist"
    }
}
proc view_reference {clock} {
    global view_references
    return [list -clock $clock -reference_pin [get_pins [dict get $view_references $clock]]]
}
set source [open $sdc]
set text [read $source]
close $source
if {[string first {[at_mean_arrival } $text] < 0} {
    error "$sdc sets no port budget by the mean arrival"
}
set own_sdc [file tempfile own_sdc_path .sdc]
puts -nonewline $own_sdc [string map {{[at_mean_arrival } {[view_reference }} $text]
close $own_sdc

# Read the constraints with the tree built
# The SPEF is read again afterwards, because the loads that the constraints set are
# timed wrongly until then.
set ::clock_tree_built 1
read_sdc $own_sdc_path
file delete $own_sdc_path
foreach budget [list $core_outside $reg_outside] {
    puts "port budgets of [lindex $budget 1] against [get_full_name [lindex $budget end]]"
}

# Add the block's own exceptions
# Flat, the block's crossings and SRAMs need the bounds and derates of its own
# constraints, which its view has taken in.
set clk_period [get_property [get_clocks clk] period]
set srams [lmap lib $sram_libs {string cat */ [file rootname [file tail $lib]]}]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells $srams]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells $srams]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

set_propagated_clock [all_clocks]
read_parasitics

# Report the mean clock arrival at every register and at the cluster's own
foreach clock {clk reg_clk} {
    set times [dict values [own_register_arrivals $clock]]
    puts [format "mean arrival %s: %.1f ps at every register, %.1f ps at the cluster's own %d registers" $clock \
        [mean_clock_arrival $clock] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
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

# Registers, clock gates and SRAMs of each block
set block_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *DFF* || ref_name =~ SDF* || ref_name =~ ICG* || ref_name =~ fake*" *] {
    set name [get_full_name $cell]
    set divider [string first / $name]
    if {$divider > 0} {
        dict lappend block_cells [string range $name 0 $divider-1] $cell
    }
}
set block_starts [concat {*}[dict values $block_cells]]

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
set inside {}
foreach name $blocks {
    set cells [dict get $block_cells $name]
    lappend inside $name [list -from $cells -to $cells]
}
lappend classes inside_blocks $inside

source scripts/quad_classes.tcl
set missing [report_classes flat $mode $corner $classes]

# Report the blocks' clock crossings against their bound of one clk period
foreach {from to} {reg_clk clk clk reg_clk} {
    set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        lappend missing "crossing $from to $to"
        continue
    }
    set end [lindex [by_slack $ends] 0]
    puts [format "crossing flat %s %s %s_to_%s setup %.1f, bound %.1f ps" $mode $corner $from $to \
        [get_property $end slack] $clk_period]
    puts "path flat $mode $corner crossing setup [path_line $end]"
    report_checks -path_delay max -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -fields {slew capacitance} -digits 1
}

file delete $top_spef_copy
puts [format "flat %s %s run time %.1f s" $mode $corner [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[llength $missing]} {
    error "no paths in class [join $missing {, }]"
}
