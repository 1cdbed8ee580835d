# Galingale-DET functional mode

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
    # sign-off modes hold it. Bound it to that period in the layout flow, because the
    # core-period crossing bound would also count the tree's latency at its reference
    # register against its path into the register domain.
    set_max_delay 10000 -from [get_ports scan_en]
}

# Loads
set_load 2 [get_ports smp_ready]
set_load 10 [get_ports {llr_valid llr_first llr_last llr_data[*]}]
set_load 4 [get_ports {reg_ack reg_rdata[*]}]
set_load 4 [get_ports {scan_out[*]}]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]

# Port budgets against the mean clock arrival
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Sample port
set_input_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_first smp_data[*]}]
set_output_delay {*}$core_outside -max [expr {0.40 * $clk_period}] [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# LLR port
set_input_delay {*}$core_outside -max [expr {0.45 * $clk_period}] [get_ports llr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports llr_ready]
set_output_delay {*}$core_outside -max [expr {0.45 * $clk_period}] [get_ports {llr_valid llr_first llr_last llr_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {llr_valid llr_first llr_last llr_data[*]}]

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
# rst_n and reg_rst_n are asynchronous to their clocks and reach only the first stage
# of their reset synchronizers. Bound the wire to one period of the clock and drop the
# hold check, which a synchronizer makes meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n: asynchronous input into the register-domain reset synchronizer
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# Settings and status cross as a four-phase handshake through two-flop synchronizers,
# with the data held stable while the request is high. Bound every crossing to one core
# period, so that the data has settled before the synchronized request samples it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
