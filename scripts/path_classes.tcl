# Setup endpoints of a stage by path class

source flow/common.tcl

# Setup misses grouped by the kind of register or pin that ends them
set path_classes {
    llr {u_llr\.}
    acquisition {u_acquisition_acs\.}
    backward {u_backward_acs\.}
    forward {u_forward_acs\.}
    bmu {_bmu\.}
    transpose {^u_transpose\.g_lane}
    handoff {\.handoff}
    ideal {\.ideal\[}
    gate {/ENA$}
    sram {\.u_ram\.u_macro|fakeram|fakeregfile}
}

# Count the endpoints of each class below the slack bound (SLACK_MAX in ps, 0 for
# the misses), with the worst and the total slack
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
proc report_path_classes {label} {
    global path_classes slack_max
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
    set counts {}
    set worst {}
    set total {}
    foreach end $ends {
        set pin [get_property $end endpoint]
        set name [get_full_name $pin]
        set class other
        foreach {candidate pattern} $path_classes {
            if {[regexp $pattern $name]} {
                set class $candidate
                break
            }
        }
        if {$class eq "other"} {
            regsub {[$/].*} [lindex [split $name .] 0] {} top
            set class "other $top"
        }
        set slack [get_property $end slack]
        dict incr counts $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
        dict set total $class [expr {[dict exists $total $class] ? [dict get $total $class] + $slack : $slack}]
    }
    puts "$label: [llength $ends] setup endpoints below $slack_max ps"
    foreach class [lsort [dict keys $counts]] {
        puts [format "%s class %-24s %5d endpoints, worst %7.1f ps, total %9.1f ps" $label $class \
            [dict get $counts $class] [dict get $worst $class] [dict get $total $class]]
    }
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_detail"}]
set placed_stages {7_place 8_chains 8_spares 9_repair 10_detail}
set global_stages {11_cts 12_groute}

# Read the stage at the slow corner
if {$stage ni $placed_stages} {
    set ::clock_tree_built 1
}
open_stage $stage

# Estimate the wires from the placement, from global routes, or extract the routed wires
if {$stage in $placed_stages} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} elseif {$stage in $global_stages} {
    global_route
    estimate_parasitics -global_routing
    set parasitics "global routes"
} else {
    # Time the extraction as the flow does, through a SPEF file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "router extraction"
}
puts [format "%s at SS, %s: setup WNS %.1f ps, TNS %.1f ps" $stage $parasitics [worst_slack -max] [total_negative_slack -max]]
report_path_classes $stage
