// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chain_map::*;

  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  galingale_det dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_valid (1'b0),
    .smp_ready (),
    .smp_first (1'b0),
    .smp_data  (64'd0),
    .llr_valid (),
    .llr_ready (1'b0),
    .llr_first (),
    .llr_last  (),
    .llr_data  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (4'd0),
    .reg_wdata (16'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run both clocks in phase at the shift period
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Count the bits that miss after a given delay and polarity
  function automatic int misses(input int chain, input int delay, input bit inverted);
    int count = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) | 32'h1;
    end
    $display("shifting %0d cycles through %0d chains, longest %0d", CYCLES, CHAINS, LONGEST);

    // Sample every output, then drive the next bit, between rising edges
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // Compare each output with its input delayed by the chain length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = LENGTH[chain] > 0 ? misses(chain, LENGTH[chain], INVERTED[chain]) : CYCLES;
      automatic int compared = LENGTH[chain] > 0 ? CYCLES - LENGTH[chain] : 0;
      automatic string found = "";
      if (wrong != 0) begin
        failed++;
        for (int delay = 1; delay < CYCLES - 32 && found == ""; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (misses(chain, delay, polarity[0]) == 0) begin
              found = $sformatf("data arrive after %0d cycles, %s", delay, polarity ? "inverted" : "true");
            end
          end
        end
        if (found == "") begin
          found = "input never arrives";
        end
      end
      $display("chain %0d: %0d bits compared, %0d mismatches%s", chain, compared, wrong,
               found == "" ? "" : {", ", found});
    end

    $display("scan shift finished: %0d of %0d chains failed", failed, CHAINS);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
