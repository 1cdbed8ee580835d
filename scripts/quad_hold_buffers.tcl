# Hold buffers of the cluster by path class

source flow/common.tcl

proc finish {verdict text} {
    puts "$verdict  cluster hold buffers: $text"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {$design ne "galingale_quad"} {
    finish FAIL "run with GRADE=quad or GRADE=quad_mid"
}
set input [expr {[info exists ::env(HOLD_INPUT)] ? $::env(HOLD_INPUT) : "$build_dir/15_final.odb"}]
if {![file readable $input] || [file extension $input] ne ".odb"} {
    finish FAIL "no database at $input"
}

# Read the cells at both repair corners and the database
read_libraries {SS FF}
puts "reading $input"
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
    finish FAIL "no block in $input"
}

# Collect the repair's buffers
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend buffers $inst
    }
}
puts "hold buffers: [llength $buffers]"
if {![llength $buffers]} {
    finish FAIL "no cell named hold* in $input"
}

# Read the extraction and the constraints
# The constraints are read as the layout flow reads them, with the test inputs
# free, so that the scan paths that the repair padded are timed too.
if {[info exists ::env(HOLD_SPEF)]} {
    set spef $::env(HOLD_SPEF)
} elseif {![info exists ::env(HOLD_INPUT)]} {
    set spef $build_dir/spef/$design.spef
} else {
    set spef ""
}
if {$spef ne "" && ![file readable $spef]} {
    finish FAIL "no extraction at $spef"
}
proc read_parasitics {} {
    global spef
    if {$spef eq ""} return
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
read_parasitics
set ::clock_tree_built 1
set ::test_inputs_free 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_parasitics
if {$spef eq ""} {
    puts "timing without extraction (set HOLD_SPEF to read one)"
} else {
    puts "timing with $spef at SS and FF"
}

# Name a cell by its unit, a port or block pin without the bit index
proc unit_of {name} {
    if {[regexp {^(u_[^.]+)\.} $name -> unit]} {
        return $unit
    }
    return cluster
}

proc bus_name {name} {
    regsub {\[\d+\]$} [string map {\\ {}} $name] {} name
    return $name
}

# Measure a cell and tell a register or clock gate by its clock pin
proc cell_area {master} {
    set dbu [[ord::get_db] getDbuPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc is_sequential {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# Path starts behind a net, through any logic: {port NAME}, {block INST PIN} or
# {register UNIT}
proc net_starts {net} {
    global start_memo
    if {[info exists start_memo($net)]} {
        return $start_memo($net)
    }
    set start_memo($net) {}
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            lappend found [list port [bus_name [$term getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isBlock]} {
            lappend found [list block $name [bus_name [[$iterm getMTerm] getName]]]
        } elseif {[is_sequential $inst]} {
            lappend found [list register [unit_of $name]]
        } else {
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend found {*}[net_starts [$pin getNet]]
                }
            }
        }
    }
    set start_memo($net) [lsort -unique $found]
}

# Path ends ahead of a net, through any logic: {port NAME}, {block INST PIN} or
# {register UNIT PIN}
proc net_ends {net} {
    global end_memo
    if {[info exists end_memo($net)]} {
        return $end_memo($net)
    }
    set end_memo($net) {}
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend found [list port [bus_name [$term getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend found [list block $name [bus_name $pin]]
        } elseif {[is_sequential $inst]} {
            lappend found [list register [unit_of $name] $pin]
        } else {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[net_ends [$out getNet]]
                }
            }
        }
    }
    set end_memo($net) [lsort -unique $found]
}

# Class and part of a path from its start and end, as the cluster timing names them
proc path_class {start end} {
    lassign $start from_kind from_name from_pin
    lassign $end to_kind to_name to_pin
    set slice {^u_(smp|llr)_slice_\d+$}
    regsub {^det\d_} $from_name {} from_port
    regsub {^det\d_} $to_name {} to_port

    # Resets and test inputs, whatever they reach
    if {($from_kind eq "port" && $from_name eq "rst_n") || ($from_kind eq "register" && $from_name eq "u_core_reset")} {
        return {resets core}
    }
    if {($from_kind eq "port" && $from_name eq "reg_rst_n") || ($from_kind eq "register" && $from_name eq "u_reg_reset")} {
        return {resets register}
    }
    if {$from_kind eq "port" && $from_name in {scan_en test_mode}} {
        return [list test_inputs $from_name]
    }

    # Scan chains through the blocks and the cluster's registers
    set scan_end [expr {($to_kind eq "block" && $to_pin eq "scan_in") || ($to_kind eq "port" && $to_name eq "scan_out")
        || ($to_kind eq "register" && $to_pin eq "SI")}]
    if {$scan_end || ($from_kind eq "block" && $from_pin eq "scan_out")} {
        if {$from_kind eq "port" && $from_name eq "scan_in"} {
            return {scan_links input_ports}
        } elseif {$from_kind eq "block" && $from_pin eq "scan_out"} {
            return [list scan_links [expr {$to_kind eq "block" ? "block_links" : "to_cluster"}]]
        } elseif {$from_kind eq "register" && $to_kind eq "register"} {
            return {scan_links cluster_chain}
        } elseif {$from_kind eq "register" && $to_kind eq "port"} {
            return {scan_links output_ports}
        }
        return {}
    }

    # Slices and blocks
    if {$from_kind eq "register" && [regexp $slice $from_name] && $to_kind eq "block"} {
        if {$to_pin in {smp_valid smp_first smp_data}} {
            return {slice_to_block smp}
        } elseif {$to_pin eq "llr_ready"} {
            return {slice_to_block llr_ready}
        }
    }
    if {$from_kind eq "block" && $to_kind eq "register" && [regexp $slice $to_name]} {
        if {$from_pin eq "smp_ready"} {
            return {block_to_slice smp_ready}
        } elseif {$from_pin in {llr_valid llr_first llr_last llr_data}} {
            return {block_to_slice llr}
        }
    }

    # Register port
    set reg_block_pins {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
    if {$from_kind eq "register" && $from_name eq "u_reg_port" && $to_kind eq "block" && $to_pin in $reg_block_pins} {
        return {register_port block_pins}
    }
    if {$from_kind eq "block" && $from_pin in $reg_block_pins && $to_kind eq "register" && $to_name eq "u_reg_port"} {
        return {register_port block_pins}
    }
    if {$from_kind eq "port" && $from_name in {reg_req reg_we reg_addr reg_wdata} && $to_kind eq "register" && $to_name eq "u_reg_port"} {
        return {register_port input_ports}
    }
    if {$from_kind eq "register" && $from_name eq "u_reg_port" && $to_kind eq "port" && $to_name in {reg_ack reg_rdata}} {
        return {register_port output_ports}
    }

    # Ports and slices
    if {$from_kind eq "port" && $to_kind eq "register" && [regexp $slice $to_name]} {
        if {$from_port in {smp_valid smp_first smp_data}} {
            return {port_to_slice smp}
        } elseif {$from_port eq "llr_ready"} {
            return {port_to_slice llr_ready}
        }
    }
    if {$from_kind eq "register" && [regexp $slice $from_name] && $to_kind eq "port"} {
        if {$to_port eq "smp_ready"} {
            return {slice_to_port smp_ready}
        } elseif {$to_port in {llr_valid llr_first llr_last llr_data}} {
            return {slice_to_port llr}
        }
    }

    # Between the cluster's own registers
    if {$from_kind eq "register" && $to_kind eq "register" && $from_name ne "cluster" && $to_name ne "cluster"} {
        regsub -all {^u_|_\d+$} $to_name {} part
        return [list inside_cluster $part]
    }
    return {}
}

# Label a start or end for the report
proc end_label {end} {
    lassign $end kind name pin
    expr {$kind eq "block" ? "$name/$pin" : $name}
}

# Start and end of the worst hold path through a pin
proc timed_ends {pin_name} {
    set path_ends [find_timing_paths -path_delay min -through [get_pins $pin_name]]
    if {![llength $path_ends]} {
        return {}
    }
    set path_end [lindex $path_ends 0]
    set ends {}
    foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] side {start end} {
        set name [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            lappend ends [list port [bus_name $name]]
            continue
        }
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $inst ref_name] eq $::block_master} {
            lappend ends [list block $inst_name [bus_name $pin_name]]
        } elseif {$side eq "start"} {
            lappend ends [list register [unit_of $inst_name]]
        } else {
            lappend ends [list register [unit_of $inst_name] $pin_name]
        }
    }
    lappend ends [get_property $path_end slack]
}

