# Power grid

source flow/common.tcl
open_stage 5_taps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -pitch $strap_pitch {*}$m5_strap
add_pdn_stripe -grid core -layer M6 -pitch $m6_pitch {*}$m6_strap
add_pdn_stripe -grid core -layer M7 -pitch $mesh_pitch {*}$m7_strap
add_pdn_stripe -grid core -layer M8 -pitch $m8_pitch {*}$m8_strap
add_pdn_stripe -grid core -layer M9 -pitch $mesh_pitch {*}$mesh_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $upper_cut_pitch $upper_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $top_cut_pitch $top_cut_pitch]

# Macro grid: M5 straps over each macro land on its M4 supply pins. Its halo is
# narrower than the cut rows' halo, so that the rails beside a macro reach a strap.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -pitch $macro_strap_pitch {*}$macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid and check that every supply pin reaches it
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 6_grid
