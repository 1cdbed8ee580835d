# Galingale-DET cluster clocked from the middle of the column
#
# Release 4.0's cluster with the clk pin on the west edge, at the middle of the
# column, and each clock's trees rooted beside its port.

source flow/grades/quad.tcl
set grade quad_mid

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir build/quad_mid/flow
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.synth.v"}]

# Pins
# clk takes the M4 track nearest the middle between detector 0's and detector
# 3's clk pins, which falls between detector 0's and detector 1's sample pins.
set clk_pin_height 196.56

# Clock trees
# Non-leaf clock nets run on M6 and M7 only, so that the strips' vertical trunks
# take M7, clear of the grid's M7 pairs at the strips' inner edges, and the runs
# along the channels take M6. The trunks also get double width and spacing.
set min_clock_layer M6
set trunk_rule_scale 2
set root_buffer BUFx12f_ASAP7_75t_R
set trunk_repeater BUFx12f_ASAP7_75t_R
set repeater_spacing 110.0

# Aim delay
# The registers' chain mixes cells whose delay grows fast from FF to SS (RVT
# delay cells, about 1.95 times) with ones whose delay grows slowly (SLVT delay
# cells and LVT buffers, 1.6 to 1.7 times), and a chain of
# at most two strong buffers ahead of the blocks' pin tree adds delay that grows
# slowly on the other side, so that the aim holds at both corners.
set aim_cells {
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
set aim_max_cells 16
set pin_aim_cells {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
set pin_aim_options {
    {} BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
    {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
}
# The routed extraction reads each clock's registers earlier against its block
# pins than the placement estimate does, since the register trees run on M6 and
# M7. The tree stage aims at these errors, measured in the first build, so that
# the routed trim only swaps a few cells.
set placement_aim_goals {clk,SS 19.8 clk,FF 15.2 reg_clk,SS 8.4 reg_clk,FF 19.0}

# Hold repair at global route
# With the trees aimed at both corners, hold met at 6.4 ps before the global-route
# repair, which still padded 838 ends that met it, for coupling, with 977 buffers
# on the block-to-slice and slice-to-port paths. A margin just under 0 leaves that
# padding out; the routed stage repairs hold on the extracted wires with its own
# margin of 6 ps.
set route_hold_margin -0.001

# Clock report
# The blocks' clk pins and the cluster's clk registers at SS, and each clock's
# aim at every corner (run record of release 4.1)
set clock_report_limits {clk,SS,pins 230 clk,SS,registers 510 clk,aim 10 reg_clk,aim 10}
