// Reset and idle checks of the cluster's clock gates

`timescale 1ns/1ps

module galingale_quad_idle_tb;

  // Wrap the testbench rather than extend it. The testbench also runs on the
  // flat netlist, where none of the paths below exist.
  galingale_quad_tb bench ();

  localparam int SLICES = 8;
  localparam int SLICE_GATES = 3;
  localparam int PORT_GATES = 3;

  // Falling edges from a withdrawn request to the edge at which reg_ack falls
  localparam int REQUEST_CYCLES = 5;

  // Gather each slice's sides and its three enables, samples first
  logic [SLICES-1:0] in_valid;
  logic [SLICES-1:0] out_valid;
  logic [SLICE_GATES-1:0] slice_enable [SLICES];
  logic [PORT_GATES-1:0] port_enable;
  string slice_name [SLICES] = '{"u_smp_slice_0", "u_smp_slice_1", "u_smp_slice_2", "u_smp_slice_3",
                                 "u_llr_slice_0", "u_llr_slice_1", "u_llr_slice_2", "u_llr_slice_3"};
  string slice_gate_name [SLICE_GATES] = '{"u_control_gate", "u_output_gate", "u_spare_gate"};
  string port_gate_name [PORT_GATES] = '{"u_field_gate", "u_request_gate", "u_answer_gate"};

  assign in_valid[3:0] = bench.smp_valid;
  assign out_valid[3:0] = bench.dut.smp_valid;
  assign in_valid[7:4] = bench.dut.llr_valid;
  assign out_valid[7:4] = bench.llr_valid;

  assign slice_enable[0] = {bench.dut.u_smp_slice_0.u_spare_gate.enable, bench.dut.u_smp_slice_0.u_output_gate.enable,
                            bench.dut.u_smp_slice_0.u_control_gate.enable};
  assign slice_enable[1] = {bench.dut.u_smp_slice_1.u_spare_gate.enable, bench.dut.u_smp_slice_1.u_output_gate.enable,
                            bench.dut.u_smp_slice_1.u_control_gate.enable};
  assign slice_enable[2] = {bench.dut.u_smp_slice_2.u_spare_gate.enable, bench.dut.u_smp_slice_2.u_output_gate.enable,
                            bench.dut.u_smp_slice_2.u_control_gate.enable};
  assign slice_enable[3] = {bench.dut.u_smp_slice_3.u_spare_gate.enable, bench.dut.u_smp_slice_3.u_output_gate.enable,
                            bench.dut.u_smp_slice_3.u_control_gate.enable};
  assign slice_enable[4] = {bench.dut.u_llr_slice_0.u_spare_gate.enable, bench.dut.u_llr_slice_0.u_output_gate.enable,
                            bench.dut.u_llr_slice_0.u_control_gate.enable};
  assign slice_enable[5] = {bench.dut.u_llr_slice_1.u_spare_gate.enable, bench.dut.u_llr_slice_1.u_output_gate.enable,
                            bench.dut.u_llr_slice_1.u_control_gate.enable};
  assign slice_enable[6] = {bench.dut.u_llr_slice_2.u_spare_gate.enable, bench.dut.u_llr_slice_2.u_output_gate.enable,
                            bench.dut.u_llr_slice_2.u_control_gate.enable};
  assign slice_enable[7] = {bench.dut.u_llr_slice_3.u_spare_gate.enable, bench.dut.u_llr_slice_3.u_output_gate.enable,
                            bench.dut.u_llr_slice_3.u_control_gate.enable};
  assign port_enable = {bench.dut.u_reg_port.u_answer_gate.enable, bench.dut.u_reg_port.u_request_gate.enable,
                        bench.dut.u_reg_port.u_field_gate.enable};

  // Name the gates of a slice or of the port that are not at the level expected
  function automatic string slice_other_than(input int slice, input logic level);
    string text = "";
    for (int gate = 0; gate < SLICE_GATES; gate++)
      if (slice_enable[slice][gate] !== level)
        text = {text, " ", slice_name[slice], ".", slice_gate_name[gate]};
    return text;
  endfunction

  function automatic string port_other_than(input logic level);
    string text = "";
    for (int gate = 0; gate < PORT_GATES; gate++)
      if (port_enable[gate] !== level)
        text = {text, " u_reg_port.", port_gate_name[gate]};
    return text;
  endfunction

  // Follow each reset synchronizer from its pin, which takes two edges in
  // both directions unless test_mode bypasses it
  logic core_pin_1 = 1'b0;
  logic core_pin_2 = 1'b0;
  logic register_pin_1 = 1'b0;
  logic register_pin_2 = 1'b0;

  always @(posedge bench.clk) begin
    core_pin_1 <= bench.rst_n;
    core_pin_2 <= core_pin_1;
  end

  always @(posedge bench.reg_clk) begin
    register_pin_1 <= bench.reg_rst_n;
    register_pin_2 <= register_pin_1;
  end

  function automatic bit reset_acting(input logic pin, input logic synchronized);
    return bench.test_mode === 1'b1 ? pin !== 1'b1 : synchronized !== 1'b1;
  endfunction

  // Core domain
  int core_running = 0;
  int idle_checks = 0;
  int reset_checks = 0;

  always @(negedge bench.clk) begin
    bit resetting;
    string moment;

    resetting = reset_acting(bench.rst_n, core_pin_2);
    moment = bench.rst_n === 1'b0 ? $sformatf("%0d edges after rst_n fell", bench.core_reset_edges) :
                                     $sformatf("%0d edges after rst_n rose", bench.core_release_edges);

    // Count the edges since the reset, whose first cycle raises ready
    if (resetting || !bench.core_armed)
      core_running = 0;
    else if (core_running < 2)
      core_running++;

    for (int slice = 0; slice < SLICES; slice++) begin

      // Check that the reset opens every gate
      if (bench.core_armed && resetting) begin
        reset_checks++;
        assert (slice_other_than(slice, 1'b1) == "")
        else bench.fail($sformatf("clock gate closed %s:%s", moment, slice_other_than(slice, 1'b1)));
      end

      // Check that a slice with no beat on either side stops every gate
      if (core_running >= 2 && in_valid[slice] === 1'b0 && out_valid[slice] === 1'b0) begin
        idle_checks++;
        assert (slice_other_than(slice, 1'b0) == "")
        else bench.fail($sformatf("clock gate open with no beat offered or held:%s", slice_other_than(slice, 1'b0)));
      end
    end
  end

  // Register domain
  int request_quiet = 0;
  int register_running = 0;

  always @(negedge bench.reg_clk) begin
    bit resetting;

    resetting = reset_acting(bench.reg_rst_n, register_pin_2);

    // Count the edges since the reset and since the last request
    if (resetting || !bench.reg_armed)
      register_running = 0;
    else if (register_running < 1)
      register_running++;
    if (bench.reg_req === 1'b1)
      request_quiet = 0;
    else if (request_quiet < REQUEST_CYCLES)
      request_quiet++;

    // The port's gates open during the reset, and after a request until reg_ack has fallen
    if (bench.reg_armed && resetting) begin
      reset_checks++;
      assert (port_other_than(1'b1) == "")
      else bench.fail($sformatf("clock gate closed %0d edges after reg_rst_n fell:%s", bench.reg_reset_edges,
                                port_other_than(1'b1)));
    end else if (register_running >= 1 && request_quiet >= REQUEST_CYCLES) begin
      idle_checks++;
      assert (port_other_than(1'b0) == "")
      else bench.fail($sformatf("clock gate open with no register access, %0d edges after reg_req fell:%s",
                                request_quiet, port_other_than(1'b0)));
    end
  end

  final
    $display("idle checks: %0d idle and %0d reset checks of the cluster's gates", idle_checks, reset_checks);

endmodule
