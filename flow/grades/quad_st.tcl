# Galingale-DET cluster of release 4.1.1
#
# Release 4.1's cluster, clocked from the middle of the column, on the mended
# cluster sources and the views of release 3.1.1's block.

source flow/grades/quad_mid.tcl
set grade quad_st

# Build folder
if {![info exists ::env(BUILD_DIR)]} {
    set build_dir build/quad_st/flow
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.synth.v"}]

# Take the block's views from release 3.1.1's build
set released_views $block_views
set block_views build/grades/c65st/flow/views
set macro_lefs [list $block_views/$block_master.lef]
foreach corner {SS FF TT} {
    set libs($corner) [string map [list $released_views $block_views] $libs($corner)]
}
set block_gds $block_views/$block_master.gds
set cell_gds [string map [list $released_views $block_views] $cell_gds]

# Clock trees
# The tree builder took a CKINVDC clock inverter into clk's tree, which the
# flow's tracing of clock pins does not pass through.
set cts_dont_use {CKINVDC*}

# Aim delay
# The mended block's trees reach its clk registers 12.5 ps sooner at SS and
# 18.4 ps sooner at FF than release 3.1's, and the cluster's trees differ, so the
# tree stage aims at the errors between placement and routed extraction that the
# first build of this cluster measured.
set placement_aim_goals {clk,SS 28.5 clk,FF 23.7 reg_clk,SS 17.1 reg_clk,FF 22.0}

# Routed stage
# The placer put the cluster's core reset synchronizer far from rst_n, so nine
# BUFx3 carry rst_n to it, and the path from rst_n through the synchronizer's
# test bypass and a sample slice's port gate into detector 3 missed the flat
# check's bound of one clk period by 5.2 ps. Stronger buffers on rst_n's tree
# shorten it.
set routed_port_buffers {rst_n BUFx6f_ASAP7_75t_SL}
