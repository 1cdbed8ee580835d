# Cluster clock tree

source flow/common.tcl
open_stage 10_detail $corners
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set die_width [um [$die xMax]]

# Take the blocks' clock pins off the nets, so that the tree builder balances the
# cluster's own registers alone
set block_pins(clk) {}
set block_pins(reg_clk) {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    foreach clock {clk reg_clk} {
        set iterm [$inst findITerm $clock]
        $iterm disconnect
        lappend block_pins($clock) $iterm
    }
}
foreach clock {clk reg_clk} {
    set block_pins($clock) [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
    }}} $block_pins($clock)]
    puts "$clock pins of the blocks taken off the tree: [llength $block_pins($clock)]"
}

# Build the trees of the cluster's registers
clock_tree_synthesis -max_skew $cts_max_skew
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean rising arrival at a pin, early and late, at one corner
proc arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rising slew at a pin, late
proc pin_slew {scene pin} {
    get_property $pin slew_max_rise
}

# Clock registers of the cluster on one clock
proc cluster_registers {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst] && [clock_port $inst] eq $clock} {
            lappend found [get_pins "[$inst getName]/CLK"]
        }
    }
    return $found
}

source flow/quad/block_insertion.tcl

# Add a clock buffer at a point in um, on an input net, with a new output net
proc add_buffer {name master x y input} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_of {inst} {
    pin_net $inst Y
}

# Hang each clock's block pins on a tree of their own: two levels of a binary
# tree up the side strip, with equal wire to each pair, a buffer where each
# branch turns into its channel, and a leaf buffer beside each pin. The clk pins face the channels from below, and the reg_clk pins from
# above.
set spine(clk) 6.0
set spine(reg_clk) [expr {$die_width - 6.0}]
set leaf_offset(clk) -2.6
set leaf_offset(reg_clk) 2.6
set branch_buffer BUFx12f_ASAP7_75t_R
set leaf_buffer BUFx8_ASAP7_75t_R
foreach clock {clk reg_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set points {}
    foreach iterm $block_pins($clock) {
        set box [$iterm getBBox]
        lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set heights [lmap point $points {expr {[lindex $point 1] + $leaf_offset($clock)}}]
    set root [add_buffer ${clock}_block_root $branch_buffer $spine($clock) [mean $heights] $port_net]
    set branch($clock) $root
    set leaves($clock) {}
    set corners_of($clock) {}
    foreach pair {0 1} {
        set pair_heights [lrange $heights [expr {2 * $pair}] [expr {2 * $pair + 1}]]
        set middle [add_buffer ${clock}_block_branch_$pair $branch_buffer $spine($clock) [mean $pair_heights] [output_of $root]]
        foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            lassign [lindex $points $index] x y
            set corner [add_buffer ${clock}_block_corner_$index $branch_buffer $spine($clock) [lindex $heights $index] [output_of $middle]]
            lappend corners_of($clock) $corner
            set leaf [add_buffer ${clock}_block_leaf_$index $leaf_buffer $x [lindex $heights $index] [output_of $corner]]
            [lindex $block_pins($clock) $index] connect [output_of $leaf]
            lappend leaves($clock) $leaf
        }
    }
}
detailed_placement
estimate_parasitics -placement

# Aim of a clock: the cluster's registers against the blocks' pin arrival plus
# their insertion delay, at one corner, as the registers' lateness
proc aim_error {clock scene} {
    global block_pins
    set registers [mean [lmap pin [cluster_registers $clock] {arrival $scene $pin}]]
    set pins [lmap iterm $block_pins($clock) {iterm_pin $iterm}]
    set arrivals [lmap pin $pins {arrival $scene $pin}]
    set insertion [mean [lmap pin $pins {block_insertion $scene [get_property $pin lib_pin_name] [pin_slew $scene $pin]}]]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    list [expr {$registers - [mean $arrivals] - $insertion}] $registers [mean $arrivals] $insertion $spread
}

proc report_aim {label clock} {
    global corners
    foreach scene $corners {
        lassign [aim_error $clock $scene] error registers pins insertion spread
        puts [format "%s %s %s: registers %.1f ps, block pins %.1f ps (spread %.1f), insertion %.1f ps, error %.1f ps" \
            $label $clock $scene $registers $pins $spread $insertion $error]
    }
}

# Delay the earlier side by a chain of buffers at the clock port, until the
# registers lag their aim by the settings' offset at the slow corner: the cluster's
# registers when they lead their aim, the blocks' pins when they lag it. The chain
# grows or shrinks by the delay of one buffer, measured, until the error at the
# slow corner is below half of that.
set delay_buffer BUFx4f_ASAP7_75t_R
foreach clock {clk reg_clk} {
    report_aim "before the delay chain" $clock
    set port_net [[$block findBTerm $clock] getNet]
    set port_x [um [[[$block findBTerm $clock] getBBox] xMin]]
    set port_y [um [[[$block findBTerm $clock] getBBox] yMin]]
    set port_y [expr {$port_y < 1 ? 4.0 : $port_y - 4.0}]
    set error [expr {[lindex [aim_error $clock SS] 0] - $aim_offset}]
    if {$error < 0} {
        set delayed [lmap iterm [$port_net getITerms] {expr {[$iterm getInst] ne $branch($clock) ? $iterm : [continue]}}]
        set side registers
    } else {
        set delayed [list [$branch($clock) findITerm A]]
        set side "block pins"
    }
    set chain {}
    set step 15.0
    for {set round 0} {$round < 8 && abs($error) > $step / 2} {incr round} {
        set count [expr {max(1, round(abs($error) / $step))}]
        if {($error < 0) == ($side eq "registers")} {
            # Lengthen the chain at its end
            for {set added 0} {$added < $count} {incr added} {
                set input [expr {[llength $chain] ? [output_of [lindex $chain end]] : $port_net}]
                set inst [add_buffer ${clock}_aim_[llength $chain] $delay_buffer [expr {$port_x + 1.0 * [llength $chain]}] $port_y $input]
                lappend chain $inst
            }
        } else {
            # Shorten it at its end
            for {set removed 0} {$removed < $count && [llength $chain]} {incr removed} {
                set last [lindex $chain end]
                set input [pin_net $last A]
                set output [output_of $last]
                foreach iterm $delayed {
                    $iterm disconnect
                }
                odb::dbInst_destroy $last
                odb::dbNet_destroy $output
                set chain [lrange $chain 0 end-1]
            }
        }
        set tail [expr {[llength $chain] ? [output_of [lindex $chain end]] : $port_net}]
        foreach iterm $delayed {
            if {[$iterm getNet] ne $tail} {
                $iterm disconnect
                $iterm connect $tail
            }
        }
        estimate_parasitics -placement
        set before $error
        set error [expr {[lindex [aim_error $clock SS] 0] - $aim_offset}]
        if {$count > 0 && abs($error - $before) > 1} {
            set step [expr {abs($error - $before) / $count}]
        }
        puts [format "%s: %d delay buffers ahead of the %s, %.1f ps from the aim at SS, %.1f ps a buffer" $clock [llength $chain] $side $error $step]
    }
    foreach inst $chain {
        $inst setDoNotTouch 1
    }
    report_aim "after the delay chain" $clock
}
foreach clock {clk reg_clk} {
    foreach inst [concat $branch($clock) $corners_of($clock) $leaves($clock)] {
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
    report_aim "after placement" $clock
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
    report_aim "after repair" $clock
}
report_design_area
report_corner_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_cts
