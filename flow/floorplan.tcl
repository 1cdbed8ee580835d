# Floorplan

source flow/common.tcl
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# Add up the cell area as it will stand after scan replacement
set block [ord::get_db_block]
set std_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_twins {
        if {[string match ${plain}_* $name]} {
            set master [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
            incr flops
            break
        }
    }
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "standard cells %.1f um2 with %d scan flip-flops, macros %.1f um2" $std_area $flops $macro_area]

# Size the die that the starting-utilization rule gives for this netlist
set core_target [expr {($std_area + $macro_area) / $utilization}]
set m $core_margin
set r $aspect_ratio
set rule_height [expr {(2.0 * $m * ($r + 1) + sqrt(pow(2.0 * $m * ($r + 1), 2) - 4 * $r * (4 * $m * $m - $core_target))) / (2 * $r)}]
set row_height 0.27
set site_width 0.054
puts [format "the rule at %.0f%% gives %d rows of %d sites" [expr {100 * $utilization}] \
    [expr {round(($rule_height - 2 * $m) / $row_height)}] [expr {round(($r * $rule_height - 2 * $m) / $site_width)}]]

# Use the outline of the settings
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "die %.3f x %.3f um (ratio %.3f), core %.3f x %.3f um, %d rows of %d sites" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $core_rows $core_sites]
puts [format "utilization %.2f%% of the core" [expr {100.0 * ($std_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

save_stage 1_floorplan
