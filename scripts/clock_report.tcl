# Clock figures of a stage

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "11_cts"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set report_corners {SS TT FF}

# Read the stage at every corner, with the tree built
set ::clock_tree_built 1
open_stage $stage $report_corners
set block [ord::get_db_block]
puts "reading $stage with $parasitics parasitics"
if {$parasitics eq "spef"} {
    foreach corner $report_corners {
        read_spef -corner $corner $build_dir/spef/$design.spef
    }
} else {
    estimate_parasitics -$parasitics
}

# Mean of early and late rising arrival at a pin, at one corner
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc flop_clock_pin {name} {
    get_pins -of_objects [get_cells $name] -filter "name == CLK"
}

# Register clock pins of each clock, by the port at the root of its tree
set registers(clk) {}
set registers(reg_clk) {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend registers([clock_port $inst]) [$inst getName]
    }
}

# Insertion delay at each corner
foreach clock {clk reg_clk} {
    foreach corner $report_corners {
        set times [lmap name $registers($clock) {arrival [flop_clock_pin $name] $corner}]
        set mean_time($clock,$corner) [mean $times]
        puts [format "insertion %-8s %s: mean %.1f ps, %.1f to %.1f ps over %d registers" $clock $corner \
            $mean_time($clock,$corner) [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
}

# Registers on port paths against the mean of their clock
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk reg_clk}} continue
    if {[get_property $port direction] eq "input"} {
        foreach pin [get_fanout -from $port -endpoints_only] {
            lappend port_registers [get_full_name [get_property $pin instance]]
        }
    } else {
        foreach pin [get_fanin -to $port -startpoints_only] {
            lappend port_registers [get_full_name [get_property $pin instance]]
        }
    }
}
set port_registers [lsort -unique [lmap name $port_registers {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [is_flop $inst] ? $name : [continue]}
}]]
foreach clock {clk reg_clk} {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max(0.05 * $period, 30.0)}]
    foreach corner $report_corners {
        set worst 0.0
        set count 0
        foreach name $port_registers {
            if {$name ni $registers($clock)} continue
            set offset [expr {[arrival [flop_clock_pin $name] $corner] - $mean_time($clock,$corner)}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            incr count
        }
        puts [format "port skew %-8s %s: worst %+.1f ps from the mean over %d registers (bound %.0f ps)" \
            $clock $corner $worst $count $bound]
    }
}

# SRAM clock arrival against the flip-flops that launch and capture its data
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    set outputs {}
    set clock_pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend clock_pins $pin
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $pin
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $pin
        }
    }
    set flops {}
    foreach pin [get_fanin -to [get_pins $inputs] -startpoints_only] {
        if {[get_property $pin direction] eq "input"} {
            lappend flops [get_full_name [get_property $pin instance]]
        }
    }
    foreach pin [get_fanout -from [get_pins $outputs] -endpoints_only] {
        lappend flops [get_full_name [get_property $pin instance]]
    }
    set flops [lmap flop [lsort -unique $flops] {
        set flop_inst [$block findInst $flop]
        expr {$flop_inst ne "NULL" && [is_flop $flop_inst] ? $flop : [continue]}
    }]
    set times [lmap flop $flops {arrival [flop_clock_pin $flop] FF}]
    foreach pin $clock_pins {
        set own [arrival [get_pins $pin] FF]
        set lead [expr {[mean $times] - $own}]
        set early [expr {[tcl::mathfunc::min {*}$times] - $own}]
        set late [expr {[tcl::mathfunc::max {*}$times] - $own}]
        puts [format "sram %-48s FF: %.1f ps, %.1f ps ahead of the mean of %d flip-flops (%.1f to %.1f)%s" \
            $pin $own $lead [llength $times] $early $late [expr {abs($lead - $macro_clock_lead) > 20 ? " OFF THE LEAD" : ""}]]
    }
}

# Slew at register and macro clock pins at the typical corner
set worst_slew 0.0
set worst_pin ""
set clock_pins [get_pins -hierarchical */CLK]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin $macro_clock_pins {
            lappend clock_pins {*}[get_pins -quiet "[$inst getName]/$pin"]
        }
    }
}
foreach pin $clock_pins {
    with_output_to_variable text [list report_slews -scenes TT -digits 2 $pin]
    set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock pin slew TT: worst %.1f ps at %s (bound 60 ps)" $worst_slew $worst_pin]

# Hold buffers and tree cells
set hold 0
set tree 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold
    } elseif {[string match clkbuf* [$inst getName]]} {
        incr tree
    }
}
puts "hold buffers: $hold, clock tree buffers: $tree"
