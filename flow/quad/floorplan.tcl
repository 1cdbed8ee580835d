# Cluster floorplan

source flow/common.tcl
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# Derive the outline from the block and the strips
# Block corners stand on multiples of 0.432 um in x and 2.16 um in y, where the
# site, the row and the M4 and M5 pin tracks all repeat, so that every block pin
# lies on the cluster's own tracks.
set block_master_inst [[ord::get_db] findMaster $block_master]
set block_width [um [$block_master_inst getWidth]]
set block_height [um [$block_master_inst getHeight]]
set grid_x 0.432
set grid_y 2.16
set block_x [expr {ceil(($core_margin + $strip_rows + $macro_halo) / $grid_x - 1e-6) * $grid_x}]
set block_period [expr {ceil(($block_height + $channel_height) / $grid_y - 1e-6) * $grid_y}]
set block_y [expr {ceil(($core_margin + $bottom_gap) / $grid_y - 1e-6) * $grid_y}]
set die_width [expr {2 * $block_x + $block_width}]
set column_top [expr {$block_y + ($block_count - 1) * $block_period + $block_height}]
set core_top [expr {$core_margin + ceil(($column_top + $top_gap - $core_margin) / 0.27 - 1e-6) * 0.27}]
set die_height [expr {$core_top + $core_margin}]
puts [format "block %.3f x %.3f um at x %.3f, first at y %.3f, period %.3f um" $block_width $block_height $block_x $block_y $block_period]
puts [format "die %.3f x %.3f um, %.0f um2, blocks fill %.2f%%" $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100.0 * $block_count * $block_width * $block_height / ($die_width * $die_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Keep the column's geometry for the later stages
set block [ord::get_db_block]
foreach {name value} [list block_x $block_x block_y $block_y block_period $block_period] {
    odb::dbDoubleProperty_create $block $name $value
}

save_stage 1_floorplan
