# Galingale-DET flow settings

set design galingale_det
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Platform
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vts {LVT RVT SLVT}
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty for each corner, standard cells first so that ps and fF stay the units
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner {SS FF TT} {
    set libs($corner) {}
    foreach vt $vts {
        foreach {kind date} $lib_dates {
            set name $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib
            if {$kind ne "SEQ"} {
                append name .gz
            }
            lappend libs($corner) $name
        }
    }
}

# Cell layouts and the layer map for the GDS
set cell_gds [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set gds_tech $platform_dir/KLayout/asap7.lyt

# Macros
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]
set macro_libs [lmap master $macro_masters {string cat $lib_dir/$master.lib}]
# The fake memories ship no layout and stand in the GDS as empty black boxes.
set gds_allow_empty {^fake}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so synthesis maps to DFFHQN alone, which is swapped for SDFH.
set dont_use_layout {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICG*_ASAP7_75t_SL ICG*_ASAP7_75t_L
}
set dont_use_synth [concat $dont_use_layout SDFH*]
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Constraints
set sdc_func constraints/$design.func.sdc
set sdc_shift constraints/$design.shift.sdc
set sdc_include_dir /opt/signoff

# Floorplan
set utilization 0.56
set utilization_held 1
set aspect_ratio 1.4
set core_margin 2.16

# Frozen outline: 462 rows of 3,267 sites, from the 56% rule on the netlist at RTL freeze
set core_rows 462
set core_sites 3267
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Macro placement
# A gap between macros is either narrower than both halos, so that it holds no row,
# or wide enough for rows with taps. Pinless backs of macros face each other or the
# core edge.
set macro_halo 2.0
set tap_row_min 14.0
set pin_clearance 5.0
set sample_channel 20.0
set extrinsic_channel 20.0
set stack_gap 1.08
set back_gap 1.08
# Partial placement blockage in front of the window-store RAMs' pin edge, as its
# depth in um and the highest cell density in percent; empty for none
set pin_channel_blockage {}
# The east extrinsic column stands one site in from the core edge. At the edge, an
# M5 track runs through the middle of every pin, and the router stacks vias on it
# that break the spacing rules; one site further west the tracks clear the pins.
set extrinsic_edge_inset 0.054

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_source ""
# With pin_scaled set, the pins of pin_source keep their edges and their order
# along each edge, and their positions follow the edges' lengths
set pin_scaled 0

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7

# Power grid
# Rails on M1 and M2, straps on M5 and M6 that also cross the macros' M4 supply pins,
# and a mesh on M8 and M9 with its pins on M9. M6 and M8 both run horizontally, so
# narrow M7 straps under the M9 straps join them.
set rail_width 0.018
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap {-width 0.12 -spacing 0.072 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -offset 0.513}
set m6_pitch $strap_pitch
# At a mesh pitch of 21.6 um the regfiles at the east edge drew their current over
# 15 um of M6 from the nearest M7 strap, and their supply dropped 6 percent.
set mesh_pitch 10.8
set m7_strap {-width 0.544 -spacing 2.528 -offset 2.528}
set mesh_strap {-width 1.6 -spacing 2.0 -offset 2.0}
set m8_pitch $mesh_pitch
set m8_strap $mesh_strap
set macro_grid_halo 1.0
# Straps over a macro stand 1.3 um inside both of its long edges, so that none
# crowds the pins along its pin edge in either orientation. They run at half the
# core's pitch, because the narrow regfiles draw their current through them.
set macro_m5_strap {-width 0.12 -spacing 0.072 -offset 1.32}
set macro_strap_pitch 2.7
# The deck wants 45 nm between V6 and V7 cuts, where pdngen leaves 34.
set upper_cut_pitch 0.078
set top_cut_pitch 0.114

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan: one chain for each scan_in port of the top
set scan_max_length 300

# Placement
set place_density 0.62

# Spare cells for metal-only ECOs, in groups at a regular pitch over the
# standard-cell area. The library has no two-input multiplexer, so an AOI22 or
# OAI22 with the group's inverter serves as one.
set spare_prefix spare_
set spare_pitch {22.0 20.8}
set spare_clearance 2.0
set spare_reach 15.0
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R
    inv INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    oai22 OAI22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}

# Repair
set setup_margin 0

# Build folder and stage databases
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/$design.synth.v"}]

# Clock tree
# The SRAM clock pins leave the clock net for the tree builder and are hung on the
# register tree afterwards, each on a buffer of its own beside a leaf of the tree.
set macro_clock_pins {clk wclk rclk}
set cts_max_skew 20
set macro_clock_lead 60
set macro_clock_buffer_delay 15
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set macro_clock_buffer_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# Memory clock gates in the netlist: the gates' clock pins leave the tree instead,
# and each gate hangs with a buffer of its own at its SRAM clock pin. Each unit's
# gates share a branch buffer, fed from the tree within a few levels of its root.
set macro_clock_gates 0
set memory_branch_levels 3
set memory_branch_buffer BUFx12f_ASAP7_75t_R
set memory_branch_buffer_sizes {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# Scan flip-flops move between the core chains after the tree, leaf net by leaf net
set scan_reassign 0

# Repair after the tree: hold at both corners with a margin for extraction and
# for the 4 to 6 ps that flat timing at the top reads worse inside the block
set corners {SS FF}
set cts_setup_margin 10
set hold_margin 12

# The delay cells fall under the bar on *xp* cells, and are freed for hold repair
# alone. They take about a quarter fewer cells than buffers for the same delay.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global routing
set route_setup_margin 5
set route_hold_margin 12

# Threshold voltage recovery on the routed design
# The setup margin is read on the router's own extraction, which reads setup about
# 5 ps below sign-off.
set vt_setup_margin 25
set vt_keep_slack 0
set vt_batch_size 128

# Hold repair on the routed design, read on the router's own extraction
set routed_hold_margin 13

# Detailed routing and fill
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

# Speed grade
# A grade (GRADE=name) keeps these settings and overrides some of them in its own
# file, so that every stage script reads the grade through the same variables.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/grades/$::env(GRADE).tcl
}
