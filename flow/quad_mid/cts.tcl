# Cluster clock trees, rooted beside the clock ports

source flow/common.tcl
open_stage 10_detail $corners
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
source flow/quad/block_insertion.tcl
source flow/quad_mid/clock.tcl

# Take the blocks' clock pins off the nets, so that the tree builder balances the
# cluster's own registers alone
foreach clock {clk reg_clk} {
    set block_pins($clock) [block_clock_pins $clock]
    foreach iterm $block_pins($clock) {
        $iterm disconnect
    }
    puts "$clock pins of the blocks taken off the tree: [llength $block_pins($clock)]"
}

# Build the trees of the cluster's registers
# Sink clusters of up to 150 um hold each slice's registers under one driver,
# which takes two levels off the tree (run record of release 4.1).
if {[info exists cts_dont_use]} {
    set_dont_use $cts_dont_use
}
clock_tree_synthesis -max_skew $cts_max_skew -sink_clustering_size 64 -sink_clustering_max_diameter 150
report_cts
set_propagated_clock [all_clocks]

# Root each clock beside its port: every load of the port net moves behind the root
foreach clock {clk reg_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set box [$port getBBox]
    set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set loads [$port_net getITerms]
    set root_x [expr {min(max($port_x, 2.5), $die_width - 4.0)}]
    set root_y [expr {min(max($port_y, 3.0), $die_height - 4.0)}]
    set root($clock) [add_buffer ${clock}_root $root_buffer $root_x $root_y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect [output_of $root($clock)]
    }
    puts [format "%s root at %.1f %.1f um, %d loads behind it" $clock $root_x $root_y [llength $loads]]
}

