# Spare cells

source flow/common.tcl
open_stage 8_chains
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]

# Grid points over the core, kept clear of every macro and its halo
set core [$block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($pitch_y * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set points {}
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
        set clear 1
        foreach box $macros {
            if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
                    && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
                set clear 0
            }
        }
        if {$clear} {
            lappend points [list $x $y]
        }
    }
}
puts "spare groups: [llength $points] at a pitch of $pitch_x by $pitch_y um"

# Module of a cell, from the first level of its name
proc module_of {name} {
    regsub {[./].*$} [regsub -all {\\} $name ""] "" module
    return $module
}

# Cell count of each module within a distance of a point
proc modules_near {x y distance} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match ${::spare_prefix}* [$inst getName]]} continue
        lassign [$inst getLocation] inst_x inst_y
        if {abs($inst_x - $x) + abs($inst_y - $y) > $distance} continue
        set module [module_of [$inst getName]]
        if {[regexp {^(_|net|TAP|PHY|input|output|clockgate)} $module]} continue
        dict incr counts $module
    }
    return $counts
}

# Create each group in one row at its point: a tie cell that holds every input
# low, the gates and a flip-flop. Outputs stay open for the ECO to wire.
set group 0
set cells 0
set area 0
set near {}
lassign $tie_low tie_master tie_pin
foreach point $points {
    lassign $point x y
    set counts [modules_near $x $y [expr {round($spare_reach * $dbu)}]]
    if {[dict size $counts] == 0} {
        puts [format "no logic within %.1f um of (%.1f, %.1f) um, so no group there" $spare_reach [um $x] [um $y]]
        continue
    }
    foreach module [dict keys $counts] {
        dict incr near $module
    }
    set modules [dict keys [lsort -integer -decreasing -stride 2 -index 1 $counts]]
    set prefix [format "%s%02d" $spare_prefix $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    set row_x $x
    foreach {kind master} [concat tie_low $tie_master $spare_cells] {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        set height [[$inst getMaster] getHeight]
        $inst setLocation $row_x [expr {$y - $y % $height}]
        $inst setPlacementStatus PLACED
        incr row_x [[$inst getMaster] getWidth]
        incr cells
        set area [expr {$area + [[$inst getMaster] getWidth] * $height}]
    }
    [[$block findInst ${prefix}_tie_low] findITerm $tie_pin] connect $low

    # Keep repair off the gates and the tie net. A flip-flop under dont_touch stops
    # the clock tree builder, so the flip-flop stays free.
    foreach {kind master} [concat tie_low $tie_master $spare_cells] {
        if {![string match DFF* $master]} {
            [$block findInst ${prefix}_$kind] setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1

    puts [format "%s at (%.1f, %.1f) um, near %s" $prefix [um $x] [um $y] [join $modules ", "]]
    incr group
}
global_connect

# Report the count and the share of the logic
set logic 0
set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match PHY_* [$inst getName]]} continue
    incr logic
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spare cells: %d in %d groups, %.2f%% of %d cells, %.1f um2 or %.2f%% of the cell area" \
    $cells $group [expr {100.0 * $cells / $logic}] $logic [expr {$area / double($dbu * $dbu)}] [expr {100.0 * $area / $logic_area}]]
dict for {module count} $near {
    puts [format "groups within %.1f um of %s: %d" $spare_reach $module $count]
}

save_stage 8_spares