# Pins of a buffer: its driver through buffers and the pins it serves through
# further hold buffers
proc buffer_pins {inst} {
    set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
    set driver "none"
    while {$net ne "NULL"} {
        set terms [lmap term [$net getBTerms] {expr {[$term getIoType] eq "INPUT" ? [$term getName] : [continue]}}]
        if {[llength $terms]} {
            set driver "port [lindex $terms 0]"
            break
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} break
        set driver "[[$source getInst] getName]/[[$source getMTerm] getName]"
        if {![is_repeater [$source getInst]]} break
        set net [[[$source getInst] findITerm A] getNet]
    }
    set served {}
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach out [$current getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match hold* [[$iterm getInst] getName]]} {
                    lappend pending [$iterm getInst]
                } else {
                    lappend served "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach term [[$out getNet] getBTerms] {
                lappend served "port [$term getName]"
            }
        }
    }
    return "driver $driver, serves [join $served {, }]"
}

# Classify every buffer
# A buffer whose cones hold one start and one end is classed by them. Where
# logic merges several starts or ends, as at the slices' output multiplexers,
# the worst hold path through the buffer names the pair that needed it.
set classes {slice_to_block block_to_slice register_port scan_links port_to_slice slice_to_port resets test_inputs inside_cluster other}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
    set worst($class) ""
}
set timed 0
set disagree 0
set others {}
foreach inst $buffers {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell_area [cell_area $master]
    set class other
    if {![is_repeater $inst]} {
        lappend others "$name ([$master getName], not a buffer): [buffer_pins $inst]"
    } else {
        set input_pin [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        set output_pin [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        set starts [net_starts [$input_pin getNet]]
        set ends [net_ends [$output_pin getNet]]
        set timing [timed_ends "$name/[[$input_pin getMTerm] getName]"]
        set found {}
        if {[llength $starts] == 1 && [llength $ends] == 1} {
            set start [lindex $starts 0]
            set end [lindex $ends 0]
            set found [path_class $start $end]
            if {[llength $timing] && [path_class {*}[lrange $timing 0 1]] ne $found} {
                incr disagree
            }
        } elseif {[llength $timing]} {
            lassign $timing start end
            set found [path_class $start $end]
            incr timed
        }
        if {[llength $found]} {
            lassign $found class part
            set label "$class $part [end_label $start] [end_label $end]"
            incr pairs($label)
            set pair_area($label) [expr {([info exists pair_area($label)] ? $pair_area($label) : 0.0) + $cell_area}]
            incr part_count($class.$part)
            set part_area($class.$part) [expr {([info exists part_area($class.$part)] ? $part_area($class.$part) : 0.0) + $cell_area}]
        } else {
            lappend others "$name ([$master getName], starts [join $starts {; }], ends [join $ends {; }]): [buffer_pins $inst]"
        }
        set slack [lindex $timing 2]
        if {$slack ne "" && ($worst($class) eq "" || $slack < $worst($class))} {
            set worst($class) $slack
        }
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
    incr masters([$master getName])
}
puts "classed by the worst hold path: $timed buffers whose cones merge several starts or ends"
puts "classed by their one start and end, against another class on the worst hold path: $disagree buffers"

# Report the pairs, the parts and the classes
puts ""
puts [format "%-5s %-15s %-14s %-24s %-24s %7s %9s" path class part start end buffers area_um2]
foreach label [lsort -dictionary [array names pairs]] {
    puts [format "%-5s %-15s %-14s %-24s %-24s %7d %9.2f" path {*}$label $pairs($label) $pair_area($label)]
}
puts ""
foreach key [lsort [array names part_count]] {
    puts [format "part %-30s %7d %9.2f" $key $part_count($key) $part_area($key)]
}
foreach line $others {
    puts "other $line"
}
puts ""
puts [format "%-5s %-15s %7s %9s %12s" class name buffers area_um2 worst_hold_ps]
set total 0
set total_area 0.0
foreach class $classes {
    set slack [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
    puts [format "%-5s %-15s %7d %9.2f %12s" class $class $count($class) $area($class) $slack]
    incr total $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts [format "%-21s %7d %9.2f" total $total $total_area]
foreach name [lsort [array names masters]] {
    puts [format "master %-22s %5d" $name $masters($name)]
}

# Write the class table
set csv_path [expr {[info exists ::env(HOLD_CSV)] ? $::env(HOLD_CSV) : "[file dirname $build_dir]/checks/hold_classes.csv"}]
file mkdir [file dirname $csv_path]
set csv [open $csv_path w]
puts $csv "class,buffers,area_um2,worst_hold_ps"
foreach class $classes {
    puts $csv [format "%s,%d,%.2f,%s" $class $count($class) $area($class) \
        [expr {$worst($class) eq "" ? "" : [format %.1f $worst($class)]}]]
}
puts $csv [format "total,%d,%.2f," $total $total_area]
close $csv
puts "wrote $csv_path"

# Check the sum against the instances named hold*
if {$total != [llength $buffers]} {
    finish FAIL "classes hold $total buffers, the database [llength $buffers]"
}
finish PASS "$total in $input, [llength $others] in class other"
