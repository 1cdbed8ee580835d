# Galingale-DET compact outline with gated memory clocks and the mended status
# crossing (release 3.1.1)
#
# Release 3.1's settings, outline, pins, grid and macro places, laid out again on
# a further patched copy of the sources.

source flow/grades/c65lp.tcl
set grade c65st
set grade_dir build/grades/$grade

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir $grade_dir/flow
}
