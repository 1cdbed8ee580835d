# Macro placement

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_cy [expr {($core_ly + $core_uy) / 2}]

# Find the macros of each kind, in index order
proc macros_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master, found [llength $found]"
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}
set sample [macros_of fakeram_256x64 4]
set extrinsic [macros_of fakeregfile_128x64 4]
set window [macros_of fakeram7_64x256 2]

proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }

# Place one macro by its lower-left corner, on the site and row grid
proc put {inst x y orient} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {round($y / 0.27) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-20s %-3s (%8.3f %8.3f) (%8.3f %8.3f)" [$inst getName] [[$inst getMaster] getName] $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Stack two macros in a column centred on the core's height
proc stack {pair x orient} {
    global core_cy stack_gap
    lassign $pair lower upper
    set bottom [expr {$core_cy - ([height_of $lower] + $stack_gap + [height_of $upper]) / 2}]
    put $lower $x $bottom $orient
    put $upper $x [expr {$bottom + [height_of $lower] + $stack_gap}] $orient
}

# Sample RAMs at the west, pins facing the packer channel between the two columns
set x $core_lx
stack [lrange $sample 0 1] $x MY
set x [expr {$x + [width_of [lindex $sample 0]] + $sample_channel}]
stack [lrange $sample 2 3] $x R0
set lanes_west [expr {$x + [width_of [lindex $sample 2]]}]

# Extrinsic RAMs at the east, pins facing the drain channel between the two columns
set x [expr {$core_ux - [width_of [lindex $extrinsic 2]]}]
stack [lrange $extrinsic 2 3] [expr {$x - $extrinsic_edge_inset}] R0
set x [expr {$x - $extrinsic_channel - [width_of [lindex $extrinsic 0]]}]
stack [lrange $extrinsic 0 1] $x MY

# Window-store RAMs back to back with the extrinsic column, pins facing the lanes
set x [expr {$x - $back_gap - [width_of [lindex $window 0]]}]
stack $window $x R0
set lanes_east $x
puts [format "lane area between the sample and window-store RAMs: %.1f um wide" [expr {$lanes_east - $lanes_west}]]

# Thin out the cells in front of the window-store RAMs' pin edge, where the
# lanes' words reach their pins. The blockage stops short of the rows' end cells,
# which the legalizer refuses under any blockage.
set pin_channel_edge 1.0
if {[llength $pin_channel_blockage]} {
    lassign $pin_channel_blockage depth density
    set east [expr {$lanes_east - $macro_halo - $pin_channel_edge}]
    set south [um [[[lindex $window 0] getBBox] yMin]]
    set north [um [[[lindex $window 1] getBBox] yMax]]
    set dbu [[ord::get_db] getDbuPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round(($east - $depth) * $dbu)}] [expr {round($south * $dbu)}] \
        [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]]
    $blockage setMaxDensity $density
    puts [format "placement blockage at %.0f%% from x %.3f to %.3f um, y %.3f to %.3f um" $density [expr {$east - $depth}] $east $south $north]
}

save_stage 2_macros
