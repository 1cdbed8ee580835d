# Galingale-DET cluster functional mode

source /opt/signoff/sdc.tcl

set clk_period 941
set reg_clk_period 4000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Test inputs
# The layout flow sets test_inputs_free, so that the scan paths also get hold repair.
if {![info exists ::test_inputs_free] || !$::test_inputs_free} {
    # Functional mode: scan shift disabled
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode is a static strap that only selects the reset bypass, and the sign-off
    # modes hold it constant, so its paths need no timing in the layout flow.
    set_false_path -from [get_ports test_mode]
    # scan_en changes only between shift and capture, at the 10 ns test clock, and both
    # sign-off modes hold it. Bound it to that period in the layout flow.
    set_max_delay 10000 -from [get_ports scan_en]
}

# Loads
set_load 2 [get_ports {det*_smp_ready}]
set_load 10 [get_ports {det*_llr_valid det*_llr_first det*_llr_last det*_llr_data[*]}]
set_load 4 [get_ports {reg_ack reg_rdata[*]}]
set_load 4 [get_ports {scan_out[*]}]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets against the mean clock arrival at the cluster's own registers
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Sample ports
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports {det*_smp_valid det*_smp_first det*_smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {det*_smp_valid det*_smp_first det*_smp_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports {det*_smp_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {det*_smp_ready}]

# LLR ports
set_input_delay {*}$core_outside -max [expr {0.45 * $clk_period}] [get_ports {det*_llr_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {det*_llr_ready}]
set_output_delay {*}$core_outside -max [expr {0.45 * $clk_period}] [get_ports {det*_llr_valid det*_llr_first det*_llr_last det*_llr_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {det*_llr_valid det*_llr_first det*_llr_last det*_llr_data[*]}]

# Register port
set_input_delay {*}$reg_outside -max [expr {0.50 * $reg_clk_period}] [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_clk_period}] [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan and test ports
# Chain 0 holds the register domain, the other chains the core.
set_input_delay {*}$reg_outside -max [expr {0.50 * $reg_clk_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_clk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.50 * $clk_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.50 * $clk_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
# scan_en and test_mode also reach the register domain, where the crossing bound below
# covers them.
set_input_delay {*}$core_outside -max [expr {0.50 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]

# Resets
# rst_n and reg_rst_n are asynchronous to their clocks. In the cluster they reach the
# first stage of its own reset synchronizers and the detectors' reset pins, behind
# which each detector synchronizes them again. Bound the wire to one period of the
# clock and drop the hold check, which a synchronizer makes meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The port gates of the slices and of the register port take the synchronized
# resets, whose bypass test_mode selects. Synthesis builds each bypass as an OA222
# that carries the raw reset on a consensus term alone, which cannot change its
# output while test_mode is 0, so in this mode the raw resets reach no port.
set_false_path -from [get_ports rst_n] -to [get_ports {det*_smp_ready det*_llr_valid}]
set_false_path -from [get_ports reg_rst_n] -to [get_ports reg_ack]
# reg_rst_n: asynchronous input into the register-domain reset synchronizers
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]
