# Scan chains by leaf net

# The core chains take their flip-flops leaf net by leaf net, in depth-first order
# of the clock tree. A scan step between two leaf nets that part low in the tree
# sees little clock skew and derate, while a step between distant branches of the
# tree takes hold buffers. The tree builder clusters its branches by place, and
# the branches under one buffer are visited nearest first, so consecutive leaf
# nets are also neighbours on the die. Uses net_driver and leaf_steps of the
# clock tree stage.
proc reassign_chains {chains} {
    global scan_max_length

    # Take the last flip-flops out of the pool
    set core_chains [expr {[llength $chains] - 1}]
    set lasts [lmap chain [lrange $chains 1 end] {lindex $chain 1 end}]
    set pool {}
    foreach chain [lrange $chains 1 end] {
        lappend pool {*}[lrange [lindex $chain 1] 0 end-1]
    }
    set total [expr {[llength $pool] + $core_chains}]
    puts "scan reassignment: $core_chains core chains, $total flip-flops, [llength $lasts] of them kept last"

    # Group the pool by leaf net
    set groups {}
    foreach inst $pool {
        dict lappend groups [pin_net $inst CLK] $inst
    }
    set leaves $groups
    foreach inst $lasts {
        dict lappend leaves [pin_net $inst CLK] $inst
    }
    puts "scan reassignment: [dict size $leaves] leaf nets of the core chains"

    # Trace each leaf net up the tree through buffers and clock gates, and sum the
    # places of the flip-flops below every net of the tree
    set parents {}
    set children {}
    set sums {}
    set roots {}
    dict for {leaf insts} $leaves {
        set x 0
        set y 0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set count [llength $insts]
        set net $leaf
        while {1} {
            if {[dict exists $sums $net]} {
                lassign [dict get $sums $net] sum_x sum_y sum_count
                dict set sums $net [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$sum_count + $count}]]
            } else {
                dict set sums $net [list $x $y $count]
            }
            if {[dict exists $parents $net]} {
                set net [dict get $parents $net]
                continue
            }
            set driver [expr {[llength [$net getBTerms]] ? "" : [net_driver $net]}]
            if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
                set parent [pin_net $driver CLK]
            } elseif {$driver ne "" && [is_repeater $driver]} {
                set parent [pin_net $driver A]
            } else {
                lappend roots $net
                break
            }
            dict set parents $net $parent
            dict lappend children $parent $net
            set net $parent
        }
    }

    set roots [lsort -unique $roots]

    # List the nets above each leaf net
    set ancestors {}
    foreach leaf [dict keys $leaves] {
        set path [list $leaf]
        while {[dict exists $parents [lindex $path end]]} {
            lappend path [dict get $parents [lindex $path end]]
        }
        dict set ancestors $leaf $path
    }
    set depths [lmap path [dict values $ancestors] {llength $path}]
    puts "scan reassignment: clock tree of [dict size $sums] nets above the flip-flops, [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] levels"

    # Visit the tree depth first from the west. The branches under a net are taken
    # nearest first, starting from the leaf net visited last.
    set order {}
    set here_x -1e12
    set here_y 0
    set stack {}
    set by_x [lmap root $roots {
        lassign [dict get $sums $root] sum_x sum_y count
        list $root [expr {double($sum_x) / $count}]
    }]
    foreach entry [lsort -real -decreasing -index 1 $by_x] {
        lappend stack [lindex $entry 0]
    }
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        lassign [dict get $sums $net] sum_x sum_y count
        if {[dict exists $groups $net]} {
            lappend order $net
            set here_x [expr {double($sum_x) / $count}]
            set here_y [expr {double($sum_y) / $count}]
        }
        if {![dict exists $children $net]} continue
        set branches {}
        foreach child [dict get $children $net] {
            lassign [dict get $sums $child] sum_x sum_y count
            lappend branches [list $child [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
        }
        set visit {}
        set x $here_x
        set y $here_y
        while {[llength $branches]} {
            set best 0
            set best_distance ""
            set index 0
            foreach branch $branches {
                set distance [expr {abs([lindex $branch 1] - $x) + abs([lindex $branch 2] - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $branches $best] child x y
            lappend visit $child
            set branches [lreplace $branches $best $best]
        }
        lappend stack {*}[lreverse $visit]
    }
    if {[llength $order] != [dict size $groups]} {
        error "clock tree walk reached [llength $order] of [dict size $groups] leaf nets"
    }

    # Nearest neighbour order of flip-flops from an entry point
    set nearest_order {{insts x y} {
        set ordered {}
        while {[llength $insts]} {
            set best 0
            set best_distance ""
            set index 0
            foreach inst $insts {
                lassign [$inst getLocation] inst_x inst_y
                set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $insts $best]
            lappend ordered $inst
            set insts [lreplace $insts $best $best]
            lassign [$inst getLocation] x y
        }
        return $ordered
    }}

    # Fill the chains in tree order. A leaf net split at a chain boundary gives
    # the earlier chain the flip-flops nearest the leaf net before it.
    set quotas {}
    for {set chain 1} {$chain <= $core_chains} {incr chain} {
        set quota [expr {$total / $core_chains + ($chain <= $total % $core_chains ? 1 : 0)}]
        if {$quota > $scan_max_length} {
            error "core chains of $quota flip-flops exceed the limit of $scan_max_length"
        }
        lappend quotas $quota
    }
    set parts [lrepeat $core_chains {}]
    set chain 0
    set room [expr {[lindex $quotas 0] - 1}]
    set x 0
    set y 0
    foreach leaf $order {
        set insts [apply $nearest_order [dict get $groups $leaf] $x $y]
        lassign [[lindex $insts end] getLocation] x y
        while {[llength $insts]} {
            if {$room == 0} {
                incr chain
                set room [expr {[lindex $quotas $chain] - 1}]
            }
            set taken [lrange $insts 0 [expr {$room - 1}]]
            set insts [lrange $insts [llength $taken] end]
            incr room -[llength $taken]
            lset parts $chain [concat [lindex $parts $chain] [list [list $leaf $taken]]]
        }
    }

    set result [list [lindex $chains 0]]
    set total_steps 0
    set levels {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        lassign [lindex $chains [expr {$chain + 1}]] head
        set last [lindex $lasts $chain]
        set last_leaf [pin_net $last CLK]

        # Enter from the scan_in port, or from the driver of the head net
        set terms [$head getBTerms]
        if {[llength $terms]} {
            set box [[lindex $terms 0] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
            lassign [[net_driver $head] getLocation] x y
        }

        # Move the leaf net of the last flip-flop to the end
        set tail {}
        set sequence {}
        foreach part [lindex $parts $chain] {
            if {[lindex $part 0] eq $last_leaf} {
                lappend tail $part
            } else {
                lappend sequence $part
            }
        }

        # Order the flip-flops of each leaf net from where the chain enters it
        set members {}
        foreach part [concat $sequence $tail] {
            set ordered [apply $nearest_order [lindex $part 1] $x $y]
            lappend members {*}$ordered
            lassign [[lindex $ordered end] getLocation] x y
        }
        lappend members $last

        # Count the tree levels from each step up to the nearest common net
        set previous ""
        foreach inst $members {
            set leaf [pin_net $inst CLK]
            if {$previous ne "" && $leaf ne $previous} {
                set from [dict get $ancestors $previous]
                set to [dict get $ancestors $leaf]
                set level [expr {max([llength $from], [llength $to])}]
                foreach net $to {
                    if {$net in $from} {
                        set level [expr {max([lsearch $to $net], [lsearch $from $net])}]
                        break
                    }
                }
                dict incr levels $level
            }
            set previous $leaf
        }

        set steps [leaf_steps $members]
        incr total_steps $steps
        puts [format "scan chain %2d: %3d flip-flops, %2d leaf nets, %2d steps between leaf nets, ends on %s" \
            [expr {$chain + 1}] [llength $members] [llength [concat $sequence $tail]] $steps [$last getName]]
        lappend result [list $head $members]
    }

    # Check that every flip-flop is kept exactly once
    set before [lsort [concat {*}[lmap chain $chains {lindex $chain 1}]]]
    set after [lsort [concat {*}[lmap chain $result {lindex $chain 1}]]]
    if {$before ne $after || [llength [lsort -unique $after]] != [llength $after]} {
        error "scan reassignment lost or repeated flip-flops"
    }

    # Report
    set lengths [lmap chain [lrange $result 1 end] {llength [lindex $chain 1]}]
    puts "scan reassignment: core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops, $total_steps steps between leaf nets"
    set histogram [lmap level [lsort -integer [dict keys $levels]] {string cat $level ":" [dict get $levels $level]}]
    puts "scan reassignment: steps by tree levels up to the common clock net, [join $histogram {, }]"
    return $result
}
