# Repair after placement

source flow/common.tcl
open_stage 8_spares

# Buffer every port, then repair slew, capacitance and fanout, which also builds
# the buffer tree of scan_en
buffer_ports
repair_design

# Repair setup with ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Report the scan enable tree
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable getITerms]] pins and reaches [llength [sink_pins $scan_enable]] through its tree"

# Connect the supplies of the new cells
global_connect

# Report timing after repair
report_worst_slack -max
report_tns

save_stage 9_repair
