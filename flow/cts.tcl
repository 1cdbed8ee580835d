# Clock tree synthesis

source flow/common.tcl
open_stage 10_detail $corners
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Take the SRAM clock pins off the clock net, or with memory gates the gates'
# clock pins, so that the tree builder balances neither
set macro_clocks {}
set memory_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        dict lappend macro_clocks $inst $iterm
        if {!$macro_clock_gates} {
            $iterm disconnect
            continue
        }
        set gate [net_driver [$iterm getNet]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a memory gate alone"
        }
        [$gate findITerm CLK] disconnect
        dict lappend memory_gates $inst [list $gate $iterm]
    }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $macro_clocks]]]"
puts "memory gates taken off the tree: [llength [concat {*}[dict values $memory_gates]]]"

# Build the trees of clk and reg_clk
clock_tree_synthesis -max_skew $cts_max_skew
report_cts
estimate_parasitics -placement

# Mean arrival at the fast corner, early and late
proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene FF -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc clock_pin_of {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"
}

proc input_pin_of {inst} {
    get_pins -of_objects [get_cells [$inst getName]] -filter "name == A"
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A buffer is ungated when only buffers lie between it and the clock port
proc ungated {inst} {
    set net [pin_net $inst A]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}

# Leaf buffers of the core tree without a clock gate above them, with the mean
# arrival of their flip-flops
set leaves {}
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set out [pin_net $inst Y]
    if {$out eq "NULL"} continue
    set sinks {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal] && [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [$iterm getInst]
        }
    }
    if {[llength $sinks] == 0 || ![ungated $inst]} continue
    set arrival [mean [lmap sink $sinks {fast_arrival [clock_pin_of $sink]}]]
    lappend leaves [list $inst $arrival]
}
puts "ungated leaf buffers of clk: [llength $leaves]"

# Nearest leaf buffer to a point whose flip-flops arrive no earlier than a time
proc nearest_leaf {x y time} {
    global leaves
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf inst arrival
        if {$arrival < $time} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# Hang each SRAM on a buffer of its own at its clock pin, driven from the tree
# near it. The SRAM is clocked ahead of the flip-flops that it exchanges data with
# by a lead, because its inputs need about 50 ps of hold at every corner and have
# setup to spare, and its outputs have hold to spare. The buffer hangs on the
# input of the nearest leaf buffer, or further up the tree where that arrives too
# late for the lead.
proc macro_aim {inst} {
    global block macro_clock_pins macro_clock_lead
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $macro_clock_pins} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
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
        expr {$flop_inst ne "NULL" && [is_flop $flop_inst] ? $flop_inst : [continue]}
    }]
    set flop_arrival [mean [lmap flop $flops {fast_arrival [clock_pin_of $flop]}]]
    list [expr {$flop_arrival - $macro_clock_lead}] [llength $flops] $flops
}

# Try each size on every buffer at once, and keep for each buffer the size that
# brought its SRAM nearest the aim
proc best_sizes {entries position sizes error_command} {
    set best {}
    foreach size $sizes {
        set master [[ord::get_db] findMaster $size]
        foreach entry $entries {
            [lindex $entry $position] swapMaster $master
        }
        estimate_parasitics -placement
        foreach entry $entries {
            set error [$error_command $entry]
            set buffer [lindex $entry $position]
            if {![dict exists $best $buffer] || abs($error) < abs([lindex [dict get $best $buffer] 1])} {
                dict set best $buffer [list $master $error]
            }
        }
    }
    return $best
}

