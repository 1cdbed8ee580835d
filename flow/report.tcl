# Timing report of a stage at one corner

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_detail"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read one corner, in the functional mode as sign-off reads it, with ideal clocks
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layers
estimate_parasitics -placement

# List the worst paths over every group, from start to end
proc worst_paths {side count} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack]
    set ends [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 [expr {$count - 1}]]
    puts [format "%9s  %-60s %s" slack startpoint endpoint]
    foreach entry $ends {
        lassign $entry slack end
        puts [format "%9.1f  %-60s %s" $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    return [lindex $ends 0 1]
}

puts "== worst setup paths at $corner"
set worst [worst_paths max 10]
puts "== worst setup path at $corner"
report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] -fields {fanout cap slew} -digits 1
puts "== worst hold paths at $corner"
set worst [worst_paths min 10]
puts "== worst hold path at $corner"
report_checks -path_delay min -from [get_property $worst startpoint] -to [get_property $worst endpoint] -digits 1

puts "== summary $corner"
puts [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts "setup endpoints violated: [sta::endpoint_violation_count max]"
puts "hold endpoints violated: [sta::endpoint_violation_count min]"
