# Floorplan and scan check

source flow/settings.tcl
set_thread_count $threads

# Targets
set target_utilization $utilization
set utilization_tolerance 0.01
set target_aspect 1.4
set aspect_tolerance 0.01
set target_chain_length 300
set target_layers {M2 M7}
set power_layers {M8 M9}
set pin_sides {
    smp_* west
    llr_* east
    reg_* north
    clk south rst_n south scan_en south test_mode south scan_in* south scan_out* south
}
# Macro groups with their orientation, so that the pin edges face the planned logic
set macro_plan {
    fakeram_256x64 {MY MY R0 R0}
    fakeregfile_128x64 {MY MY R0 R0}
    fakeram7_64x256 {R0 R0}
}

set failures 0
proc item {name ok detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr failures
    }
}

# Read the design: a stage database, or a DEF given instead
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(CHECK_DEF)]} {
    puts "checking $::env(CHECK_DEF)"
    read_def $::env(CHECK_DEF)
} else {
    set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_chains"}]
    puts "checking $build_dir/$stage.odb"
    read_db $build_dir/$stage.odb
}
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc master_of {inst} {
    [$inst getMaster] getName
}

# Utilization: standard cells without taps, and macros, over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getName] eq $tap_cell} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
if {$utilization_held} {
    item utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of a %.0f um2 core (target %.0f%% within a point)" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]
} else {
    puts [format "INFO  %-28s %.2f%% of a %.0f um2 core (not held)" utilization [expr {100 * $utilization}] $core_area]
}

# Outline: the frozen rows and sites
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core dx]] [um [$core dy]]]
set frozen_box [list $core_margin $core_margin [expr {$core_sites * 0.054}] [expr {$core_rows * 0.27}]]
set ok 1
foreach value $core_box frozen $frozen_box {
    if {abs($value - $frozen) > 0.001} {
        set ok 0
    }
}
item outline $ok [format "core at (%.3f, %.3f), %.3f x %.3f um (frozen: %d rows of %d sites)" {*}$core_box $core_rows $core_sites]

# Aspect ratio of the die
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
item aspect_ratio [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.3f (target %.1f)" [um [$die dx]] [um [$die dy]] $aspect $target_aspect]

# Macros: count, placement status, inside the core, no overlap
set ok [expr {[llength $macros] == 10}]
set detail "[llength $macros] macros"
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set ok 0
        append detail ", [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set ok 0
        append detail ", [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            set ok 0
            append detail ", [$inst getName] overlaps [$other getName]"
        }
    }
}
item macros_placed $ok $detail

# Orientation by group, in index order
set ok 1
set detail ""
foreach {master orients} $macro_plan {
    set group [lsort -dictionary [lmap inst $macros {expr {[master_of $inst] eq $master ? [$inst getName] : [continue]}}]]
    if {[llength $group] != [llength $orients]} {
        set ok 0
        append detail "$master: [llength $group] placed, [llength $orients] planned; "
        continue
    }
    foreach name $group orient $orients {
        set actual [[$block findInst $name] getOrient]
        if {$actual ne $orient} {
            set ok 0
            append detail "$name is $actual, planned $orient; "
        }
    }
}
item macro_orientation $ok [expr {$ok ? "every pin edge faces its channel or the lanes" : $detail}]

# Keep-outs: no pin edge faces another macro closer than the clearance, and no
# standard cell comes within the halo of a macro
proc pin_edge_x {inst} {
    set box [$inst getBBox]
    expr {[$inst getOrient] in {R0 MX} ? [$box xMin] : [$box xMax]}
}
set ok 1
set nearest 1e9
foreach inst $macros {
    set box [$inst getBBox]
    set facing_west [expr {[$inst getOrient] in {R0 MX}}]
    set edge [pin_edge_x $inst]
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$second yMax] <= [$box yMin] || [$second yMin] >= [$box yMax]} continue
        set gap [expr {$facing_west ? $edge - [$second xMax] : [$second xMin] - $edge}]
        if {$gap < 0} continue
        set nearest [expr {min($nearest, [um $gap])}]
        if {[um $gap] < $pin_clearance} {
            set ok 0
        }
    }
}
item pin_edge_clearance $ok [format "nearest macro faced by a pin edge %.1f um (at least %.1f)" $nearest $pin_clearance]

set intruders 0
set halo [expr {round($macro_halo * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && \
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
        }
    }
}
item macro_halo [expr {$intruders == 0}] "$intruders rows within $macro_halo um of a macro"

# Pin sides
set ok 1
set detail ""
set counted 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set want ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set box [$term getBBox]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    incr counted
    if {$want eq "" || $side ne $want} {
        set ok 0
        append detail "$name on the $side edge (planned [expr {$want eq "" ? "none" : $want}]); "
    }
}
item pin_sides $ok [expr {$ok ? "$counted pins on their planned edges" : $detail}]

# Routing layers: the settings, pins within them, and only supply wires on M8 and M9
set ok [expr {[list $min_signal_layer $max_signal_layer] eq $target_layers}]
set detail "signal layers $min_signal_layer to $max_signal_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [lindex $target_layers 1]] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                set ok 0
                append detail ", pin [$term getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
set power_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] in $power_layers} {
                if {[$net getSigType] ni {POWER GROUND}} {
                    set ok 0
                    append detail ", signal [$net getName] on [[$shape getTechLayer] getName]"
                }
                incr power_shapes
            }
        }
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set ok 0
        append detail ", [$net getName] already routed"
    }
}
if {$power_shapes == 0} {
    set ok 0
    append detail ", no supply straps on [join $power_layers { and }]"
}
item routing_layers $ok "$detail, $power_shapes supply shapes on [join $power_layers { and }]"