if {$macro_clock_gates} {
    source flow/memory_gates.tcl
} else {
    set hung {}
    dict for {inst iterms} $macro_clocks {
        set name [$inst getName]
        lassign [macro_aim $inst] target count
        set box [[lindex $iterms 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaf [nearest_leaf $pin_x $pin_y $target]
        if {$leaf eq ""} {
            error "no leaf of clk arrives after [format %.1f $target] ps for $name"
        }
        set tap [lindex $leaf 0]
        while {[fast_arrival [input_pin_of $tap]] > $target - $macro_clock_buffer_delay} {
            set driver [net_driver [pin_net $tap A]]
            if {$driver eq "" || ![is_repeater $driver]} break
            set tap $driver
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "${name}_clock_buffer"]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [pin_net $tap A]
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        lappend hung [list $inst $buffer $target $count]
    }
    detailed_placement

    # Size each SRAM buffer so that the SRAM arrives nearest its aim
    proc sram_error {entry} {
        global macro_clock_pins
        lassign $entry inst buffer target
        set name [$inst getName]
        set times {}
        foreach pin $macro_clock_pins {
            foreach found [get_pins -quiet "$name/$pin"] {
                lappend times [fast_arrival $found]
            }
        }
        expr {[mean $times] - $target}
    }
    set best [best_sizes $hung 1 $macro_clock_buffer_sizes sram_error]
    foreach entry $hung {
        lassign $entry inst buffer target count
        lassign [dict get $best $buffer] master error
        $buffer swapMaster $master
        puts [format "%s: %d flip-flops, SRAM aimed at %.1f ps, %+.1f ps off on %s" [$inst getName] $count $target $error [$master getName]]
    }
    detailed_placement
    puts "SRAMs hung on the register tree: [llength $hung]"
}
global_connect

# Scan input pin that a net reaches through buffers
proc scan_input {net} {
    foreach iterm [sink_pins $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return ""
}

# Count the steps between leaf nets along a chain
proc leaf_steps {insts} {
    set steps 0
    set previous ""
    foreach inst $insts {
        set leaf [pin_net $inst CLK]
        if {$previous ne "" && $leaf ne $previous} {
            incr steps
        }
        set previous $leaf
    }
    return $steps
}

# Read each chain from its scan_in port
set chains {}
set scan_chains [llength [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? 1 : [continue]}}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members {}
    set head ""
    set pin [scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$pin ne ""} {
        if {$head eq ""} {
            set head [$pin getNet]
        }
        set inst [$pin getInst]
        lappend members $inst
        set pin [scan_input [pin_net $inst QN]]
    }
    lappend chains [list $head $members]
}

# Move flip-flops between the core chains, leaf net by leaf net
set reassign_steps_before 0
foreach chain $chains {
    incr reassign_steps_before [leaf_steps [lindex $chain 1]]
}
if {$scan_reassign} {
    source flow/scan_reassign.tcl
    set chains [reassign_chains $chains]
}

# Order each chain by leaf net of the clock tree, the nets in the order in which
# the chain first reached them. Flip-flops on one leaf net take their clock
# together and need no hold buffers between them, while a step to another leaf
# net sees the skew of the tree. The last flip-flop stays last, because the path
# from it to the scan_out port may share buffers with its functional loads.
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $chains $chain] head members
    set last [lindex $members end]
    set groups {}
    foreach inst [lrange $members 0 end-1] {
        dict lappend groups [pin_net $inst CLK] $inst
    }
    set ordered [concat {*}[dict values $groups] [list $last]]
    incr crossings_before [leaf_steps $members]
    incr crossings_after [leaf_steps $ordered]

    # Stitch the chain again from its head
    set net $head
    foreach inst $ordered {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [pin_net $inst QN]
    }
}
puts "scan steps between leaf nets: $crossings_before before the new order, $crossings_after after"
if {$scan_reassign} {
    puts "scan steps between leaf nets: $reassign_steps_before from placement, $crossings_after after the chains were reassigned"
}

# Remove the buffers that served only the old order
set removed 1
set buffers_removed 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
        set out [pin_net $inst Y]
        if {$out eq "NULL" || [llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr buffers_removed
        set removed 1
    }
}
puts "buffers left without loads and removed: $buffers_removed"

# Read the constraints again with the tree built, so that port budgets count
# from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_latency
report_corner_slack "after the tree"

# Repair limits, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
set before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "hold buffers: [expr {[llength [$block getInsts]] - $before}]"

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_corner_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 11_cts
