# Galingale-DET compact outline with gated memory clocks (release 3.1)
#
# Release 3.0's outline, pins, grid and macro places, on a patched copy of release
# 1.1's sources in which every SRAM clock pin is gated with its access.

# Floorplan named in the environment, taken from this file's list
set requested [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : ""}]
set ::env(FLOORPLAN) ""
source flow/grades/c65.tcl
set ::env(FLOORPLAN) $requested
set grade c65lp
set grade_dir build/grades/$grade

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir $grade_dir/flow
}

# Floorplan: the macros at release 3.0's places (F2), with the floorplans tried
# (runs/15_memory_gates.rst).
#   L1: F2 with rows in the sample and extrinsic channels. Between the halos the
#       14.0 and 13.5 um channels leave rows of 10.0 and 9.5 um, which the 14 um
#       minimum of the taps stage dropped, so that 3.0's channels held no cells
#       and the logic at the RAMs' pins spread into the strips around them.
#   L2: L1 without the partial blockage in front of the window-store RAMs
set floorplans {
    L1 {tap_row_min 9.0}
    L2 {tap_row_min 9.0 pin_channel_blockage {}}
}
set floorplan L1
if {$requested ne ""} {
    set floorplan $requested
}
dict for {name value} [dict get $floorplans $floorplan] {
    set $name $value
}

# Clock tree
set macro_clock_gates 1
set scan_reassign 1