# Trace from a net through buffers and inverters to input pins and output ports
proc reach {net} {
    set pins {}
    set ports [lmap term [$net getBTerms] {expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]}}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [master_of $inst]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [reach [$out getNet]] more more_ports
                    lappend pins {*}$more
                    lappend ports {*}$more_ports
                }
            }
        } else {
            lappend pins $iterm
        }
    }
    list $pins $ports
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set input [expr {[string match ICG* [master_of $driver]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# Scan chains, traced from each scan input to its scan output
set chains {}
set on_chain {}
set detail ""
set ok 1
set ports [lsort -dictionary [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}}]]
foreach port $ports {
    set index [string map {scan_in {} [ {} ] {}} $port]
    set net [[$block findBTerm $port] getNet]
    set members {}
    set end ""
    while {$net ne "NULL"} {
        lassign [reach $net] pins outputs
        set scan_pins [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
        if {[llength $scan_pins] > 1} {
            set ok 0
            append detail "$port forks into [llength $scan_pins] scan inputs; "
            break
        }
        if {[llength $scan_pins] == 1} {
            set inst [[lindex $scan_pins 0] getInst]
            if {$inst in $members} {
                set ok 0
                append detail "$port loops; "
                break
            }
            lappend members $inst
            set net [[$inst findITerm QN] getNet]
            continue
        }
        set end [lsearch -inline $outputs "scan_out\\\[$index\\\]"]
        break
    }
    if {$end eq ""} {
        set ok 0
        append detail "$port reaches no scan_out\[$index\]; "
    }
    lappend chains $port $members
    lappend on_chain {*}$members
}
set lengths [lmap {port members} $chains {llength $members}]
set longest [tcl::mathfunc::max 0 {*}$lengths]
item chains [expr {$ok && [llength $ports] > 1}] \
    [expr {$ok ? "[llength $ports] chains, one for each scan_in port, end on their scan_out" : $detail}]
item chain_length [expr {$longest <= $target_chain_length && $longest > 0}] \
    "longest $longest flip-flops (at most $target_chain_length), lengths [join $lengths { }]"

# Every scan flip-flop is on a chain
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [master_of $inst]] ? $inst : [continue]}}]
set missing [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
item flops_on_chains [expr {$missing == 0}] "[llength $scan_flops] scan flip-flops, $missing off the chains"

# The register-domain chain is separate
set ok 1
set detail ""
set register_chains {}
foreach {port members} $chains {
    set domains [lsort -unique [lmap inst $members {clock_of $inst}]]
    if {[llength $domains] > 1} {
        set ok 0
        append detail "$port mixes [join $domains { and }]; "
    }
    if {"reg_clk" in $domains} {
        lappend register_chains $port
    }
}
if {[llength $register_chains] != 1} {
    set ok 0
    append detail "reg_clk flip-flops on [llength $register_chains] chains"
}
item register_chain $ok [expr {$ok ? "reg_clk on [lindex $register_chains 0] alone" : $detail}]

# Every scan enable and clock-gate test pin is driven by scan_en
lassign [reach [[$block findBTerm scan_en] getNet]] enabled
set enabled [lmap pin $enabled {$pin getName /}]
set gates 0
set loose {}
foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {![string match ICG* $master] && ![string match SDFH* $master]} continue
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[[$inst findITerm SE] getName /] ni $enabled} {
        lappend loose [$inst getName]
    }
}
item scan_enable [expr {[llength $loose] == 0 && $gates > 0}] \
    [expr {[llength $loose] ? "[llength $loose] test pins not on scan_en, such as [lindex $loose 0]" : "$gates clock gates and [llength $scan_flops] scan flip-flops"}]

# The reset synchronizers stay off the chains
set synchronizers {}
foreach port {rst_n reg_rst_n} {
    set net [[$block findBTerm $port] getNet]
    foreach stage {1 2} {
        lassign [reach $net] pins
        set next "NULL"
        foreach pin $pins {
            set inst [$pin getInst]
            if {[regexp {^(DFFHQN|SDFH)} [master_of $inst]] && [[$pin getMTerm] getName] eq "D"} {
                lappend synchronizers $inst
                set next [[$inst findITerm QN] getNet]
            }
        }
        set net $next
        if {$net eq "NULL"} break
    }
}
set caught [lmap inst $synchronizers {expr {$inst in $on_chain || [string match SDFH* [master_of $inst]] ? [$inst getName] : [continue]}}]
item reset_synchronizers [expr {[llength $synchronizers] == 4 && [llength $caught] == 0}] \
    "[llength $synchronizers] flip-flops found (4 expected), [llength $caught] on a chain"

# No chain ends on a synchronizer's first stage
set ok 1
set ends {}
foreach {port members} $chains {
    set last [lindex $members end]
    if {$last eq ""} continue
    set net [[$last findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [master_of $driver]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [regexp {^(DFFHQN|SDFH)} [master_of $driver]] && [clock_of $driver] ne [clock_of $last]} {
        set ok 0
        lappend ends "$port ends on [$last getName]"
    }
}
item chain_ends $ok [expr {$ok ? "no chain ends on a synchronizer's first stage" : [join $ends {; }]}]

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
exit 0
