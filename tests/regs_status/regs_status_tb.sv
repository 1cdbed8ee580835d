// Status crossing across a core reset

`timescale 1ns/1ps

module regs_status_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real CORE_HIGH = 0.470;
  localparam real REG_PERIOD = 4.0;
  localparam real PHASE_STEP = 0.1;
  localparam real CLOSE_MARGIN = 0.1;

  // A capture through the acknowledge synchronizer comes at least two
  // register edges after the take that changed status_core
  localparam real SYNC_MARGIN = 2 * REG_PERIOD;
  localparam int PHASES = 40;
  localparam int FIRST_START = 1;
  localparam int LAST_START = 3;
  localparam int FIRST_LENGTH = 4;
  localparam int LAST_LENGTH = 12;
  localparam int RUNS = PHASES * (LAST_START - FIRST_START + 1) * (LAST_LENGTH - FIRST_LENGTH + 1);
  localparam logic [7:0] SEGMENTS = 8'hA5;

  // Limits of the waits, in cycles of their own clock
  localparam int ACK_CYCLES = 64;
  localparam int TAKE_CYCLES = 128;
  localparam int SETTINGS_CYCLES = 32;
  localparam int SETTLE_CYCLES = 48;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst = 1'b1;
  logic reg_rst = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [3:0] reg_addr = 4'd0;
  logic [15:0] reg_wdata = 16'd0;
  logic status_busy = 1'b0;
  logic segment_done = 1'b0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [50:0] settings;
  wire settings_valid;

  det_regs dut (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .status_busy    (status_busy),
    .segment_done   (segment_done),
    .settings       (settings),
    .settings_valid (settings_valid)
  );

  // Core clock
  always begin
    clk = 1'b1;
    #(CORE_HIGH);
    clk = 1'b0;
    #(CORE_PERIOD - CORE_HIGH);
  end

  // Register clock, stopped and started again on a new phase between runs
  real reg_rise;
  bit reg_clock_on = 1'b0;
  bit reg_clock_idle = 1'b1;
  event reg_clock_start;

  initial forever begin
    reg_clock_idle = 1'b1;
    @(reg_clock_start);
    reg_clock_idle = 1'b0;
    while (reg_clock_on) begin
      #(reg_rise - $realtime) reg_clk = 1'b1;
      #(REG_PERIOD / 2) reg_clk = 1'b0;
      reg_rise += REG_PERIOD;
    end
  end

  // Run state and totals
  string run_name;
  bit [511:0] held;
  bit run_loaded;
  bit run_violated;
  bit run_early;
  real run_closest;
  real run_closest_at;
  real core_changed = -1.0e9;
  real capture_time = -1.0e9;
  real closest = 1.0e9;
  string closest_name;
  int runs = 0;
  int captures = 0;
  int violation_runs = 0;
  int close_runs = 0;
  int early_runs = 0;
  int settings_errors = 0;
  int status_errors = 0;
  int protocol_errors = 0;

  function automatic void note_margin(input real margin);
    if (margin < run_closest) begin
      run_closest = margin;
      run_closest_at = capture_time;
    end
    if (margin < closest) begin
      closest = margin;
      closest_name = run_name;
    end
    if (margin < CORE_PERIOD)
      run_violated = 1'b1;
    if (margin < SYNC_MARGIN)
      run_early = 1'b1;
  endfunction

  function automatic void check_status(input logic [8:0] value, input string source);
    if ($isunknown(value)) begin
      status_errors++;
      $error("%s: %s reads %b", run_name, source, value);
    end else if (!held[value] && !(value == 9'd0 && !run_loaded)) begin
      status_errors++;
      $error("%s: %s reads count 0x%02h busy %0d, which status_core never held", run_name, source,
             value[8:1], value[0]);
    end
  endfunction

  // Record every value of status_core, and a change at the very time of a capture edge
  always @(dut.status_core) begin
    core_changed = $realtime;
    if (!$isunknown(dut.status_core))
      held[dut.status_core] = 1'b1;
    if ($realtime == capture_time)
      note_margin(0.0);
  end

  // Measure each capture edge of the register side
  always @(posedge reg_clk) begin
    if (reg_rst === 1'b0 && $isunknown(dut.taken)) begin
      protocol_errors++;
      $error("%s: taken is unknown at %0.3f ns", run_name, $realtime);
    end else if (reg_rst === 1'b0 && dut.taken === 1'b1) begin
      capture_time = $realtime;
      captures++;
      run_loaded = 1'b1;
      note_margin($realtime - core_changed);
    end
  end

`ifdef CHECK_RETAKE
  // Check that the core takes the held settings again only while it holds none,
  // that is once after a core reset within a transfer
  always @(posedge clk) begin
    if (dut.retake === 1'b1 && dut.settings_valid !== 1'b0) begin
      protocol_errors++;
      $error("%s: the core took the settings again while it held them, at %0.3f ns", run_name, $realtime);
    end
  end
