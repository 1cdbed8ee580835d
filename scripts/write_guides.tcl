# Route guides of a stage

source flow/common.tcl
open_stage $::env(STAGE)

# Write the global routes as guides
write_guides $::env(GUIDES)