# Hang each clock's block pins on a two-level binary tree from its root: up and
# down the side strip to a branch for each pair, a corner buffer where each branch
# turns into its channel, and a leaf buffer beside each pin. The clk pins face the
# channels from below and the reg_clk pins from above. The reg_clk root stands at
# the north edge, so repeaters carry its trunk along the top gap and down the
# east strip to the middle of its pins.
set spine(clk) 6.0
set spine(reg_clk) [expr {$die_width - 6.0}]
set leaf_offset(clk) -2.6
set leaf_offset(reg_clk) 2.6
set branch_buffer BUFx12f_ASAP7_75t_R
set leaf_buffer BUFx12f_ASAP7_75t_R
foreach clock {clk reg_clk} {
    set points {}
    foreach iterm $block_pins($clock) {
        set box [$iterm getBBox]
        lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set heights [lmap point $points {expr {[lindex $point 1] + $leaf_offset($clock)}}]
    set middle [mean $heights]

    # Repeaters from the root to the middle of the pins, the last at the middle
    lassign [$root($clock) getLocation] x0 y0
    set x0 [um $x0]
    set y0 [um $y0]
    set length [expr {abs($spine($clock) - $x0) + abs($middle - $y0)}]
    set count [expr {$length > 20.0 ? int(ceil($length / $repeater_spacing)) : 0}]
    set net [output_of $root($clock)]
    set trunk($clock) {}
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {($index + 1) * $length / $count}]
        set across [expr {abs($spine($clock) - $x0)}]
        if {$along <= $across} {
            set x [expr {$x0 + ($spine($clock) > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $spine($clock)
            set y [expr {$y0 + ($middle > $y0 ? 1 : -1) * ($along - $across)}]
        }
        set repeater [add_buffer ${clock}_block_repeater_$index $trunk_repeater $x $y $net]
        lappend trunk($clock) $repeater
        set net [output_of $repeater]
    }
    set first_stage($clock) [expr {[llength $trunk($clock)] ? [lindex $trunk($clock) 0] : ""}]
    puts [format "%s trunk: %.1f um from the root to the middle of the pins at %.1f um, %d repeaters" \
        $clock $length $middle $count]

    set tree($clock) $trunk($clock)
    set leaves($clock) {}
    foreach pair {0 1} {
        set pair_heights [lrange $heights [expr {2 * $pair}] [expr {2 * $pair + 1}]]
        set branch [add_buffer ${clock}_block_branch_$pair $branch_buffer $spine($clock) [mean $pair_heights] $net]
        lappend tree($clock) $branch
        if {$first_stage($clock) eq ""} {
            lappend first_branches($clock) $branch
        }
        foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            lassign [lindex $points $index] x y
            set corner [add_buffer ${clock}_block_corner_$index $branch_buffer $spine($clock) [lindex $heights $index] [output_of $branch]]
            set leaf [add_buffer ${clock}_block_leaf_$index $leaf_buffer $x [lindex $heights $index] [output_of $corner]]
            [lindex $block_pins($clock) $index] connect [output_of $leaf]
            lappend tree($clock) $corner $leaf
            lappend leaves($clock) $leaf
        }
    }
}

# Give the trunks, branches and channel runs double width and spacing
create_ndr -name clock_trunk -width *$trunk_rule_scale -spacing *$trunk_rule_scale
foreach clock {clk reg_clk} {
    foreach inst [concat $root($clock) $tree($clock)] {
        if {$inst in $leaves($clock)} continue
        assign_ndr -ndr clock_trunk -net [[output_of $inst] getName]
    }
}
detailed_placement
estimate_parasitics -placement
foreach clock {clk reg_clk} {
    report_aim "before the aim" $clock $corners
}

# Build a clock's two aim chains from lists of cell kinds, beside the root: one
# ahead of the cluster's registers and one ahead of the blocks' pin tree
proc build_chains {clock register_kinds pin_kinds} {
    global root delayed
    set block [ord::get_db_block]
    foreach side {registers pins} {
        foreach iterm $delayed($clock,$side) {
            $iterm disconnect
        }
        set chain [aim_chain $clock $side]
        foreach inst $chain {
            $inst setDoNotTouch 0
        }
        foreach inst $chain {
            set output [output_of $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
    }
    lassign [$root($clock) getLocation] x0 y0
    set x0 [um $x0]
    set y0 [um $y0]
    set step [expr {$y0 < [um [[$block getDieArea] yMax]] / 2 ? 1.08 : -1.08}]
    foreach side {registers pins} kinds [list $register_kinds $pin_kinds] row {1 -1} {
        set prefix [expr {$side eq "registers" ? "${clock}_aim" : "${clock}_pin_aim"}]
        set net [output_of $root($clock)]
        set index 0
        foreach kind $kinds {
            set x [expr {$x0 + 0.8 * ($index % 8)}]
            set y [expr {$y0 + $row * $step * (1 + $index / 8)}]
            set inst [add_buffer ${prefix}_$index $kind $x $y $net]
            $inst setDoNotTouch 1
            set net [output_of $inst]
            incr index
        }
        foreach iterm $delayed($clock,$side) {
            $iterm connect $net
        }
        if {$side eq "pins" && [llength $kinds]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# Counts of each kind whose delays come nearest the target at every corner, with
# the last kind driving the chain's end
proc solve_chain {kinds delays targets scenes most} {
    global best_chain
    set best_chain [list [tcl::mathfunc::max {*}[lmap scene $scenes {expr {abs([dict get $targets $scene])}}]] {}]
    set driver [lindex $kinds end]
    set sums [dict create]
    foreach scene $scenes {
        dict set sums $scene [dict get $delays $driver,$scene]
    }
    solve_step [lrange $kinds 0 end-1] $delays $targets $scenes [expr {$most - 1}] $sums [list $driver]
    return $best_chain
}

proc solve_step {kinds delays targets scenes left sums chosen} {
    global best_chain
    if {![llength $kinds]} {
        set error [tcl::mathfunc::max {*}[lmap scene $scenes {expr {abs([dict get $sums $scene] - [dict get $targets $scene])}}]]
        set best_error [lindex $best_chain 0]
        if {$error < $best_error - 0.05 || (abs($error - $best_error) <= 0.05 && [llength $chosen] < [llength [lindex $best_chain 1]])} {
            set best_chain [list $error $chosen]
        }
        return
    }
    set kind [lindex $kinds 0]
    for {set count 0} {$count <= $left} {incr count} {
        set next $sums
        foreach scene $scenes {
            dict set next $scene [expr {[dict get $sums $scene] + $count * [dict get $delays $kind,$scene]}]
        }
        if {[tcl::mathfunc::min {*}[lmap scene $scenes {expr {[dict get $targets $scene] - [dict get $next $scene]}}]] < -30} {
            break
        }
        solve_step [lrange $kinds 1 end] $delays $targets $scenes [expr {$left - $count}] $next \
            [concat [lrepeat $count $kind] $chosen]
    }
}

# Trim a clock's chains where a swap of kinds alone cannot: take one cell out of
# the registers' chain, put one in at its head, or change the pin chain, each
# built and timed at the chains' ends, and keep the best while it gains a ps;
# then trim by swaps
proc trim_chains {clock scenes {rounds 6}} {
    global aim_cells pin_aim_options aim_max_cells
    for {set round 0} {$round < $rounds} {incr round} {
        set kinds [lmap inst [aim_chain $clock registers] {[$inst getMaster] getName}]
        set pin_kinds [lmap inst [aim_chain $clock pins] {[$inst getMaster] getName}]
        foreach scene $scenes {
            set base($scene) [expr {[lindex [aim_error $clock $scene] 0] - [aim_goal $clock $scene] \
                - [arrival $scene [chain_end $clock registers]] + [arrival $scene [chain_end $clock pins]]}]
        }
        set score {apply {{clock scenes base_list} {
            array set base $base_list
            tcl::mathfunc::max {*}[lmap scene $scenes {
                expr {abs($base($scene) + [arrival $scene [chain_end $clock registers]] - [arrival $scene [chain_end $clock pins]])}
            }]
        }}}
        set worst [{*}$score $clock $scenes [array get base]]
        set best [list $worst $kinds $pin_kinds]
        set moves {}
        for {set index 0} {$index < [llength $kinds] - 1} {incr index} {
            lappend moves [list [lreplace $kinds $index $index] $pin_kinds]
        }
        if {[llength $kinds] < $aim_max_cells} {
            foreach kind $aim_cells {
                lappend moves [list [concat [list $kind] $kinds] $pin_kinds]
            }
        }
        foreach option $pin_aim_options {
            if {$option ne $pin_kinds} {
                lappend moves [list $kinds $option]
            }
        }
        foreach move $moves {
            build_chains $clock {*}$move
            set error [{*}$score $clock $scenes [array get base]]
            if {$error < [lindex $best 0] - 1.0} {
                set best [concat [list $error] $move]
            }
        }
        build_chains $clock [lindex $best 1] [lindex $best 2]
        puts [format "%s: chains of %d and %d cells, %.1f to %.1f ps from the aim at the worst corner" \
            $clock [llength [lindex $best 1]] [llength [lindex $best 2]] $worst [lindex $best 0]]
        trim_chain $clock $scenes
        if {[lindex $best 0] >= $worst - 1.0} {
            break
        }
    }
}

# Size each clock's aim at SS and FF together. Wire delay is the same at every
# corner and cell delay is not, so the registers' chain mixes kinds whose delay
# grows fast from FF to SS with ones that grow slowly, and where the registers
# need more of their delay at SS than any cell gives, a strong buffer ahead of the
# blocks' pin tree takes some at FF. One cell of each kind in place gives every
# kind's delay; the counts are solved for both corners, built, measured and solved
# again from the built chains.
set aim_goals $placement_aim_goals
foreach clock {clk reg_clk} {
    set root_net [output_of $root($clock)]
    set first [expr {$first_stage($clock) ne "" ? [list $first_stage($clock)] : $first_branches($clock)}]
    set delayed($clock,pins) [lmap inst $first {$inst findITerm A}]
    set delayed($clock,registers) {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $root($clock) && $iterm ni $delayed($clock,pins)} {
            lappend delayed($clock,registers) $iterm
        }
    }
    build_chains $clock $aim_cells $pin_aim_cells
    set delays [dict create]
    for {set round 0} {$round < 3} {incr round} {
        set measured [dict create]
        set start [inst_pin $root($clock) Y]
        foreach scene $corners {
            set error [expr {[lindex [aim_error $clock $scene] 0] - [aim_goal $clock $scene]}]
            set span [expr {[arrival $scene [chain_end $clock registers]] - [arrival $scene [chain_end $clock pins]]}]
            dict set targets $scene [expr {$span - $error}]
            foreach side {registers pins} {
                foreach inst [aim_chain $clock $side] {
                    set kind [[$inst getMaster] getName]
                    dict lappend measured $side,$kind,$scene \
                        [expr {[arrival $scene [inst_pin $inst Y]] - [arrival $scene [inst_pin $inst A]]}]
                }
            }
        }
        foreach key [dict keys $measured] {
            dict set delays $key [mean [dict get $measured $key]]
        }

        # Try each short pin chain with the registers' chain solved behind it
        set best [list 1e9 {} {}]
        foreach pin_kinds $pin_aim_options {
            set register_targets [dict create]
            foreach scene $corners {
                set pin_delay 0.0
                foreach kind $pin_kinds {
                    set pin_delay [expr {$pin_delay + [dict get $delays pins,$kind,$scene]}]
                }
                dict set register_targets $scene [expr {[dict get $targets $scene] + $pin_delay}]
            }
            set register_delays [dict create]
            foreach kind $aim_cells {
                foreach scene $corners {
                    dict set register_delays $kind,$scene [dict get $delays registers,$kind,$scene]
                }
            }
            lassign [solve_chain $aim_cells $register_delays $register_targets $corners $aim_max_cells] predicted kinds
            if {$predicted < [lindex $best 0] - 0.5} {
                set best [list $predicted $kinds $pin_kinds]
            }
        }
        lassign $best predicted kinds pin_kinds
        puts [format "%s round %d: targets %s, registers' chain %d cells, pin chain %d, %.1f ps from the targets foreseen: %s | %s" \
            $clock $round [join [lmap scene $corners {format "%s %.1f ps" $scene [dict get $targets $scene]}] {, }] \
            [llength $kinds] [llength $pin_kinds] $predicted [join $kinds { }] [join $pin_kinds { }]]
        build_chains $clock $kinds $pin_kinds
        report_aim "round $round" $clock $corners
    }
    trim_chains $clock $corners
    detailed_placement
    estimate_parasitics -placement
    report_aim "after the aim" $clock $corners
    foreach inst [concat $root($clock) $tree($clock)] {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# Read the constraints again with the tree built, so that port budgets count
# from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_latency
foreach clock {clk reg_clk} {
    report_aim "after placement" $clock $corners
}
report_corner_slack "after the tree"

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
foreach clock {clk reg_clk} {
    report_aim "after repair" $clock $corners
}
report_design_area
report_corner_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_cts
