# Candidate places of the LLR clamp

source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(ECO_START)
read_constraints
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
set reach [expr {round($spare_reach * [[ord::get_db] getDbuPerMicron])}]
puts "read $::env(ECO_START) with $::env(ECO_SPEF) at $corner"

# Spare groups by their tie cells
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}\\d+)_tie_low\$" [$inst getName] -> group]} {
        dict set groups $group [$inst getLocation]
    }
}

# Groups within reach of the centre of some cells
proc groups_near {insts} {
    global groups reach
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set near {}
    dict for {group point} $groups {
        lassign $point group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance <= $reach} {
            lappend near [format "%s@%.1f" $group [um $distance]]
        }
    }
    return [list [um $x] [um $y] $near]
}

# Worst slack of a set of pins, as the paths report gives it
proc worst {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Each lane's output stage
foreach lane {0 1 2 3} {
    set insts [lmap bit {0 1 2 3 4 5} {$block findInst "g_lane\[$lane\].u_lane.u_llr.ext_value\[$bit\]\$_DFF_P_"}]
    set pins [get_pins "g_lane\\\[$lane\\\].u_lane.u_llr.ext_value*/D"]
    lassign [groups_near $insts] x y near
    puts [format "candidate lane %d at (%.1f, %.1f) um: setup %.1f ps, hold %.1f ps at %s, %d groups within %.0f um: %s" \
        $lane $x $y [worst $pins max] [worst $pins min] $corner [llength $near] $spare_reach [join $near " "]]
}

# The drain's output register, one track at a time
foreach track {0 1 2 3 4 5 6 7} {
    set insts {}
    set names {}
    foreach bit {0 1 2 3 4 5} {
        set index [expr {6 * $track + $bit}]
        lappend insts [$block findInst "u_drain.llr_data\[$index\]\$_DFF_P_"]
        lappend names "u_drain.llr_data\\\[$index\\\]\$_DFF_P_/D"
    }
    set pins [get_pins $names]
    lassign [groups_near $insts] x y near
    puts [format "candidate drain track %d at (%.1f, %.1f) um: setup %.1f ps, hold %.1f ps at %s, %d groups within %.0f um: %s" \
        $track $x $y [worst $pins max] [worst $pins min] $corner [llength $near] $spare_reach [join $near " "]]
}
