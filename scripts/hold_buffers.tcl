# Hold buffers by path kind

source flow/settings.tcl
source flow/common.tcl

set input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "$build_dir/15_final.odb"}]

proc finish {verdict text} {
    puts "$verdict  hold buffers: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Read the design
source scripts/read_design.tcl
set block [read_design $input]

# Follow a hold buffer's output through further hold buffers to the pins it serves
proc served_pins {inst} {
    set found {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach out [$current getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set next [$iterm getInst]
                if {[string match hold* [$next getName]]} {
                    lappend pending $next
                } else {
                    lappend found $iterm
                }
            }
            foreach term [[$out getNet] getBTerms] {
                lappend found $term
            }
        }
    }
    return $found
}

# Sort every hold buffer by the pins at the end of its chain
set kinds {scan data macro port}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set total 0
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set kind ""
    foreach pin [served_pins $inst] {
        if {[catch {$pin getMTerm}]} {
            set kind port
            break
        }
        set target [$pin getInst]
        if {[[$target getMaster] isBlock]} {
            set kind macro
        } elseif {[is_flop $target] && [[$pin getMTerm] getName] eq "SI"} {
            if {$kind eq ""} {
                set kind scan
            }
        } else {
            set kind data
        }
    }
    if {$kind eq ""} {
        finish FAIL "[$inst getName] serves no pin"
    }
    incr count($kind)
    set master [$inst getMaster]
    set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report
puts [format "%-6s %7s %9s" kind buffers area_um2]
foreach kind $kinds {
    puts [format "%-6s %7d %9.1f" $kind $count($kind) $area($kind)]
}
puts [format "%-6s %7d" total $total]
if {$total == 0} {
    finish FAIL "no cell named hold* in $input"
}
finish PASS "$total in $input"
