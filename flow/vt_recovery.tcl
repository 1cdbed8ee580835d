# Threshold voltage recovery

source flow/common.tcl
set ::clock_tree_built 1
open_stage 13_droute $corners
set block [ord::get_db_block]

# Time the routed wires at both corners
file mkdir $build_dir/spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/spef/13_droute.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/spef/13_droute.spef
}
report_corner_slack "before recovery"

# Repeaters and clock gates from the clock ports down to the registers
proc clock_tree_cells {} {
    set block [ord::get_db_block]
    set found {}
    set nets [lmap port {clk reg_clk} {[$block findBTerm $port] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {!($gate && $pin eq "CLK") && !([is_repeater $inst] && $pin eq "A")} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    dict values $found
}

# Keep the trees, every clock gate and the reset synchronizers as they are
set tree [clock_tree_cells]
set synchronizers [reset_synchronizer_flops]
foreach inst [concat $tree $synchronizers] {
    dict set kept [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        dict set kept [$inst getName] 1
    }
}
puts "kept in their flavour: [dict size $kept] cells, of which [llength $tree] on the clock trees and [llength $synchronizers] reset synchronizer flip-flops"

set flavour_names {SL SLVT L LVT R RVT}

proc flavour {cell} {
    set suffix ""
    regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> suffix
    return $suffix
}

proc cell_slack {cell} {
    set worst Inf
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells of one flavour that may change, most setup slack first
proc candidates {suffix} {
    global kept
    set found {}
    foreach cell [get_cells *] {
        if {[flavour $cell] ne $suffix} continue
        if {[dict exists $kept [[sta::sta_to_db_inst $cell] getName]]} continue
        lappend found [list $cell [cell_slack $cell]]
    }
    lmap entry [lsort -real -decreasing -index 1 $found] {lindex $entry 0}
}

# Electrical violations before any swap, which no batch may add to
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

# Hold may not fall below the repair's margin, or below its routed value where that
# is lower already
foreach corner $corners {
    set hold_floor($corner) [expr {min($hold_margin, [worst_slack -min -scene $corner])}]
    set setup_floor($corner) $vt_setup_margin
}

# Where the settings ask for it, no corner gives back setup or hold that it had
if {$vt_keep_slack} {
    foreach corner $corners {
        set hold_floor($corner) [worst_slack -min -scene $corner]
        set setup_floor($corner) [worst_slack -max -scene $corner]
    }
}

proc timing_met {} {
    global corners setup_floor hold_floor slew_violations capacitance_violations
    foreach corner $corners {
        if {[worst_slack -max -scene $corner] < $setup_floor($corner)
                || [worst_slack -min -scene $corner] < $hold_floor($corner)} {
            return 0
        }
    }
    expr {[sta::max_slew_violation_count] <= $slew_violations
        && [sta::max_capacitance_violation_count] <= $capacitance_violations}
}

proc slack_line {} {
    format "setup SS %.1f, hold SS %.1f FF %.1f ps" [worst_slack -max -scene SS] \
        [worst_slack -min -scene SS] [worst_slack -min -scene FF]
}

# Swap one flavour step in batches. A batch that breaks the margins is taken back
# and tried again at half its size. A single cell that breaks them keeps its flavour.
proc recover {from to} {
    global vt_batch_size flavour_names
    set step "[dict get $flavour_names $from] to [dict get $flavour_names $to]"
    set queue [candidates $from]
    puts "$step: [llength $queue] candidates"
    set size $vt_batch_size
    set batch 0
    set swapped 0
    set refused 0
    while {[llength $queue]} {
        set cells [lrange $queue 0 [expr {$size - 1}]]
        set masters [lmap cell $cells {get_property $cell ref_name}]
        foreach cell $cells master $masters {
            replace_cell $cell [regsub {_(SL|L|R)$} $master _$to]
        }
        incr batch
        set slack [slack_line]
        if {[timing_met]} {
            set queue [lrange $queue [llength $cells] end]
            incr swapped [llength $cells]
            set size [expr {min(2 * $size, $vt_batch_size)}]
            set verdict kept
        } else {
            foreach cell $cells master $masters {
                replace_cell $cell $master
            }
            if {[llength $cells] == 1} {
                set queue [lrange $queue 1 end]
                incr refused
            } else {
                set size [expr {[llength $cells] / 2}]
            }
            set verdict undone
        }
        puts [format "%s batch %d: %d cells, %s, %s (%d swapped, %d refused, %d left)" \
            $step $batch [llength $cells] $slack $verdict $swapped $refused [llength $queue]]
    }
    puts "$step: $swapped swapped, $refused refused, in $batch batches"
    return [list $swapped $refused]
}

# Record the starting point
set before {}
foreach corner $corners {
    dict set before $corner [list [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set start [clock seconds]

# Recover leakage, fastest flavour first
set result(SL) [recover SL L]
set result(L) [recover L R]

# Check that undone batches left no trace
if {![timing_met]} {
    error "timing misses the recovery margins after the last batch: [slack_line]"
}

# Summary
puts "== summary of the recovery, [expr {[clock seconds] - $start}] s"
puts [format "SLVT to LVT: %d swapped, %d refused" {*}$result(SL)]
puts [format "LVT to RVT: %d swapped, %d refused" {*}$result(L)]
puts [format "%-6s %14s %14s %14s %14s" corner "setup before" "setup after" "hold before" "hold after"]
foreach corner $corners {
    lassign [dict get $before $corner] setup hold
    puts [format "%-6s %14.1f %14.1f %14.1f %14.1f" $corner $setup [worst_slack -max -scene $corner] \
        $hold [worst_slack -min -scene $corner]]
}

# Vt mix after the recovery, by cell count
set total 0
foreach suffix {SL L R} {
    set count($suffix) 0
}
foreach cell [get_cells *] {
    set suffix [flavour $cell]
    if {$suffix eq ""} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
    incr count($suffix)
    incr total
}
foreach suffix {SL L R} {
    puts [format "%-5s %6d cells %5.1f%%" [dict get $flavour_names $suffix] $count($suffix) \
        [expr {100.0 * $count($suffix) / $total}]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 13_vt
