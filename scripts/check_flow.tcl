# Flow check after global placement

source flow/settings.tcl
set_thread_count $threads
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_chains"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

set failures 0
proc item {name ok detail} {
    global failures mode
    puts [format "%s  %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] "$name/$mode" $detail]
    if {!$ok} {
        incr failures
    }
}

# Read the placed design and the mode's constraints as sign-off does
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs(SS) $macro_libs] {
    read_liberty $lib
}
puts "checking $build_dir/$stage.odb in mode $mode"
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [set sdc_$mode]}]
tee -variable sdc_messages -quiet [list read_sdc $sdc]
source $platform_dir/setRC.tcl

# Every constraint matches something
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {(?i)warning|error}]
item constraints [expr {[llength $unmatched] == 0}] \
    [expr {[llength $unmatched] ? [join $unmatched {; }] : "$sdc read without a warning"}]

# Nothing is unconstrained. The timer lists endpoints and inputs that only a
# set_max_delay bounds; those count as constrained where a path reaches them.
# The spare flip-flops have their clock pins tied low until an ECO uses them,
# so they are counted apart.
tee -variable setup_messages -quiet {check_setup -verbose}
set loose {}
set spares 0
set kind ""
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*unclocked*" $kind] && [string match ${spare_prefix}*/CLK $name]} {
        incr spares
        continue
    }
    if {[string match "*unconstrained endpoint*" $kind]} {
        set pins [get_pins -quiet $name]
        set ports [get_ports -quiet $name]
        set pin [expr {[llength $pins] ? $pins : $ports}]
        if {[llength $pin] && [llength [find_timing_paths -path_delay max -to $pin]]} continue
    } elseif {[string match "*missing set_input_delay*" $kind]} {
        if {[llength [find_timing_paths -path_delay max -from [get_ports $name]]]} continue
    }
    lappend loose "$name ($kind)"
}
item constrained [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] unconstrained: [join [lrange $loose 0 9] {, }]" : "every endpoint, input and output is constrained, besides $spares unclocked spare flip-flops"}]

# Macros are legal: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set grid [expr {max($grid, 1)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
item macros [expr {[llength $macros] > 0 && [llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "[llength $macros] macros placed and legal"}]

# Every supply pin is connected, and the grid holds together
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {tee -variable grid_messages -quiet [list check_power_grid -net $net -floorplanning]}] || [regexp {ERROR|Unconnected|Cut off} $grid_messages]} {
        lappend open "grid of $net"
    }
}
item supplies [expr {[llength $open] == 0}] \
    [expr {[llength $open] ? "[llength $open] unconnected, such as [join [lrange $open 0 4] {, }]" : "every supply pin on its net, VDD and VSS grids connected"}]

if {$failures} {
    puts "check_flow: $failures items failed in mode $mode"
    exit 1
}
puts "check_flow: all items passed in mode $mode"
exit 0