`endif

  // Check the internal status whenever it changes
  always @(dut.status)
    if (reg_rst === 1'b0)
      check_status(dut.status, "status");

  // Make one four-phase access
  task automatic access(input logic write, input logic [3:0] address, input logic [15:0] data,
                        output logic [15:0] value, output bit done);
    int cycles = 0;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_CYCLES);
    done = reg_ack === 1'b1;
    value = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_CYCLES);
    done &= reg_ack === 1'b0;
    if (!done) begin
      protocol_errors++;
      $error("%s: access to address %0d not acknowledged in %0d cycles", run_name, address, ACK_CYCLES);
    end
  endtask

  task automatic write_register(input logic [3:0] address, input logic [15:0] data);
    logic [15:0] value;
    bit done;
    access(1'b1, address, data, value, done);
  endtask

  // Read STATUS through the port until told to stop
  bit reading;

  task automatic read_status_loop();
    logic [15:0] value;
    bit done;
    while (reading) begin
      access(1'b0, 4'd8, 16'd0, value, done);
      if (done) begin
        if (value[7:1] !== 7'd0) begin
          status_errors++;
          $error("%s: STATUS read 0x%04h has unused bits set", run_name, value);
        end
        check_status({value[15:8], value[0]}, "STATUS");
      end
    end
  endtask

  // Run one phase, reset start and reset length
  task automatic run_one(input int phase, input int start, input int length);
    real origin;
    int cycles;
    logic [2:0] iteration;
    logic [7:0] taps [6];
    logic [50:0] expected;

    $sformat(run_name, "phase %0.1f ns, reset after %0d edges for %0d", phase * PHASE_STEP, start, length);
    run_violated = 1'b0;
    run_early = 1'b0;
    run_closest = 1.0e9;
    run_loaded = 1'b0;

    // Assert both resets and stop the register clock
    if (reg_clock_on) begin
      @(posedge reg_clk);
      reg_rst <= 1'b1;
    end
    @(posedge clk);
    rst <= 1'b1;
    status_busy <= 1'b0;
    reg_clock_on = 1'b0;
    wait (reg_clock_idle);
    held = '0;
    if (!$isunknown(dut.status_core))
      held[dut.status_core] = 1'b1;

    // Start the register clock on this run's phase
    @(posedge clk);
    origin = $realtime;
    reg_rise = origin + REG_PERIOD + phase * PHASE_STEP;
    reg_clock_on = 1'b1;
    ->reg_clock_start;

    // Release the register domain first, then the core
    repeat (6) @(posedge reg_clk);
    reg_rst <= 1'b0;
    repeat (8) @(posedge clk);
    rst <= 1'b0;

    // Program and apply this run's settings
    iteration = 3'(1 + runs % 4);
    foreach (taps[k])
      taps[k] = 8'(runs * 37 + k * 59 + 11);
    write_register(4'd1, {13'd0, iteration});
    foreach (taps[k])
      write_register(4'(2 + k), {8'd0, taps[k]});
    write_register(4'd0, 16'd1);
    expected = {iteration, taps[0], taps[1], taps[2], taps[3], taps[4], taps[5]};
    if (dut.active !== expected) begin
      settings_errors++;
      $error("%s: active settings 0x%013h after apply, expected 0x%013h", run_name, dut.active, expected);
    end

    // Count the segments with the core busy
    @(posedge clk);
    status_busy <= 1'b1;
    segment_done <= 1'b1;
    repeat (SEGMENTS) @(posedge clk);
    segment_done <= 1'b0;

    // Wait for a take, which is clk edge 0
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (dut.take !== 1'b1 && cycles < TAKE_CYCLES);
    if (dut.take !== 1'b1 || dut.segment_count !== SEGMENTS) begin
      protocol_errors++;
      $error("%s: no take at count 0x%02h within %0d cycles", run_name, SEGMENTS, TAKE_CYCLES);
    end

    reading = 1'b1;
    fork
      read_status_loop();
      begin
        // Check the status loaded by the take
        @(posedge clk);
        if (dut.status_core !== {SEGMENTS, 1'b1}) begin
          protocol_errors++;
          $error("%s: status_core 0x%03h after the take, expected 0x%03h", run_name, dut.status_core,
                 {SEGMENTS, 1'b1});
        end

        // Reset the core
        repeat (start - 1) @(posedge clk);
        rst <= 1'b1;
        repeat (length) @(posedge clk);
        rst <= 1'b0;

        // Wait for the settings to transfer again
        cycles = 0;
        do begin
          @(posedge clk);
          cycles++;
        end while (settings_valid !== 1'b1 && cycles < SETTINGS_CYCLES);
        if (settings_valid !== 1'b1) begin
          settings_errors++;
          $error("%s: settings_valid still low %0d cycles after the reset", run_name, SETTINGS_CYCLES);
        end else if (settings !== dut.active || settings !== expected) begin
          settings_errors++;
          $error("%s: core settings 0x%013h, active 0x%013h, expected 0x%013h", run_name, settings,
                 dut.active, expected);
        end

        // Let the transfer loop settle
        repeat (SETTLE_CYCLES) @(posedge reg_clk);
        reading = 1'b0;
      end
    join

    // Check the status once the loop has settled
    if (dut.status !== {8'd0, 1'b1}) begin
      status_errors++;
      $error("%s: status 0x%03h after the reset, expected count 0 busy 1", run_name, dut.status);
    end

    runs++;
    if (run_early)
      early_runs++;
    if (run_violated) begin
      violation_runs++;
      if (run_closest < CLOSE_MARGIN)
        close_runs++;
      $error("%s: status_core changed %0.3f ns before the capture edge at %0.3f ns", run_name, run_closest,
             run_closest_at);
    end
  endtask

  // Stop a bench that hangs
  initial begin
    #(RUNS * 2000.0);
    $display("regs status: time-out after %0d of %0d runs", runs, RUNS);
    $display("BENCH FAIL");
    $fatal(1, "time-out");
  end

  // Sweep the phase, reset start and reset length
  initial begin
    int phase_runs;
    int phase_violations;

    $display("regs status: %0d runs, clk %0.3f ns, reg_clk %0.1f ns in %0d phases of %0.1f ns", RUNS, CORE_PERIOD,
             REG_PERIOD, PHASES, PHASE_STEP);
    repeat (2) @(posedge clk);
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_runs = runs;
      phase_violations = violation_runs;
      for (int start = FIRST_START; start <= LAST_START; start++)
        for (int length = FIRST_LENGTH; length <= LAST_LENGTH; length++)
          run_one(phase, start, length);
      $display("regs status: phase %0.1f ns, %0d runs, %0d with a violation, closest margin so far %0.3f ns",
               phase * PHASE_STEP, runs - phase_runs, violation_runs - phase_violations, closest);
    end

    $display("regs status: runs %0d, capture edges %0d", runs, captures);
    $display("regs status: violations %0d (under %0.3f ns), %0d of them within %0.3f ns", violation_runs,
             CORE_PERIOD, close_runs, CLOSE_MARGIN);
    $display("regs status: closest margin %0.3f ns (%s)", closest, closest_name);
    $display("regs status: runs with a capture under %0.1f ns after a change %0d (reported, not judged)",
             SYNC_MARGIN, early_runs);
    $display("regs status: settings errors %0d, status errors %0d, protocol errors %0d", settings_errors,
             status_errors, protocol_errors);
    if (runs == RUNS && captures > 0 && violation_runs == 0 && settings_errors == 0 && status_errors == 0 &&
        protocol_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "status crossing checks failed");
  end

endmodule
