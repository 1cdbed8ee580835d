# Cluster power grid

source flow/common.tcl
open_stage 5_taps
set block [ord::get_db_block]
set block_x [[odb::dbDoubleProperty_find $block block_x] getValue]
set block_y [[odb::dbDoubleProperty_find $block block_y] getValue]
set block_period [[odb::dbDoubleProperty_find $block block_period] getValue]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the blocks' M9 straps: the first ground and power strap from the block's west
# edge, which the cluster's M9 and M7 straps continue at the same pitch
set lef_master [[ord::get_db] findMaster $block_master]
set block_height_um [um [$lef_master getHeight]]
foreach net {VSS VDD} {
    set first($net) {}
    foreach mpin [[$lef_master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M9"} continue
            set x [um [$box xMin]]
            if {$first($net) eq "" || $x < $first($net)} {
                set first($net) $x
            }
        }
    }
    if {$first($net) eq ""} {
        error "$block_master has no M9 strap on $net"
    }
}
set m9_offset [expr {fmod($block_x + $first(VSS) - $core_x, $mesh_pitch)}]
set m9_spacing [expr {$first(VDD) - $first(VSS) - 1.6}]
puts [format "M9 straps: ground first at %.3f um from the core edge, spacing %.3f um, pitch %.2f um" $m9_offset $m9_spacing $mesh_pitch]

# M8 pairs at one twelfth of the block period, the first in the gap under
# detector 0, so that one pair falls into every channel and gap. Over the blocks
# the generator trims them against the blocks' own M8 straps.
set m8_pitch [expr {$block_period / 12.0}]
set m8_first [expr {fmod($block_y - 4.4 - $m8_pair_offset - $core_y + 0.8, $m8_pitch)}]
puts [format "M8 straps: pairs at %.3f um from the core edge, pitch %.3f um" $m8_first $m8_pitch]

# M6 pairs at one twenty-fourth of the block period, centred in every channel and
# gap, since the channels are too low for the block's pitch to reach each of them
set m6_pair_pitch [expr {$block_period / 24.0}]
set m6_first [expr {fmod($block_y - ($block_period - $block_height_um) / 2.0 - 0.336 - $core_y + $block_period, $m6_pair_pitch)}]
puts [format "M6 straps: pairs at %.3f um from the core edge, pitch %.3f um" $m6_first $m6_pair_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -pitch $strap_pitch {*}$m5_strap
add_pdn_stripe -grid core -layer M6 -pitch $m6_pair_pitch -width 0.288 -spacing 0.096 -offset $m6_first
add_pdn_stripe -grid core -layer M7 -pitch $mesh_pitch -width 0.544 -spacing [expr {$m9_spacing + 1.6 - 0.544}] \
    -offset [expr {$m9_offset + 0.528}] -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -pitch $m8_pitch -width 1.6 -spacing 1.2 -offset $m8_first -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -pitch $mesh_pitch -width 1.6 -spacing $m9_spacing -offset $m9_offset -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $top_cut_pitch $top_cut_pitch]

# Build the grid and check that every supply pin reaches it
pdngen

# Run the M9 straps over the blocks
# The grid generator leaves the blocks' outlines free, so each M9 strap that meets
# a block strap is drawn again over the whole core height, on the block straps, and
# made a pin of the cluster.
set m9 [[[ord::get_db] getTech] findLayer M9]
# Take the extent of the generator's own M9 straps, which overrun the core by a
# few nanometres, so that the redrawn straps leave no step at their ends
set core_top [$core yMax]
set core_bottom [$core yMin]
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set core_top [expr {max($core_top, [$box yMax])}]
        set core_bottom [expr {min($core_bottom, [$box yMin])}]
    }
}
set drawn 0
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $net} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer shape
                if {[$layer getName] eq "M9"} {
                    dict set columns [$shape xMin] [$shape xMax]
                }
            }
        }
    }
    set swire [odb::dbSWire_create $supply ROUTED]
    set bterm [lindex [$supply getBTerms] 0]
    dict for {x0 x1} $columns {
        odb::dbSBox_create $swire $m9 $x0 $core_bottom $x1 $core_top STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x0 $core_bottom $x1 $core_top
        $bpin setPlacementStatus FIRM
        incr drawn
    }
}
puts "M9 straps drawn over the blocks: $drawn"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Check that the cluster's M9 straps cover every block strap
set missing 0
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne $net} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer geometry
                if {[$layer getName] ne "M9"} continue
                set covered 0
                foreach strap $straps {
                    lassign $strap x0 x1 y0 y1
                    if {$x0 == [$geometry xMin] && $x1 == [$geometry xMax] && $y0 <= [$geometry yMin] && $y1 >= [$geometry yMax]} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} {
                    incr missing
                    puts [format "not covered: %s %s at x %.3f" [$inst getName] $net [um [$geometry xMin]]]
                }
            }
        }
    }
}
if {$missing} {
    error "$missing block straps are not continued by the cluster's M9 straps"
}
puts "every block M9 strap is continued at the same x and width"

save_stage 6_grid
