# Detailed placement

source flow/common.tcl
open_stage 9_repair

# Legalize, then shorten wires
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Report area and timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 10_detail
