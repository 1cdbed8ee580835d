# Threshold voltage mix

source flow/settings.tcl

set input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "$build_dir/10_detail.odb"}]
set judged [expr {[info exists ::env(VT_CHECK)] && $::env(VT_CHECK) eq "1"}]
set slvt_max 32.0
set rvt_min 30.0

proc finish {verdict text} {
    puts "$verdict  vt mix: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Unit of an instance: a lane's submodule, a top-level module, or the kind of a
# cell that the flow added at the top
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane\.(u_[a-z_]+)\.} $name -> module]} {
        return "lane.$module"
    }
    if {[regexp {^g_lane\[[0-9]+\]\.} $name]} {
        return "lane"
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> module]} {
        return $module
    }
    if {[regexp {^_[0-9]+_$} $name]} {
        return "added.other"
    }
    if {![regexp {^([A-Za-z]+)} $name -> kind]} {
        set kind other
    }
    return "added.[string tolower $kind]"
}

# Read the design
source scripts/read_design.tcl
set block [read_design $input]

# Give each unnamed logic cell the unit of a register or macro in its fan-out,
# found by walking back from the inputs of every named register and macro
set unit_of_cell {}
set queue {}
foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit eq "added.other"} continue
    dict set unit_of_cell [$inst getName] $unit
    if {[$inst isBlock] || [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend queue $inst $unit
    }
}
while {[llength $queue]} {
    set next {}
    foreach {inst unit} $queue {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $unit_of_cell [$source getName]]} continue
                dict set unit_of_cell [$source getName] $unit
                lappend next $source $unit
            }
        }
    }
    set queue $next
}

# Sort the instances by flavour. Taps, fillers and decaps have no logic function
# and are left out. Tie cells count as logic.
set flavours {SLVT LVT RVT SRAM}
foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour) 0.0
}
set physical 0
set macros 0
set unknown {}
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
        lappend unknown $name
        continue
    }
    set flavour [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    incr count($flavour)
    set unit [expr {[dict exists $unit_of_cell [$inst getName]] ? [dict get $unit_of_cell [$inst getName]] : "added.other"}]
    dict incr by_unit($unit) $flavour
    set area($flavour) [expr {$area($flavour) + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts "macros: $macros, physical-only cells left out: $physical"
if {[llength $unknown]} {
    finish FAIL "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
}

# Report counts and shares
set cells 0
set cell_area 0.0
foreach flavour $flavours {
    incr cells $count($flavour)
    set cell_area [expr {$cell_area + $area($flavour)}]
}
if {$cells == 0} {
    finish FAIL "no standard cells in $input"
}
puts [format "%-6s %8s %8s %12s %8s" flavour cells share "area (um2)" share]
foreach flavour $flavours {
    set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
    puts [format "%-6s %8d %7.1f%% %12.1f %7.1f%%" $flavour $count($flavour) $share($flavour) \
        $area($flavour) [expr {100.0 * $area($flavour) / $cell_area}]]
}
puts [format "%-6s %8d %7.1f%% %12.1f %7.1f%%" total $cells 100.0 $cell_area 100.0]

# Report the mix of each unit
puts [format "unit %-28s %7s %7s %7s %7s" name cells SLVT LVT RVT]
foreach unit [lsort [array names by_unit]] {
    set counts $by_unit($unit)
    set total 0
    foreach {flavour number} $counts {
        incr total $number
    }
    set shares [lmap flavour {SLVT LVT RVT} {
        format "%.1f%%" [expr {100.0 * ([dict exists $counts $flavour] ? [dict get $counts $flavour] : 0) / $total}]
    }]
    puts [format "unit %-28s %7d %7s %7s %7s" $unit $total {*}$shares]
}

# Judge the shares by cell count
set summary [format "SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%)" \
    $share(SLVT) $slvt_max $share(RVT) $rvt_min]
if {!$judged} {
    finish PASS "reported, not judged: $summary"
}
if {$share(SLVT) > $slvt_max || $share(RVT) < $rvt_min} {
    finish FAIL $summary
}
finish PASS $summary
