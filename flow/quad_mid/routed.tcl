# Cluster routed timing, with the aim trimmed on the extracted wires

source flow/common.tcl
set ::clock_tree_built 1
set trim_corners {SS TT FF}
open_stage 13_droute $trim_corners
set block [ord::get_db_block]
source flow/quad/block_insertion.tcl
source flow/quad_mid/clock.tcl
file mkdir $build_dir/spef

# Time the routed wires at every corner
proc time_routed_wires {name} {
    global platform_dir build_dir trim_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/spef/$name.spef
    foreach corner $trim_corners {
        read_spef -corner $corner $build_dir/spef/$name.spef
    }
}
time_routed_wires 13_droute
report_corner_slack "routed"
foreach clock {clk reg_clk} {
    report_aim "routed" $clock $trim_corners
}

# Note where every cell stands, to find the nets that the trim touches
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Trim each aim chain on the extracted wires, at SS, TT and FF. The chain's own
# nets keep their extracted values through a swap, since the kinds share pins.
foreach clock {clk reg_clk} {
    trim_chain $clock $trim_corners
}

# Upsize the buffers of an input port's tree to the first gate, for a port whose
# tree a setting names with the stronger kind
if {[info exists routed_port_buffers]} {
    foreach {port strong} $routed_port_buffers {
        set nets [list [[$block findBTerm $port] getNet]]
        set swapped 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                if {[[$inst getMaster] getName] ne $strong} {
                    replace_cell $inst $strong
                    incr swapped
                }
                lappend nets [pin_net $inst Y]
            }
        }
        puts "$port: $swapped buffers of its tree to $strong"
    }
}

# Legalize the swapped cells, then take the wires off every net of a changed or
# moved cell and route those nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [list [$inst getLocation] [[$inst getMaster] getName]] eq $placed($name)} continue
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
puts "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build_dir/13_vt.drc.rpt -verbose 1
drt::check_drc -output_file $build_dir/13_vt.check.rpt
check_antennas

# Report on the extracted wires
time_routed_wires 13_droute
report_corner_slack "trimmed"
foreach clock {clk reg_clk} {
    report_aim "trimmed" $clock $trim_corners
}

save_stage 13_vt
