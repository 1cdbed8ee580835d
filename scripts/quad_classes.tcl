# Path classes of the cluster

# Worst paths of a selection, one an endpoint, worst first
proc worst_paths {selection side count} {
    find_timing_paths -path_delay $side {*}$selection -group_path_count $count -endpoint_path_count 1 -sort_by_slack
}

proc by_slack {ends} {
    lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends
}

proc path_line {end} {
    format "%.1f %s %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Report the worst slack overall, of each class and of its parts, and the worst
# path of each class in full; return the classes that found no path
proc report_classes {label mode corner classes} {
    set sides {setup max hold min}
    foreach {side delay} $sides {
        set end [lindex [by_slack [find_timing_paths -path_delay $delay]] 0]
        puts [format "%s %s %s all %s %.1f" $label $mode $corner $side [get_property $end slack]]
        puts "path $label $mode $corner all $side [path_line $end]"
    }
    set missing {}
    set worst_ends {}
    foreach {class parts} $classes {
        foreach {side delay} $sides {
            set ends {}
            foreach {part selection} $parts {
                set found [worst_paths $selection $delay 5]
                if {[llength $found]} {
                    puts [format "part %s %s %s %s.%s %s %.1f" $label $mode $corner $class $part $side [get_property [lindex $found 0] slack]]
                }
                lappend ends {*}$found
            }
            if {![llength $ends]} {
                lappend missing "$class $side"
                continue
            }
            set ends [lrange [by_slack $ends] 0 4]
            puts [format "%s %s %s %s %s %.1f" $label $mode $corner $class $side [get_property [lindex $ends 0] slack]]
            foreach end $ends {
                puts "path $label $mode $corner $class $side [path_line $end]"
            }
            lappend worst_ends $class $side $delay [lindex $ends 0]
        }
    }

    # Print the worst path of each class in full
    foreach {class side delay end} $worst_ends {
        puts "\nworst $class $side path"
        report_checks -path_delay $delay -from [get_property $end startpoint] -to [get_property $end endpoint] \
            -format full_clock_expanded -fields {slew capacitance} -digits 1
    }
    return $missing
}
