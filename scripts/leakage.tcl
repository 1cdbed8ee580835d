# Leakage power at the typical corner

source flow/settings.tcl

set input [expr {[info exists ::env(LEAKAGE_INPUT)] ? $::env(LEAKAGE_INPUT) : "$build_dir/10_detail.odb"}]

proc finish {verdict text} {
    puts "$verdict  leakage: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the TT Liberty of every flavour and the macros' single view
foreach lib [concat $libs(TT) $macro_libs] {
    if {![file exists $lib]} {
        finish FAIL "no Liberty file $lib"
    }
    read_liberty $lib
}
puts "Liberty files read at TT: [llength [concat $libs(TT) $macro_libs]]"

# Read the design
source scripts/read_design.tcl
set block [read_design $input]

# Classify the masters. Taps, fillers and decaps have no Liberty view and are
# left out.
set physical 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists class($name)]} {
        if {$class($name) eq "physical"} {
            incr physical
        }
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set class($name) physical
        incr physical
        continue
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        lappend missing $name
    }
    if {[$master isBlock]} {
        set class($name) macro
    } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> suffix]} {
        set class($name) [dict get {SL SLVT L LVT R RVT SRAM SRAM} $suffix]
    } else {
        set class($name) other
    }
}
puts "physical-only cells left out: $physical"
if {[llength $missing]} {
    finish FAIL "no Liberty cell for [join [lsort $missing] {, }]"
}

# Sum the leakage of every instance
set scene [sta::cmd_scene]
set groups {SLVT LVT RVT SRAM other macro}
foreach group $groups {
    set leakage($group) 0.0
    set count($group) 0
}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {![info exists class($name)]} {
        finish FAIL "instance [get_full_name $cell] of $name is not in the database"
    }
    set group $class($name)
    if {$group eq "physical"} continue
    set power [lindex [sta::instance_power $cell $scene] 2]
    if {![string is double -strict $power] || [string match -nocase *nan* $power] || $power < 0} {
        finish FAIL "no leakage for [get_full_name $cell] ($name): '$power'"
    }
    set leakage($group) [expr {$leakage($group) + $power}]
    incr count($group)
}

# Compare the sum with the timer's own total
set total 0.0
foreach group $groups {
    set total [expr {$total + $leakage($group)}]
}
set design_total [lindex [sta::design_power $scene] 2]
if {$total <= 0 || abs($design_total - $total) > 1e-3 * $total} {
    finish FAIL [format "instance sum %.4g W and design total %s W disagree" $total $design_total]
}

# Report in uW, with the share of each flavour among the standard cells
set cells [expr {$total - $leakage(macro)}]
puts [format "%-8s %8s %12s %10s %10s" group cells "leakage uW" "of total" "of cells"]
foreach group $groups {
    if {$group in {SRAM other} && $count($group) == 0} continue
    set share_cells ""
    if {$group ne "macro" && $cells > 0} {
        set share_cells [format "%.1f%%" [expr {100.0 * $leakage($group) / $cells}]]
    }
    puts [format "%-8s %8d %12.3f %9.1f%% %10s" $group $count($group) [expr {1e6 * $leakage($group)}] \
        [expr {100.0 * $leakage($group) / $total}] $share_cells]
}
puts [format "%-8s %8s %12.3f %9.1f%%" total "" [expr {1e6 * $total}] 100.0]
finish PASS [format "%.3f uW at TT, %.3f uW in standard cells and %.3f uW in macros" \
    [expr {1e6 * $total}] [expr {1e6 * $cells}] [expr {1e6 * $leakage(macro)}]]
