// Reset and idle checks of the SRAM strobes and clock gates

`timescale 1ns/1ps

module galingale_idle_tb;

  // Wrap the testbench rather than extend it. The testbench also runs on the
  // flat netlist, where none of the paths below exist.
  galingale_tb bench ();

  localparam int LANES = 4;
  localparam int RAMS = 4;
  localparam int STORE_RAMS = 2;

  // Probe positions, the strobes first and then each unit's clock gates
  localparam int SAMPLE_WRITE = 0, SAMPLE_READ = RAMS, EXTR_READ = 2 * RAMS, EXTR_WRITE = 3 * RAMS;
  localparam int STORE_READ = 4 * RAMS, STORE_WRITE = STORE_READ + STORE_RAMS;
  localparam int SAMPLE_WRITE_GATE = STORE_WRITE + STORE_RAMS, SAMPLE_OUTPUT_GATE = SAMPLE_WRITE_GATE + 1;
  localparam int SAMPLE_MUX_GATE = SAMPLE_OUTPUT_GATE + RAMS;
  localparam int EXTR_WRITE_GATE = SAMPLE_MUX_GATE + 1, EXTR_OUTPUT_GATE = EXTR_WRITE_GATE + 1;
  localparam int EXTR_MUX_GATE = EXTR_OUTPUT_GATE + RAMS;
  localparam int STORE_GATE = EXTR_MUX_GATE + 1, STORE_WRITE_GATE = STORE_GATE + 1, STORE_OUTPUT_GATE = STORE_GATE + 2;
  localparam int BACKWARD_INPUT_GATE = STORE_OUTPUT_GATE + STORE_RAMS;
  localparam int COPY_GATE = BACKWARD_INPUT_GATE + 1, NEXT_GATE = COPY_GATE + 1, HISTORY_GATE = NEXT_GATE + LANES;
  localparam int FORWARD_GATE = HISTORY_GATE + 1, ACQUISITION_GATE = FORWARD_GATE + LANES;
  localparam int BACKWARD_GATE = ACQUISITION_GATE + LANES, LLR_GATE = BACKWARD_GATE + LANES;
  localparam int ENTRY_GATE = LLR_GATE + LANES, OUTPUT_GATE = ENTRY_GATE + 1, PROBES = OUTPUT_GATE + 1;

  // Probe groups
  localparam logic [PROBES-1:0] STROBE = (PROBES'(1) << SAMPLE_WRITE_GATE) - 1;
  localparam logic [PROBES-1:0] GATE = ~STROBE;
  localparam logic [PROBES-1:0] RECEIVE = PROBES'({RAMS{1'b1}}) << SAMPLE_WRITE | PROBES'(1) << SAMPLE_WRITE_GATE;
  localparam logic [PROBES-1:0] DETECT = ~(RECEIVE | PROBES'(1) << OUTPUT_GATE);
  localparam logic [PROBES-1:0] ACQUISITION = PROBES'({LANES{1'b1}}) << ACQUISITION_GATE;

  // Falling edges from a segment's last beat to the end of its write, and
  // from a withdrawn request to the end of its access
  localparam int RECEIVE_CYCLES = 5;
  localparam int REQUEST_CYCLES = 3;

  // Gather the strobes and the clock-gate enables
  wire [PROBES-1:0] probe;
  wire register_gate = bench.dut.u_regs.u_register_gate.enable;
  string probe_name [PROBES];

  assign probe[SAMPLE_WRITE_GATE] = bench.dut.u_sample_bank.u_write_gate.enable;
  assign probe[SAMPLE_MUX_GATE] = bench.dut.u_sample_bank.u_mux_gate.enable;
  assign probe[EXTR_WRITE_GATE] = bench.dut.u_extr_bank.u_write_gate.enable;
  assign probe[EXTR_MUX_GATE] = bench.dut.u_extr_bank.u_mux_gate.enable;
  assign probe[STORE_GATE] = bench.dut.u_window_store.u_store_gate.enable;
  assign probe[STORE_WRITE_GATE] = bench.dut.u_window_store.u_write_gate.enable;
  assign probe[BACKWARD_INPUT_GATE] = bench.dut.u_window_store.u_bwd_gate.enable;
  assign probe[COPY_GATE] = bench.dut.u_transpose.u_copy_gate.enable;
  assign probe[HISTORY_GATE] = bench.dut.u_transpose.u_history_gate.enable;
  assign probe[ENTRY_GATE] = bench.dut.u_drain.u_entry_gate.enable;
  assign probe[OUTPUT_GATE] = bench.dut.u_drain.u_output_gate.enable;

  initial begin
    probe_name[SAMPLE_WRITE_GATE] = "u_sample_bank.u_write_gate";
    probe_name[SAMPLE_MUX_GATE] = "u_sample_bank.u_mux_gate";
    probe_name[EXTR_WRITE_GATE] = "u_extr_bank.u_write_gate";
    probe_name[EXTR_MUX_GATE] = "u_extr_bank.u_mux_gate";
    probe_name[STORE_GATE] = "u_window_store.u_store_gate";
    probe_name[STORE_WRITE_GATE] = "u_window_store.u_write_gate";
    probe_name[BACKWARD_INPUT_GATE] = "u_window_store.u_bwd_gate";
    probe_name[COPY_GATE] = "u_transpose.u_copy_gate";
    probe_name[HISTORY_GATE] = "u_transpose.u_history_gate";
    probe_name[ENTRY_GATE] = "u_drain.u_entry_gate";
    probe_name[OUTPUT_GATE] = "u_drain.u_output_gate";
  end

  genvar index;

  generate
    for (index = 0; index < RAMS; index++) begin : g_index
      assign probe[SAMPLE_WRITE + index] = bench.dut.u_sample_bank.u_ram[index].u_sram.wr_en;
      assign probe[SAMPLE_READ + index] = bench.dut.u_sample_bank.u_ram[index].u_sram.rd_en;
      assign probe[EXTR_READ + index] = bench.dut.u_extr_bank.u_ram[index].u_sram.rd_en;
      assign probe[EXTR_WRITE + index] = bench.dut.u_extr_bank.u_ram[index].u_sram.wr_en;
      assign probe[SAMPLE_OUTPUT_GATE + index] = bench.dut.u_sample_bank.u_ram[index].u_output_gate.enable;
      assign probe[EXTR_OUTPUT_GATE + index] = bench.dut.u_extr_bank.u_ram[index].u_output_gate.enable;

      if (index < LANES) begin : g_lane
        assign probe[NEXT_GATE + index] = bench.dut.u_transpose.g_lane[index].u_next_gate.enable;
        assign probe[FORWARD_GATE + index] = bench.dut.g_lane[index].u_lane.u_forward_gate.enable;
        assign probe[ACQUISITION_GATE + index] = bench.dut.g_lane[index].u_lane.u_acquisition_gate.enable;
        assign probe[BACKWARD_GATE + index] = bench.dut.g_lane[index].u_lane.u_backward_gate.enable;
        assign probe[LLR_GATE + index] = bench.dut.g_lane[index].u_lane.u_llr_gate.enable;
      end

      if (index < STORE_RAMS) begin : g_store_ram
        assign probe[STORE_READ + index] = bench.dut.u_window_store.u_ram[index].u_sram.rd_en;
        assign probe[STORE_WRITE + index] = bench.dut.u_window_store.u_ram[index].u_sram.wr_en;
        assign probe[STORE_OUTPUT_GATE + index] = bench.dut.u_window_store.u_ram[index].u_output_gate.enable;
      end

      initial begin
        probe_name[SAMPLE_WRITE + index] = $sformatf("u_sample_bank.u_ram[%0d] wr_en", index);
        probe_name[SAMPLE_READ + index] = $sformatf("u_sample_bank.u_ram[%0d] rd_en", index);
        probe_name[EXTR_READ + index] = $sformatf("u_extr_bank.u_ram[%0d] rd_en", index);
        probe_name[EXTR_WRITE + index] = $sformatf("u_extr_bank.u_ram[%0d] wr_en", index);
        probe_name[SAMPLE_OUTPUT_GATE + index] = $sformatf("u_sample_bank.u_ram[%0d].u_output_gate", index);
        probe_name[EXTR_OUTPUT_GATE + index] = $sformatf("u_extr_bank.u_ram[%0d].u_output_gate", index);
        if (index < LANES) begin
          probe_name[NEXT_GATE + index] = $sformatf("u_transpose.g_lane[%0d].u_next_gate", index);
          probe_name[FORWARD_GATE + index] = $sformatf("g_lane[%0d].u_lane.u_forward_gate", index);
          probe_name[ACQUISITION_GATE + index] = $sformatf("g_lane[%0d].u_lane.u_acquisition_gate", index);
          probe_name[BACKWARD_GATE + index] = $sformatf("g_lane[%0d].u_lane.u_backward_gate", index);
          probe_name[LLR_GATE + index] = $sformatf("g_lane[%0d].u_lane.u_llr_gate", index);
        end
        if (index < STORE_RAMS) begin
          probe_name[STORE_READ + index] = $sformatf("u_window_store.u_ram[%0d] rd_en", index);
          probe_name[STORE_WRITE + index] = $sformatf("u_window_store.u_ram[%0d] wr_en", index);
          probe_name[STORE_OUTPUT_GATE + index] = $sformatf("u_window_store.u_ram[%0d].u_output_gate", index);
        end
      end
    end
  endgenerate

  // Name the probes of a group that are not at the level expected
  function automatic string other_than(input logic [PROBES-1:0] group, input logic level);
    string text = "";
    for (int index = 0; index < PROBES; index++)
      if (group[index] && probe[index] !== level)
        text = {text, " ", probe_name[index]};
    return text;
  endfunction

  function automatic bit all_at(input logic [PROBES-1:0] group, input logic level);
    return other_than(group, level) == "";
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
  bit core_reset_at_edge = 1'b0;
  bit held_before = 1'b0;
  int receive_quiet = 0;

  always @(posedge bench.clk)
    core_reset_at_edge <= bench.core_armed && reset_acting(bench.rst_n, core_pin_2);

  always @(negedge bench.clk) begin
    bit resetting;
    bit running;
    string moment;

    resetting = reset_acting(bench.rst_n, core_pin_2);
    running = !resetting && bench.core_armed;
    moment = bench.rst_n === 1'b0 ? $sformatf("%0d edges after rst_n fell", bench.core_reset_edges) :
                                     $sformatf("%0d edges after rst_n rose", bench.core_release_edges);

    // Count the cycles since the packer last had a segment
    if (!running)
      receive_quiet = RECEIVE_CYCLES;
    else if (bench.rx_active)
      receive_quiet = 0;
    else if (receive_quiet < RECEIVE_CYCLES)
      receive_quiet++;

    // Check that the reset opens every gate and clears every strobe
    if (bench.core_armed && resetting)
      assert (all_at(GATE, 1'b1))
      else bench.fail($sformatf("clock gate closed %s:%s", moment, other_than(GATE, 1'b1)));
    if (core_reset_at_edge)
      assert (all_at(STROBE, 1'b0))
      else bench.fail($sformatf("SRAM strobe high %s:%s", moment, other_than(STROBE, 1'b0)));

    // Check the packer side while no segment is received
    if (running && receive_quiet >= RECEIVE_CYCLES)
      assert (all_at(RECEIVE, 1'b0))
      else bench.fail($sformatf("sample write or its gate high with no segment received:%s",
                                other_than(RECEIVE, 1'b0)));

    // Check the detection side from the edge that takes the last LLR beat
    // of the last segment held
    if (running && bench.queued_segments == 0 && !held_before)
      assert (all_at(DETECT, 1'b0))
      else bench.fail($sformatf("strobe or gate high with no segment held:%s", other_than(DETECT, 1'b0)));

    // Check the acquisition recursion in a column pass
    if (running && bench.dut.u_sequencer.row_mode === 1'b0)
      assert (all_at(ACQUISITION, 1'b0))
      else bench.fail($sformatf("clock gate open in a column pass:%s", other_than(ACQUISITION, 1'b0)));

    held_before = running && bench.queued_segments > 0;
  end

  // Register domain
  int request_quiet = 0;
  int register_running = 0;

  always @(negedge bench.reg_clk) begin
    bit resetting;

    resetting = reset_acting(bench.reg_rst_n, register_pin_2);

    // Count the cycles since the reset and since the last request
    if (resetting)
      register_running = 0;
    else if (register_running < 2)
      register_running++;
    if (bench.reg_req === 1'b1)
      request_quiet = 0;
    else if (request_quiet < REQUEST_CYCLES)
      request_quiet++;

    // The gate opens during the reset and in the first cycle after it, which
    // copies the reset values, and then only for register writes
    if (bench.reg_armed) begin
      if (resetting)
        assert (register_gate === 1'b1)
        else bench.fail($sformatf("u_regs.u_register_gate closed %0d edges after reg_rst_n fell",
                                  bench.reg_reset_edges));
      else if (register_running >= 2 && request_quiet >= REQUEST_CYCLES)
        assert (register_gate === 1'b0)
        else bench.fail($sformatf("u_regs.u_register_gate open with no register access, %0d edges after reg_rst_n rose",
                                  bench.reg_release_edges));
    end
  end

endmodule
