# Cluster clock procedures

# Mean rising arrival at a pin, early and late, at one corner
proc arrival {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] at $scene"
    }
    expr {($early + $late) / 2.0}
}

# Greatest rising slew at a pin, at one corner
proc rising_slew {scene pin} {
    with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
        error "no rising slew at [get_full_name $pin] at $scene"
    }
    return $greatest
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_pin {inst name} {
    get_pins "[$inst getName]/$name"
}

# Clock pins of the cluster's registers on one clock
proc cluster_registers {clock} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop $inst] && [clock_port $inst] eq $clock} {
            lappend found [get_pins "[$inst getName]/CLK"]
        }
    }
    return $found
}

# The blocks' pins of a clock, from the bottom of the column up
proc block_clock_pins {clock} {
    global block_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $block_master} {
            lappend found [list [lindex [$inst getLocation] 1] [$inst findITerm $clock]]
        }
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Add a clock buffer at a point in um, on an input net, with a new output net
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db] getDbuPerMicron]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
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

# Aim of a clock at one corner: the cluster's registers against the blocks' pin
# arrival plus the views' insertion delay, as the registers' lateness
proc aim_error {clock scene} {
    set registers [mean [lmap pin [cluster_registers $clock] {arrival $scene $pin}]]
    set pins [lmap iterm [block_clock_pins $clock] {iterm_pin $iterm}]
    set arrivals [lmap pin $pins {arrival $scene $pin}]
    set insertion [mean [lmap pin $pins {block_insertion $scene [get_property $pin lib_pin_name] [rising_slew $scene $pin]}]]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    list [expr {$registers - [mean $arrivals] - $insertion}] $registers [mean $arrivals] $insertion $spread
}

proc report_aim {label clock scenes} {
    foreach scene $scenes {
        lassign [aim_error $clock $scene] error registers pins insertion spread
        puts [format "%s %s %s: registers %.1f ps, block pins %.1f ps (spread %.1f), insertion %.1f ps, error %+.1f ps" \
            $label $clock $scene $registers $pins $spread $insertion $error]
    }
}

# Error that a stage aims a clock at, at one corner
proc aim_goal {clock scene} {
    global aim_goals
    if {[info exists aim_goals] && [dict exists $aim_goals $clock,$scene]} {
        return [dict get $aim_goals $clock,$scene]
    }
    return 0.0
}

# An aim chain of a clock, in order from its input: the one ahead of the
# cluster's registers (registers) or the one ahead of the blocks' pin tree (pins)
proc aim_chain {clock side} {
    set block [ord::get_db_block]
    set prefix [expr {$side eq "registers" ? "${clock}_aim" : "${clock}_pin_aim"}]
    set chain {}
    for {set index 0} {[set inst [$block findInst ${prefix}_$index]] ne "NULL"} {incr index} {
        lappend chain $inst
    }
    return $chain
}

# Output pin at the end of a chain, or of the root where the chain is empty
proc chain_end {clock side} {
    set chain [aim_chain $clock $side]
    set inst [expr {[llength $chain] ? [lindex $chain end] : [[ord::get_db_block] findInst ${clock}_root]}]
    inst_pin $inst Y
}

# Trim a clock's aim chains by swapping the kind of one cell at a time. Each swap
# is tried and timed at the chains' ends, with the trees' delays from there taken
# as measured, and the one that leaves the least error at the worst corner is
# kept, while it gains more than half a ps.
proc trim_chain {clock scenes {rounds 8}} {
    global aim_cells pin_aim_cells
    set cells [concat [aim_chain $clock registers] [aim_chain $clock pins]]
    foreach inst $cells {
        $inst setDoNotTouch 0
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set registers_end [chain_end $clock registers]
        set pins_end [chain_end $clock pins]
        foreach scene $scenes {
            set base($scene) [expr {[lindex [aim_error $clock $scene] 0] - [aim_goal $clock $scene] \
                - [arrival $scene $registers_end] + [arrival $scene $pins_end]}]
        }
        set measure {apply {{scenes registers_end pins_end base_list} {
            array set base $base_list
            tcl::mathfunc::max {*}[lmap scene $scenes {
                expr {abs($base($scene) + [arrival $scene $registers_end] - [arrival $scene $pins_end])}
            }]
        }}}
        set worst [{*}$measure $scenes $registers_end $pins_end [array get base]]
        set best [list $worst "" ""]
        foreach inst $cells {
            set kind [[$inst getMaster] getName]
            set kinds [expr {[string match *_pin_aim_* [$inst getName]] ? $pin_aim_cells : $aim_cells}]
            foreach other $kinds {
                if {$other eq $kind} continue
                replace_cell $inst $other
                set error [{*}$measure $scenes $registers_end $pins_end [array get base]]
                if {$error < [lindex $best 0] - 0.5} {
                    set best [list $error $inst $other]
                }
                replace_cell $inst $kind
            }
        }
        lassign $best error inst other
        if {$inst eq ""} {
            puts [format "%s: trim ends at %.1f ps from the aim at the worst corner" $clock $worst]
            break
        }
        puts [format "%s: %s from %s to %s, %.1f to %.1f ps from the aim at the worst corner" \
            $clock [$inst getName] [[$inst getMaster] getName] $other $worst $error]
        replace_cell $inst $other
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
}
