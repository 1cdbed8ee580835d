# Galingale-DET four-detector cluster
#
# Release 3.1's block four times as a hardened macro, in one column, with the
# cluster's slices, register port and scan links in strips and channels around it.

set design galingale_quad
set grade quad

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir build/quad/flow
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.synth.v"}]

# The block's views, from release 3.1's build. Its Liberty joins the cells' at each
# corner, and its GDS is merged into the cluster's.
set block_master galingale_det
set block_views build/grades/c65lp/flow/views
set macro_masters [list $block_master]
set macro_lefs [list $block_views/$block_master.lef]
set macro_libs {}
foreach corner {SS FF TT} {
    lappend libs($corner) $block_views/${block_master}_$corner.lib
}
set block_gds $block_views/$block_master.gds
lappend cell_gds $block_gds

# Synthesis
# Every register of the cluster stands behind an instantiated clock gate. The
# slices' output registers hold on a stalled beat through a multiplexer on
# out_ready, which arrives late from a block or a port, and a gate inferred on it
# would move that late enable onto the gate's early clock.
set infer_clock_gates 0

# Constraints
set sdc_func constraints/$design.func.sdc
set sdc_shift constraints/$design.shift.sdc

# Floorplan
# The blocks stand in one column at the same x, unmirrored. Each side strip holds
# rows of 176 sites (9.504 um) between the core margin and the 2 um halo, above the
# taps stage's 9 um minimum. The channels hold four rows between the halos, and
# the gaps above and below the column are as tall as needed for an M8 strap pair.
set strip_rows 9.504
set channel_height 5.13
set bottom_gap 5.67
set top_gap 5.67
set block_count 4
set tap_row_min 9.0

# Pins
set pin_hor_layer M4
set pin_ver_layer M5

# Power grid
# The M9 straps continue the blocks' own at the same x and width through the
# column. M8 straps run at a pitch of one twelfth of the block period, so that a
# pair falls into every channel and gap, and are cut over the blocks.
set m8_pair_offset 0.37

# Clock tree
# The slices aim at the blocks' mean register arrival at SS
set aim_offset 0

# Repair
# The slices' port paths end on clock gates, whose clocks come early, and on the
# output entries' multiplexers, whose select comes late. Sign-off read them up to
# 13 ps below the router's extraction, so every repair keeps a setup margin, the
# routed one included.
set cts_setup_margin 30
set route_setup_margin 25
set routed_setup_margin 15

# Hold repair
# The cluster's registers are clocked about 650 ps after the clock port, so the
# 5% derates alone take some 30 ps from hold on every port path at FF, and the
# delay cells that pad it at FF cost two to three times as much setup at SS. The
# cluster keeps no margin for flat timing inside the blocks, which they keep
# themselves, and pads hold to 5 ps.
set hold_margin 5
set route_hold_margin 5
set routed_hold_margin 6

# Views
# The abstract blocks M8 over the blocks, whose own M8 straps it would not show
set abstract_block_m8 1
