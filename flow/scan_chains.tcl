# Scan stitching

source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]
set scan_chains [llength [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? 1 : [continue]}}]]
puts "scan chains: $scan_chains"

# Sort the scan flip-flops by clock domain
set domains(clk) {}
set domains(reg_clk) {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend domains([clock_port $inst]) $inst
    }
}
foreach domain {clk reg_clk} {
    puts "$domain scan flip-flops: [llength $domains($domain)]"
}

# Order one stripe of flip-flops up its west half and down its east half,
# so that the chain starts and ends at the south edge
proc serpentine {insts} {
    set placed [lmap inst $insts {concat $inst [$inst getLocation]}]
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap entry [concat $up $down] {lindex $entry 0}
}

# A synchronizer's first stage takes its data from a register of the other clock
proc first_stage {inst} {
    set net [pin_net $inst D]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        } elseif {[is_flop $driver]} {
            return [expr {[clock_port $driver] ne [clock_port $inst]}]
        } elseif {[is_repeater $driver]} {
            set net [pin_net $driver A]
        } else {
            return 0
        }
    }
    return 0
}

# Chain 0 holds the register domain, the other chains split the core domain into
# stripes of equal count from west to east
set core_chains [expr {$scan_chains - 1}]
set core_flops [llength $domains(clk)]
set needed [expr {($core_flops + $scan_max_length - 1) / $scan_max_length + 1}]
if {$needed > $scan_chains || [llength $domains(reg_clk)] > $scan_max_length} {
    error "$core_flops core flip-flops need $needed chains of at most $scan_max_length with the register chain, and the top has $scan_chains"
}
set chains [list [serpentine $domains(reg_clk)]]
set core [lsort -integer -index 1 [lmap inst $domains(clk) {list $inst [lindex [$inst getLocation] 0]}]]
set core [lmap entry $core {lindex $entry 0}]
set total [llength $core]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set end [expr {($total * $chain) / $core_chains}]
    lappend chains [serpentine [lrange $core $start [expr {$end - 1}]]]
    set start $end
}

# Stitch each chain from its scan_in port to its scan_out port
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set length [llength $members]
    if {$length > $scan_max_length} {
        error "chain $chain holds $length flip-flops, more than $scan_max_length"
    }
    set longest [expr {max($longest, $length)}]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {$length - 1}]
    set other $last
    while {$other > 0 && [first_stage [lindex $members $other]]} {
        incr other -1
    }
    if {$other != $last} {
        set swap [lindex $members $other]
        lset members $other [lindex $members $last]
        lset members $last $swap
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$port getName]]
        $port connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }

    # The tie of the unstitched output gives way to the last flip-flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            $port disconnect
            $port connect $previous
        } else {
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    $input disconnect
                    $input connect $previous
                }
            }
        }
    }
    puts [format "chain %2d: %4d flip-flops, ends on %s" $chain $length [[lindex $members end] getName]]
}
puts "longest chain: $longest flip-flops"

# Remove the tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] == 1} {
            set net [$iterm getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

save_stage 8_chains
