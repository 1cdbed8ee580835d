# Common steps of the layout scripts

source flow/settings.tcl
set_thread_count $threads

# The stages from the clock tree on load the slow and the fast corner together,
# so that hold is repaired at both
proc read_libraries {{corners SS}} {
    global tech_lef cell_lefs macro_lefs libs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[llength $corners] == 1} {
        foreach lib [concat $libs($corners) $macro_libs] {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    global sdc_func platform_dir dont_use_layout
    set ::test_inputs_free 1
    read_sdc $sdc_func
    source $platform_dir/setRC.tcl
    # Estimate clock wires on M5, whose resistance the tree will see
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_layout
}

proc set_layers {} {
    global min_signal_layer max_signal_layer min_clock_layer max_clock_layer
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
}

proc open_stage {name {corners SS}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    global build_dir
    report_utilization
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "saved $build_dir/$name.odb"
}

# Standard cells without taps and fill, and macros, over the core
proc report_utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {[$core dx] == 0} {
        return
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    puts [format "utilization %.2f%% of a %.0f um2 core" [expr {100.0 * $area / $core_area}] $core_area]
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db] getDbuPerMicron])}
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
    regexp {^(DFFHQN|SDFH)} [[$inst getMaster] getName]
}

# Input pins that a net reaches through buffers and inverters
proc sink_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend found $iterm
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[sink_pins [$out getNet]]
            }
        }
    }
    return $found
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Both stages of the reset synchronizers, found from the reset ports
proc reset_synchronizer_flops {} {
    set block [ord::get_db_block]
    set flops {}
    foreach port {rst_n reg_rst_n} {
        set stage [[$block findBTerm $port] getNet]
        foreach step {1 2} {
            set next {}
            foreach iterm [sink_pins $stage] {
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                    set next [pin_net $inst QN]
                }
            }
            if {$next eq ""} {
                error "no stage $step of the synchronizer on $port"
            }
            set stage $next
        }
    }
    return $flops
}

# The clock port behind a register's clock pin, through clock gates and buffers
proc clock_port {inst} {
    set net [pin_net $inst CLK]
    while {1} {
        set term [lindex [$net getBTerms] 0]
        if {$term ne ""} {
            return [$term getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "no driver on the clock net [$net getName]"
        } elseif {[string match ICG* [[$driver getMaster] getName]]} {
            set net [pin_net $driver CLK]
        } elseif {[is_repeater $driver]} {
            set net [pin_net $driver A]
        } else {
            error "clock of [$inst getName] comes from [$driver getName]"
        }
    }
}

# Worst and total slack at each loaded corner
proc report_corner_slack {label} {
    global corners
    foreach corner $corners {
        puts [format "%s %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
}

