# Timing of a stage in one mode at one corner

source flow/settings.tcl
set_thread_count $threads
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "15_final"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read the stage at one corner, with the mode's constraints as sign-off reads them
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
source $platform_dir/setRC.tcl
set spef $build_dir/spef/$design.spef
if {$stage eq "15_final" && [file exists $spef]} {
    read_spef $spef
    set source extracted
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source placement
}

puts [format "timing %s %-5s %s (%s): setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $stage $mode $corner $source \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Hold margin kept for integration, where one is asked for
if {[info exists ::env(HOLD_MIN)]} {
    set hold [worst_slack -min]
    set verdict [expr {$hold >= $::env(HOLD_MIN) ? "PASS" : "FAIL"}]
    puts [format "%s  hold %s %s: %.1f ps (at least %s)" $verdict $mode $corner $hold $::env(HOLD_MIN)]
    if {$verdict eq "FAIL"} {
        exit 1
    }
}
