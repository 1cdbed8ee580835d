# Clock figures of the routed cluster

source flow/common.tcl
if {$design ne "galingale_quad"} {
    error "run with GRADE=quad"
}
set report_corners {SS TT FF}
set spread_limit(clk) 10.0
set spread_limit(reg_clk) 20.0
set limited_corners {SS FF}

# Read the routed cluster at every corner with its extraction
# The constraints are read with the tree built and without the layout flow's free
# test inputs, as sign-off reads them. The SPEF is read again after them, because
# the loads that they set are timed wrongly until then.
set spef $build_dir/spef/$design.spef
foreach file [list $build_dir/15_final.odb $spef $sdc_func] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
read_libraries $report_corners
read_db $build_dir/15_final.odb
set block [ord::get_db_block]
proc read_parasitics {} {
    global report_corners spef
    foreach corner $report_corners {
        read_spef -corner $corner $spef
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_parasitics
puts "reading 15_final with $spef at [join $report_corners {, }]"

# Mean of early and late rising arrival at a pin, at one corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

# Greatest rising slew at a pin, at one corner
proc rising_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
        error "no rising slew at [get_full_name $pin] at $corner"
    }
    return $greatest
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

source flow/quad/block_insertion.tcl

# Limit of a figure in the settings' clock report limits, or none
proc limit_of {key} {
    global clock_report_limits
    expr {[dict exists $clock_report_limits $key] ? [dict get $clock_report_limits $key] : ""}
}

# Blocks from the bottom of the column up, and the cluster's registers by clock
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        lappend blocks [list [lindex [$inst getLocation] 1] [$inst getName]]
    }
}
set blocks [lmap entry [lsort -integer -index 0 $blocks] {lindex $entry 1}]
set block_names [lmap name $blocks {get_full_name [get_cells $name]}]
if {[llength $blocks] != $block_count} {
    error "found [llength $blocks] blocks, expected $block_count"
}
set registers(clk) {}
set registers(reg_clk) {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend registers([clock_port $inst]) [get_pins "[$inst getName]/CLK"]
    }
}
puts "blocks from the bottom: [join $block_names {, }]"
puts "cluster registers: [llength $registers(clk)] on clk, [llength $registers(reg_clk)] on reg_clk"

# Pin arrival, view insertion and the cluster's registers for each clock and corner
set failed 0
foreach clock {clk reg_clk} {
    foreach corner $report_corners {
        puts "\n$clock at $corner"
        set pin_times {}
        set insertions {}
        foreach name $blocks label $block_names {
            set pin [get_pins "$name/$clock"]
            set time [arrival $pin $corner]
            set slew [rising_slew $pin $corner]
            set insertion [block_insertion $corner $clock $slew]
            lappend pin_times $time
            lappend insertions $insertion
            puts [format "  %-8s %-8s pin %.1f ps, slew %.1f ps, view insertion %.1f ps, registers due at %.1f ps" \
                $label $clock $time $slew $insertion [expr {$time + $insertion}]]
        }
        set times [lmap pin $registers($clock) {arrival $pin $corner}]
        set register_mean [mean $times]
        set pin_mean [mean $pin_times]
        set insertion_mean [mean $insertions]
        set pin_spread [spread $pin_times]
        puts [format "  block pins: mean %.1f ps, spread %.1f ps" $pin_mean $pin_spread]
        puts [format "  cluster registers: insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps over %d registers" \
            $register_mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [spread $times] [llength $times]]
        puts [format "  aim error %+.1f ps (registers %.1f - pins %.1f - insertion %.1f)" \
            [expr {$register_mean - $pin_mean - $insertion_mean}] $register_mean $pin_mean $insertion_mean]
        puts [format "clock %s %s pins %.1f spread %.1f insertion %.1f registers %.1f skew %.1f aim %+.1f" \
            $clock $corner $pin_mean $pin_spread $insertion_mean $register_mean [spread $times] \
            [expr {$register_mean - $pin_mean - $insertion_mean}]]
        set aim [expr {$register_mean - $pin_mean - $insertion_mean}]
        if {[info exists clock_report_limits]} {
            foreach {figure value limit} [list \
                pins $pin_mean [limit_of $clock,$corner,pins] \
                registers $register_mean [limit_of $clock,$corner,registers] \
                aim [expr {abs($aim)}] [limit_of $clock,aim]] {
                if {$limit eq ""} continue
                set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
                puts [format "%s  %s %s at %s: %.1f ps (at most %.0f)" $verdict $clock $figure $corner $value $limit]
                if {$verdict eq "FAIL"} {
                    set failed 1
                }
            }
        }
        if {$corner in $limited_corners} {
            set verdict [expr {$pin_spread <= $spread_limit($clock) ? "PASS" : "FAIL"}]
            puts [format "%s  %s pin spread at %s: %.1f ps (at most %.0f)" $verdict $clock $corner $pin_spread $spread_limit($clock)]
            if {$verdict eq "FAIL"} {
                set failed 1
            }
        }
    }
}

# Slew at the blocks' clock pins and the cluster's register clock pins at the typical corner
puts ""
foreach clock {clk reg_clk} {
    set pin_slews [lmap name $blocks {rising_slew [get_pins "$name/$clock"] TT}]
    set worst_slew 0.0
    set worst_pin ""
    foreach pin $registers($clock) {
        set slew [rising_slew $pin TT]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock pin slew TT %s: block pins %s ps, worst register %.1f ps at %s" $clock \
        [join [lmap slew $pin_slews {format %.1f $slew}] {, }] $worst_slew $worst_pin]
}

if {$failed} {
    exit 1
}
