# Galingale-DET compact outline (release 3.0)
#
# Release 1.1's function and clock, laid out again on an outline at 65% starting
# utilization. The functional constraints and the design description are 1.1's.

set grade c65
set grade_dir build/grades/$grade

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir $grade_dir/flow
}

# Floorplan
# The rule of the floorplan section at 65% on release 1.1's netlist after scan
# replacement, on the row grid with release 1.0's margin, at 1.4:1 (doc/spec.rst)
set utilization 0.65
set utilization_held 1
set core_rows 429
set core_sites 3035

# Pins
# The ports of release 1.0, on the same edges and in the same order along each
# edge. Each position along its edge is scaled with the edge's length and set on
# its layer's track grid.
set pin_source build/flow/3_pins.def
set pin_scaled 1

# Macro placement: the floorplans tried, each with its reason (runs/13_compact_c65.rst).
# FLOORPLAN=name in the environment builds another of them, in a build folder of its own.
#   F0: release 1.0's macro rules kept as they are, so that the lanes' band takes the
#       whole width loss; the reference for the band's fill
#   F1: the lanes' band keeps release 1.0's width; the 12.5 um that the core loses
#       come out of the sample and extrinsic channels, sized from the logic that
#       they hold, and the rest of that logic stands in the strips north and south
#       of the macro columns
#   F2: F1 with a partial placement blockage in front of the window-store RAMs'
#       pin edge, where F1's first routes were tightest (117% at x 99.2 to 101.5 um)
#   F3: F2 with a placement density of 0.70. At 0.62 the placer found the free area
#       too small, spread every cell at a uniform 0.63 into the strips around the
#       macro columns, and the global routes grew 20% longer than release 1.0's
set floorplans {
    F0 {sample_channel 20.0 extrinsic_channel 20.0}
    F1 {sample_channel 14.0 extrinsic_channel 13.5}
    F2 {sample_channel 14.0 extrinsic_channel 13.5 pin_channel_blockage {6.0 50}}
    F3 {sample_channel 14.0 extrinsic_channel 13.5 pin_channel_blockage {6.0 50} place_density 0.70}
}
set floorplan F2
if {[info exists ::env(FLOORPLAN)] && $::env(FLOORPLAN) ne ""} {
    set floorplan $::env(FLOORPLAN)
}
dict for {name value} [dict get $floorplans $floorplan] {
    set $name $value
}

# Power grid: release 2.0's M8 pattern, straps at twice the mesh's density
set m8_pitch [expr {$mesh_pitch / 2}]
set m8_strap {-width 1.6 -spacing 1.0 -offset 3.0}

# The M7 and M9 mesh moves 3 um east of release 1.0's, so that a VDD and a VSS
# strap of each cross both regfile columns. At 1.0's offset no VSS strap crossed
# them on this core, and VSS dropped 2.10% at the east column.
set mesh_strap {-width 1.6 -spacing 2.0 -offset 5.0}
set m7_strap {-width 0.544 -spacing 2.528 -offset 5.528}

# Threshold voltage recovery: the worst setup and hold slack of each corner is
# kept as the recovery found it
set vt_keep_slack 1
