# Scan inputs' port paths in functional mode

source scripts/quad_view_timing.tcl

# Report the worst setup and hold from the scan inputs into detector 0
foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from [get_ports {scan_in[*]}] -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no $side path from the scan inputs"
    }
    set end [lindex $ends 0]
    puts [format "scan inputs %s %s %s %.1f %s -> %s" $mode $corner $side [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
