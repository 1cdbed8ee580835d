# Hold repair on the routed design

source flow/common.tcl
set ::clock_tree_built 1
open_stage 13_vt $corners
set block [ord::get_db_block]
file mkdir $build_dir/spef

# Time the routed wires at both corners
proc time_routed_wires {name} {
    global platform_dir build_dir corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/spef/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build_dir/spef/$name.spef
    }
}
time_routed_wires 13_hold_before
report_corner_slack "before the repair"

# Note where every cell stands, to find the nets that the repair touches
foreach inst [$block getInsts] {
    set placed([$inst getName]) [$inst getLocation]
}

# Pad the ends that read under the margin on the extracted wires. Sign-off reads
# hold about 2 ps lower than the router's extraction, so the margin stands above
# the 10 ps that the block keeps. Where the settings give a routed setup margin,
# setup is repaired first.
global_route -start_incremental
if {[info exists routed_setup_margin]} {
    repair_timing -setup -setup_margin $routed_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net of a new or moved cell, and route those nets again
set touched {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)]} {
        if {[$inst getLocation] eq $placed($name)} continue
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "cells added: $added, nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build_dir/13_hold.drc.rpt -verbose 1

# Check the routes afresh
drt::check_drc -output_file $build_dir/13_hold.check.rpt
check_antennas

# Report
time_routed_wires 13_hold
report_corner_slack "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 13_hold
