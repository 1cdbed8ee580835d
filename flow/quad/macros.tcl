# Cluster block placement

source flow/common.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set block_x [[odb::dbDoubleProperty_find $block block_x] getValue]
set block_y [[odb::dbDoubleProperty_find $block block_y] getValue]
set block_period [[odb::dbDoubleProperty_find $block block_period] getValue]

# Stack the detectors from the south, detector 0 lowest, all unmirrored
for {set index 0} {$index < $block_count} {incr index} {
    set inst [$block findInst "u_det\[$index\]"]
    if {$inst eq "NULL"} {
        error "no instance u_det\[$index\]"
    }
    set y [expr {$block_y + $index * $block_period}]
    place_macro -macro_name [$inst getName] -location [list $block_x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-10s R0 (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

save_stage 2_macros
