// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real REG_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 500;
  localparam int ACCESS_LIMIT = 200;
  localparam logic [3:0] ITER = 4'd1;
  localparam int TAIL_CYCLES = 100;
  localparam int REPORT_LINES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  wire smp_ready;
  wire llr_valid;
  wire llr_first;
  wire llr_last;
  wire [47:0] llr_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;

  galingale_det dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (1'b0),
    .smp_ready (smp_ready),
    .smp_first (1'b0),
    .smp_data  (64'd0),
    .llr_valid (llr_valid),
    .llr_ready (1'b1),
    .llr_first (llr_first),
    .llr_last  (llr_last),
    .llr_data  (llr_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;

  bit core_gated = 1'b0;
  bit core_released = 1'b0;
  bit reg_gated = 1'b0;
  bit reading = 1'b0;
  int samples [string];
  int unknown [string];

  task automatic sample(input string name, input logic [15:0] value, input bit known);
    samples[name]++;
    if (!known) begin
      unknown[name]++;
      if (unknown[name] <= REPORT_LINES) begin
        $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Check the core outputs between rising edges of clk. The gated outputs must be
  // known two edges into the reset, the others from its release on.
  always @(negedge clk) begin
    if (core_gated) begin
      sample("smp_ready", smp_ready, !$isunknown(smp_ready));
      sample("llr_valid", llr_valid, !$isunknown(llr_valid));
    end
    if (core_released) begin
      sample("llr_first", llr_first, !$isunknown(llr_first));
      sample("llr_last", llr_last, !$isunknown(llr_last));
    end
  end

  // Check the register port between rising edges of reg_clk
  always @(negedge reg_clk) begin
    if (reg_gated) begin
      sample("reg_ack", reg_ack, !$isunknown(reg_ack));
      if (reading && reg_ack === 1'b1) begin
        sample("reg_rdata", reg_rdata, !$isunknown(reg_rdata));
      end
    end
  end

  // Arm the checks two edges into each reset
  initial begin
    repeat (2) @(posedge clk);
    core_gated = 1'b1;
  end

  initial begin
    repeat (2) @(posedge reg_clk);
    reg_gated = 1'b1;
  end

  task automatic read_register(input logic [3:0] address, output logic [15:0] data, output bit acknowledged);
    int cycles = 0;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    reading = 1'b1;
    while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    acknowledged = reg_ack === 1'b1;
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && cycles < 2 * ACCESS_LIMIT) begin
      @(negedge reg_clk);
      cycles++;
    end
    reading = 1'b0;
    acknowledged &= reg_ack === 1'b0;
  endtask

  initial begin
    automatic int failed = 0;
    logic [15:0] value;
    bit acknowledged;

    // Hold both resets with the clocks running, and release the core's last
    $display("resets asserted for %0d cycles of each clock", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        wait (reg_rst_n === 1'b1);
        @(negedge clk);
        rst_n = 1'b1;
        core_released = 1'b1;
        $display("core reset released at %0.3f ns", $realtime);
      end
      begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("register reset released at %0.3f ns", $realtime);
      end
    join

    // Idle
    repeat (IDLE_CYCLES) @(posedge reg_clk);
    $display("idle for %0d reg_clk cycles, smp_ready = %b", IDLE_CYCLES, smp_ready);

    // Read ITER
    read_register(ITER, value, acknowledged);
    $display("read ITER = %h, %s", value, acknowledged ? "acknowledged" : "not acknowledged");
    if (!acknowledged) begin
      $display("the register read did not complete within %0d cycles", ACCESS_LIMIT);
      failed++;
    end
    repeat (TAIL_CYCLES) @(posedge reg_clk);

    // Summarize
    foreach (samples[name]) begin
      $display("output %s: %0d samples, %0d unknown", name, samples[name], unknown.exists(name) ? unknown[name] : 0);
      if (unknown.exists(name)) begin
        failed++;
      end
    end
    if (!samples.exists("reg_rdata")) begin
      $display("reg_rdata was never sampled");
      failed++;
    end
    $display("xcheck finished: %0d failures", failed);
    if (failed != 0) begin
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
