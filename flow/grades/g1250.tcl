# Galingale-DET 1.25 GHz grade

set grade g1250
set grade_dir build/grades/$grade

# Core clock
# The period in ps is the grade's one clock setting. The functional constraints
# are written from release 1.0's file with this period (scripts/grade_sdc.tcl),
# and the design description takes its target and its bench period from it.
set clk_period 800
set sdc_source $sdc_func
set sdc_func $grade_dir/constraints/$design.func.sdc

# The bench runs clk 1 ps short of the period. At exactly 800 ps every edge of the
# 4.0 ns register clock would fall at one phase of clk, and the crossings would
# see only that phase.
set bench_clk_period [expr {$clk_period - 1}]

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir $grade_dir/flow
}

# Floorplan
# The outline is release 1.0's, and the grade's larger netlist stands on it above
# 1.0's starting utilization, which the floorplan check then reports but does not hold.
set utilization_held 0

# Pins
# Every signal pin stands where release 1.0's floorplan put it, so that the grade
# fits 1.0's slot. The placer's own pin assignment depends on the netlist.
set pin_source build/flow/3_pins.def

# Power grid
# M8 carries no signal, so its straps go to twice the mesh's density, with a
# narrower gap in each pair to fit the pitch. The offset keeps every VDD strap of
# release 1.0, the outermost among them, on which the M9 straps end, so that the
# M9 mesh and its pin shapes stay release 1.0's.
set m8_pitch [expr {$mesh_pitch / 2}]
set m8_strap {-width 1.6 -spacing 1.0 -offset 3.0}

# Threshold voltage recovery
# The recovery may not lower the worst setup or hold slack of either corner. This
# takes the place of release 1.0's rule, which spends setup down to vt_setup_margin.
set vt_keep_slack 1
