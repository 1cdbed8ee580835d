# Well taps

source flow/common.tcl
open_stage 4_scan

# Cut the rows around the macros, drop rows too short for a tap, and tap the rest
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $tap_row_min

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr taps
    }
}
puts "tap and end cells: $taps"

save_stage 5_taps
