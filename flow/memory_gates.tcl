# Memory gates on a branch of their own

# Nets of the core tree from the clock port down a number of buffer levels
proc tree_nets {levels} {
    global block
    set nets [list [[$block findBTerm clk] getNet]]
    set found $nets
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                    lappend next [pin_net [$iterm getInst] Y]
                }
            }
        }
        set nets $next
        lappend found {*}$nets
    }
    return $found
}

# Fixed cells and claimed sites by row, which a claim must not overlap
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_site {row_y x0 x1} {
    global taken
    if {![dict exists $taken $row_y]} {
        return 1
    }
    foreach span [dict get $taken $row_y] {
        lassign $span left right
        if {$x0 < $right && $left < $x1} {
            return 0
        }
    }
    return 1
}

# Fix a cell on the free site nearest a point, so that the legalizer moves the
# cells already there rather than this one. Near an SRAM's pins the rows are
# full, and a cell left to the legalizer landed 34 um from its pin.
proc claim_site {inst x y} {
    global block taken
    set width [[$inst getMaster] getWidth]
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row
    }]
    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry rise row
        if {$best ne "" && $rise >= [lindex $best 0]} break
        set box [$row getBBox]
        set step [[$row getSite] getWidth]
        set lowest [$box xMin]
        set highest [expr {[$box xMax] - $width}]
        if {$highest < $lowest} continue
        set start [expr {$lowest + (max($lowest, min($highest, $x - $width / 2)) - $lowest) / $step * $step}]
        for {set offset 0} {$offset < 2000} {incr offset} {
            set run [expr {$offset * $step}]
            if {$best ne "" && $rise + $run >= [lindex $best 0]} break
            foreach site_x [list [expr {$start + $run}] [expr {$start - $run}]] {
                if {$site_x < $lowest || $site_x > $highest} continue
                if {![free_site [$box yMin] $site_x [expr {$site_x + $width}]]} continue
                set distance [expr {$rise + abs($site_x + $width / 2 - $x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $site_x $row]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no free site for [$inst getName]"
    }
    lassign $best distance site_x row
    set row_y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $site_x [expr {$site_x + $width}]]
}

# Put a buffer between each gate and its SRAM clock pin, since the x1 gate
# cannot drive the pin within the slew bound. The gate stands beside the buffer.
# A few of each SRAM's flip-flops show how far the tree moves as the branches
# load it, since the aims were taken before
proc sample_arrival {flops} {
    mean [lmap flop $flops {fast_arrival [clock_pin_of $flop]}]
}

set hung {}
set samples {}
dict for {inst entries} $memory_gates {
    lassign [macro_aim $inst] target count flops
    set sample [lrange $flops 0 15]
    dict set samples $inst [list $sample [sample_arrival $sample]]
    foreach entry $entries {
        lassign $entry gate iterm
        set pin [[$iterm getMTerm] getName]
        set name "[$inst getName]_$pin"
        set gated [$iterm getNet]
        $gated setSigType CLOCK
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "${name}_clock_buffer"]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        $iterm disconnect
        [$buffer findITerm A] connect $gated
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        claim_site $buffer $pin_x $pin_y
        claim_site $gate $pin_x $pin_y
        lappend hung [list $inst $pin $gate $buffer $target $count]
    }
}

# Feed the gates of each unit's north and south SRAMs from a branch buffer at
# their centre
set core [[$block getCoreArea] yCenter]
set units {}
foreach entry $hung {
    set unit [lindex [split [[lindex $entry 0] getName] .] 0]
    set half [expr {[lindex [[lindex $entry 3] getLocation] 1] > $core ? "north" : "south"}]
    dict lappend units ${unit}_$half $entry
}
set branches {}
dict for {unit entries} $units {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_branch_buffer] "${unit}_memory_branch"]
    set net [odb::dbNet_create $block "${unit}_memory_clock"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach entry $entries {
        set gate [lindex $entry 2]
        [$gate findITerm CLK] connect $net
        lassign [$gate getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    claim_site $buffer [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    dict set branches $unit $buffer
}

# Arrival of an SRAM clock pin against its aim
proc pin_error {entry} {
    global samples
    lassign $entry inst pin gate buffer target
    lassign [dict get $samples $inst] sample before
    set moved [expr {[sample_arrival $sample] - $before}]
    expr {[fast_arrival [get_pins "[$inst getName]/$pin"]] - $target - $moved}
}

proc worst_error {entries} {
    set worst 0.0
    foreach entry $entries {
        set error [pin_error $entry]
        if {abs($error) > abs($worst)} {
            set worst $error
        }
    }
    return $worst
}

# Hang each branch on the tree net near the root that brings its pins nearest
# their aim. The clock port's own net is left out, because a load there moves
# the whole tree.
set sources [lrange [tree_nets $memory_branch_levels] 1 end]
dict for {unit buffer} $branches {
    set input [$buffer findITerm A]
    set best ""
    foreach source $sources {
        $input connect $source
        estimate_parasitics -placement
        set error [worst_error [dict get $units $unit]]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} {
            set best [list $source $error]
        }
        $input disconnect
    }
    $input connect [lindex $best 0]
    puts [format "%s memory branch on %s: worst %+.1f ps off" $unit [[lindex $best 0] getName] [lindex $best 1]]
}

# Size each branch buffer, then each pin buffer, for the least error
dict for {unit buffer} $branches {
    set best ""
    foreach size $memory_branch_buffer_sizes {
        set master [[ord::get_db] findMaster $size]
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [worst_error [dict get $units $unit]]
        if {$best eq "" || abs($error) < abs([lindex $best 1])} {
            set best [list $master $error]
        }
    }
    $buffer swapMaster [lindex $best 0]
}
set best [best_sizes $hung 3 $macro_clock_buffer_sizes pin_error]
foreach entry $hung {
    lassign $entry inst pin gate buffer target count
    $buffer swapMaster [lindex [dict get $best $buffer] 0]
}
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry inst pin gate buffer target count
    puts [format "%s/%s: %d flip-flops, aimed at %.1f ps, %+.1f ps off, gate and %s" \
        [$inst getName] $pin $count $target [pin_error $entry] [[$buffer getMaster] getName]]
}
detailed_placement
foreach entry $hung {
    [lindex $entry 2] setPlacementStatus PLACED
    [lindex $entry 3] setPlacementStatus PLACED
}
dict for {unit buffer} $branches {
    $buffer setPlacementStatus PLACED
}
puts "SRAM clock pins hung on memory gates: [llength $hung]"
