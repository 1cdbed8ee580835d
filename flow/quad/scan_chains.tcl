# Cluster scan stitching

source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]
set scan_chains [llength [lmap term [$block getBTerms] {expr {[string match scan_in* [$term getName]] ? 1 : [continue]}}]]
puts "scan chains: $scan_chains"

# Sort the cluster's scan flip-flops by clock domain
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

# Order a group of flip-flops from south to north
proc by_height {insts} {
    set placed [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]
    lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}
}

# Chain 0 takes the register port. The core chains take the slices' flip-flops
# from west to east, so that the low chains, which leave detector 3 near its
# west corner, end in the west strip and the high ones in the east strip.
set chains [list [by_height $domains(reg_clk)]]
set core [lsort -integer -index 1 [lmap inst $domains(clk) {list $inst [lindex [$inst getLocation] 0]}]]
set core [lmap entry $core {lindex $entry 0}]
set total [llength $core]
set core_chains [expr {$scan_chains - 1}]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set end [expr {($total * $chain) / $core_chains}]
    lappend chains [by_height [lrange $core $start [expr {$end - 1}]]]
    set start $end
}

# Insert each group between detector 3's scan output and the cluster's scan_out
# port. The detectors' own links stay as the netlist has them.
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set port [$block findBTerm "scan_out\[$chain\]"]
    set previous [$port getNet]
    set driver ""
    foreach iterm [$previous getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $block_master} {
        error "scan_out\[$chain\] is not driven by a detector"
    }
    # Free the port's name from detector 3's output net, which the chain now holds
    $port disconnect
    $previous rename "u_det_scan_out_$chain"
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    $port connect $previous
    set longest [expr {max($longest, [llength $members])}]
    puts [format "chain %2d: %3d cluster flip-flops after %s" $chain [llength $members] [$driver getName]]
}
puts "most cluster flip-flops on one chain: $longest"

# The cluster keeps no spare cells, so this stage writes the database that the
# repair stage opens
save_stage 8_spares
