// Galingale-DET four-detector cluster testbench

`timescale 1ns/1ps

module galingale_quad_tb;

  localparam int DETECTORS = 4;
  localparam int COLUMNS = 512;
  localparam int TRACKS = 8;
  localparam int CASE_SEGMENTS = 4;
  localparam int CASE_WORDS = CASE_SEGMENTS * COLUMNS;
  localparam int CASE_COUNT = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int FRAMES = 8;

  localparam int BASE = 0;
  localparam int ITERS = 1;
  localparam int EXTREME = 2;
  localparam int STAGING = 3;

  localparam int CTRL = 0;
  localparam int ITER = 1;
  localparam int DT_TAP0 = 2;
  localparam int CT_TAP2 = 7;
  localparam int STATUS = 8;
  localparam int REGISTERS = 16;

  // Cluster constants, as model/galingale_quad.py prints them
  localparam int RESET_EDGES = 2;
  localparam int SAMPLE_SLICE_CYCLES = 1;
  localparam int ACK_RISE_MIN = 4;
  localparam int ACK_FALL = 4;

  localparam logic [7:0] UNLOADED = 8'hA5;
  localparam logic [55:0] SETTING_D = 56'h03_20_30_10_30_10_08;
  localparam int STALL_LIMIT = 40000;
  localparam int RUN_LIMIT = 150000;
  localparam int ACCESS_LIMIT = 5000;
  localparam int READY_LIMIT = 200;
  localparam real STATUS_AGE_NS = 300.0;
  localparam int MISMATCH_LINES = 4;
  localparam int ERROR_LINES = 40;
  localparam int LIMIT_CYCLES = 7800;
  localparam int LLR_MIN = -31;

  // Design under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] smp_valid = '0;
  wire [3:0] smp_ready;
  logic [3:0] smp_first = '0;
  logic [255:0] smp_data = '0;
  wire [3:0] llr_valid;
  logic [3:0] llr_ready = '0;
  wire [3:0] llr_first;
  wire [3:0] llr_last;
  wire [191:0] llr_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  galingale_quad dut (
    .det0_smp_valid(smp_valid[0]),
    .det0_smp_ready(smp_ready[0]),
    .det0_smp_first(smp_first[0]),
    .det0_smp_data(smp_data[63:0]),
    .det1_smp_valid(smp_valid[1]),
    .det1_smp_ready(smp_ready[1]),
    .det1_smp_first(smp_first[1]),
    .det1_smp_data(smp_data[127:64]),
    .det2_smp_valid(smp_valid[2]),
    .det2_smp_ready(smp_ready[2]),
    .det2_smp_first(smp_first[2]),
    .det2_smp_data(smp_data[191:128]),
    .det3_smp_valid(smp_valid[3]),
    .det3_smp_ready(smp_ready[3]),
    .det3_smp_first(smp_first[3]),
    .det3_smp_data(smp_data[255:192]),
    .det0_llr_valid(llr_valid[0]),
    .det0_llr_ready(llr_ready[0]),
    .det0_llr_first(llr_first[0]),
    .det0_llr_last(llr_last[0]),
    .det0_llr_data(llr_data[47:0]),
    .det1_llr_valid(llr_valid[1]),
    .det1_llr_ready(llr_ready[1]),
    .det1_llr_first(llr_first[1]),
    .det1_llr_last(llr_last[1]),
    .det1_llr_data(llr_data[95:48]),
    .det2_llr_valid(llr_valid[2]),
    .det2_llr_ready(llr_ready[2]),
    .det2_llr_first(llr_first[2]),
    .det2_llr_last(llr_last[2]),
    .det2_llr_data(llr_data[143:96]),
    .det3_llr_valid(llr_valid[3]),
    .det3_llr_ready(llr_ready[3]),
    .det3_llr_first(llr_first[3]),
    .det3_llr_last(llr_last[3]),
    .det3_llr_data(llr_data[191:144]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  string case_dir = "tests/cases";
  real clk_period = 0.941;
  real reg_period = 4.0;
  int unsigned seed = 1;

  // Case data
  logic [71:0] sample_memory [0:CASE_COUNT*CASE_WORDS-1];
  logic [71:0] llr_memory [0:CASE_COUNT*CASE_WORDS-1];
  logic [71:0] setting_memory [0:CASE_COUNT*CASE_SEGMENTS-1];
  string case_names [0:CASE_COUNT-1] = '{"base", "iters", "extreme", "staging"};
  int case_segments [0:CASE_COUNT-1] = '{4, 4, 4, 3};

  // Bookkeeping
  int errors = 0;
  int unsigned rng_sample [DETECTORS] = '{32'h11, 32'h12, 32'h13, 32'h14};
  int unsigned rng_ready [DETECTORS] = '{32'h21, 32'h22, 32'h23, 32'h24};
  int unsigned rng_register = 32'h3;
  int cycle = 0;
  int last_progress = 0;
  logic tick = 1'b0;
  logic reg_tick = 1'b0;
  real tick_time = -1.0;
  real reg_tick_time = -1.0;

  // Core reset tracking
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_armed = 1'b0;
  bit core_cleared = 1'b0;
  int core_release_cycle = 0;
  bit waiting_for_ready [DETECTORS] = '{default: 1'b0};
  int core_resets = 0;

  // Sample side, one entry per detector
  int gap_percent = 0;
  int beat_case [DETECTORS] = '{default: -1};
  int beat_segment [DETECTORS] = '{default: -1};
  int beat_column [DETECTORS] = '{default: -1};
  int accepted_beats [DETECTORS] = '{default: 0};
  int dropped_beats [DETECTORS] = '{default: 0};
  bit rx_active [DETECTORS] = '{default: 1'b0};
  int rx_case [DETECTORS] = '{default: -1};
  int rx_segment [DETECTORS] = '{default: -1};
  int rx_column [DETECTORS] = '{default: 0};

  // LLR side, one entry per detector
  int expected_item [DETECTORS][QUEUE_DEPTH];
  int expected_head [DETECTORS] = '{default: 0};
  int expected_tail [DETECTORS] = '{default: 0};
  int llr_column [DETECTORS] = '{default: 0};
  int llr_beats [DETECTORS] = '{default: 0};
  int llr_ready_percent [DETECTORS] = '{default: 100};
  bit llr_ready_varies = 1'b0;
  logic [3:0] previous_llr_ready = '0;
  bit llr_hold [DETECTORS] = '{default: 1'b0};
  logic [49:0] held_beat [DETECTORS] = '{default: '0};
  bit idle_beat_reported [DETECTORS] = '{default: 1'b0};
  int segments_checked [DETECTORS] = '{default: 0};
  int frame_mismatches [DETECTORS] = '{default: 0};
  int frame_lines [DETECTORS] = '{default: 0};
  int frame_end_cycle [DETECTORS][FRAMES];
  int status_count [DETECTORS] = '{default: 0};
  real last_completion_time [DETECTORS] = '{default: -1000.0};
  real busy_change_time [DETECTORS] = '{default: 0.0};

  // Register port tracking
  int reg_reset_edges = 0;
  int reg_release_edges = 0;
  bit reg_armed = 1'b0;
  int request_high = 0;
  int request_low = 0;
  logic ack_before = 1'b0;
  bit request_before = 1'b0;
  bit request_write = 1'b0;
  bit ack_for_read = 1'b0;
  logic [15:0] held_rdata = '0;
  int acks_seen = 0;
  int ack_rise_cycle = 0;
  bit ack_rose_in_core_reset = 1'b0;
  int register_requests = 0;
  bit register_port_busy = 1'b0;
  int rise_shortest = 1000000;
  int rise_longest = 0;
  int falls_timed = 0;
  logic [15:0] staging [DETECTORS][REGISTERS];

  // Messages
  function automatic void note(input string message);
    $display("%11.3f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LINES)
      $display("%11.3f ns  ERROR %s", $realtime, message);
    else if (errors == ERROR_LINES + 1)
      $display("%11.3f ns  ERROR further errors not shown", $realtime);
  endfunction

  task automatic end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  task automatic abort(input string message);
    fail(message);
    end_run();
  endtask

  // Random streams
  function automatic int unsigned scramble(input int unsigned state);
    int unsigned value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned random_sample(input int detector);
    rng_sample[detector] = scramble(rng_sample[detector]);
    return rng_sample[detector];
  endfunction

  function automatic int unsigned random_ready(input int detector);
    rng_ready[detector] = scramble(rng_ready[detector]);
    return rng_ready[detector];
  endfunction

  function automatic int unsigned random_register();
    rng_register = scramble(rng_register);
    return rng_register;
  endfunction

  // Field helpers
  function automatic int sample_index(input int case_id, input int segment, input int column);
    return case_id * CASE_WORDS + segment * COLUMNS + column;
  endfunction

  function automatic logic [55:0] settings_of(input int case_id, input int segment);
    return setting_memory[case_id * CASE_SEGMENTS + segment][55:0];
  endfunction

  function automatic logic [15:0] setting_field(input logic [55:0] word, input int address);
    logic [7:0] tap;
    if (address == ITER)
      return {8'h00, word[55:48]};
    tap = word[47 - 8 * (address - DT_TAP0) -: 8];
    return {8'h00, tap};
  endfunction

  function automatic logic [5:0] port_address(input int detector, input int address);
    return 6'(detector * REGISTERS + address);
  endfunction

  function automatic string segment_name(input int case_id, input int segment);
    if (case_id < 0)
      return "filler";
    return $sformatf("%s %0d", case_names[case_id], segment);
  endfunction

  function automatic string settings_text(input logic [55:0] word);
    return $sformatf("iterations %0d, h (%0d, %0d, %0d), g (%0d, %0d, %0d)", word[55:48],
                     $signed(word[47:40]), $signed(word[39:32]), $signed(word[31:24]),
                     $signed(word[23:16]), $signed(word[15:8]), $signed(word[7:0]));
  endfunction

  function automatic int queued(input int detector);
    return expected_tail[detector] - expected_head[detector];
  endfunction

  // Case loading
  task automatic load_case(input int case_id);
    int first_word = case_id * CASE_WORDS;
    int words = case_segments[case_id] * COLUMNS;
    int short_words = 0;
    string stem = {case_dir, "/", case_names[case_id]};

    // Mark every word so that lines missing from a file show
    for (int index = 0; index < CASE_WORDS; index++) begin
      sample_memory[first_word + index] = {UNLOADED, 64'h0};
      llr_memory[first_word + index] = {UNLOADED, 64'h0};
    end
    for (int segment = 0; segment < CASE_SEGMENTS; segment++)
      setting_memory[case_id * CASE_SEGMENTS + segment] = {UNLOADED, 64'h0};

    $readmemh({stem, ".smp.hex"}, sample_memory, first_word, first_word + words - 1);
    $readmemh({stem, ".llr.hex"}, llr_memory, first_word, first_word + words - 1);
    $readmemh({stem, ".cfg.hex"}, setting_memory, case_id * CASE_SEGMENTS,
              case_id * CASE_SEGMENTS + case_segments[case_id] - 1);

    // Check that every expected line arrived
    for (int index = 0; index < words; index++)
      if (sample_memory[first_word + index][71:64] !== 8'h00 || llr_memory[first_word + index][71:48] !== 24'h0)
        short_words++;
    if (short_words != 0)
      abort($sformatf("case %s: %0d of %0d sample or LLR lines missing or malformed", case_names[case_id],
                      short_words, words));
    for (int segment = 0; segment < case_segments[case_id]; segment++) begin
      logic [71:0] word = setting_memory[case_id * CASE_SEGMENTS + segment];
      if (word[71:56] !== 16'h0 || word[55:48] < 1 || word[55:48] > 4)
        abort($sformatf("case %s: settings line %0d is %h", case_names[case_id], segment, word));
    end
    note($sformatf("case %s loaded: %0d segments", case_names[case_id], case_segments[case_id]));
  endtask

  // Clocks
  task automatic run_core_clock();
    int period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    real high = (period_ps / 2) / 1000.0;
    real low = (period_ps - period_ps / 2) / 1000.0;
    real strobe = high / 4.0;
    forever begin
      clk = 1'b1;
      #(strobe);
      tick = 1'b1;
      tick_time = $realtime;
      #(high - strobe);
      clk = 1'b0;
      tick = 1'b0;
      #(low);
    end
  endtask

  // Start reg_clk out of phase with clk, because the clocks are asynchronous
  task automatic run_register_clock();
    #(1.3);
    forever begin
      reg_clk = 1'b1;
      #(0.2);
      reg_tick = 1'b1;
      reg_tick_time = $realtime;
      #(reg_period / 2.0 - 0.2);
      reg_clk = 1'b0;
      reg_tick = 1'b0;
      #(reg_period / 2.0);
    end
  endtask

  // Drive inputs just after a rising edge and judge outputs at the falling
  // edge, so that both simulators see one order of events
  task automatic wait_tick();
    if ($realtime != tick_time)
      @(posedge tick);
  endtask

  task automatic wait_reg_tick();
    if ($realtime != reg_tick_time)
      @(posedge reg_tick);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge tick);
  endtask

  function automatic int reset_delay();
    return test_mode === 1'b1 ? 0 : RESET_EDGES;
  endfunction

  // Count reset edges
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= RESET_EDGES)
        core_armed = 1'b1;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_reset_edges++;
      reg_release_edges = 0;
      if (reg_reset_edges >= RESET_EDGES)
        reg_armed = 1'b1;
    end else begin
      reg_reset_edges = 0;
      if (reg_release_edges < 1000000)
        reg_release_edges++;
    end
  end

  // Core port monitor
  always @(negedge clk) begin
    for (int detector = 0; detector < DETECTORS; detector++)
      if (llr_ready_percent[detector] >= 100)
        llr_ready[detector] = 1'b1;
      else
        llr_ready[detector] = (random_ready(detector) % 100) < llr_ready_percent[detector];
    if (core_armed)
      observe_core();
    previous_llr_ready = llr_ready;
  end

  task automatic observe_core();
    bit quiet = (rst_n === 1'b0) ? (core_reset_edges >= reset_delay()) : (core_release_edges <= reset_delay());
    bit resetting = (rst_n === 1'b0) || (core_release_edges <= reset_delay());

    // Discard the model state once the reset has acted
    if (rst_n === 1'b0 && core_reset_edges >= reset_delay() && !core_cleared) begin
      for (int detector = 0; detector < DETECTORS; detector++)
        clear_detector(detector);
      core_cleared = 1'b1;
    end
    if (rst_n === 1'b1)
      core_cleared = 1'b0;

    for (int detector = 0; detector < DETECTORS; detector++)
      observe_detector(detector, quiet, resetting);

    // Watchdogs
    if (cycle - last_progress > STALL_LIMIT)
      abort($sformatf("watchdog: no transfer for %0d cycles", STALL_LIMIT));
    if (cycle > RUN_LIMIT)
      abort($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
  endtask

  task automatic observe_detector(input int detector, input bit quiet, input bit resetting);
    logic [49:0] beat = {llr_first[detector], llr_last[detector], llr_data[48*detector +: 48]};

    // Check port levels
    if (quiet) begin
      string moment = (rst_n === 1'b0) ? $sformatf("%0d edges after rst_n fell", core_reset_edges) :
                                          $sformatf("%0d edges after rst_n rose", core_release_edges);
      if (smp_ready[detector] !== 1'b0)
        fail($sformatf("det%0d_smp_ready is %b %s", detector, smp_ready[detector], moment));
      if (llr_valid[detector] !== 1'b0)
        fail($sformatf("det%0d_llr_valid is %b %s", detector, llr_valid[detector], moment));
    end else begin
      if (smp_ready[detector] !== 1'b0 && smp_ready[detector] !== 1'b1)
        fail($sformatf("det%0d_smp_ready is %b", detector, smp_ready[detector]));
      if (llr_valid[detector] !== 1'b0 && llr_valid[detector] !== 1'b1)
        fail($sformatf("det%0d_llr_valid is %b", detector, llr_valid[detector]));
    end

    // Check that the slice's ready rises one edge after its reset ends
    if (waiting_for_ready[detector] && rst_n === 1'b1 && smp_ready[detector] === 1'b1) begin
      note($sformatf("det%0d_smp_ready high %0d cycles after rst_n rose", detector, cycle - core_release_cycle));
      if (cycle - core_release_cycle != reset_delay() + SAMPLE_SLICE_CYCLES)
        fail($sformatf("det%0d_smp_ready rose %0d edges after rst_n, exactly %0d expected", detector,
                       cycle - core_release_cycle, reset_delay() + SAMPLE_SLICE_CYCLES));
      waiting_for_ready[detector] = 1'b0;
    end else if (waiting_for_ready[detector] && rst_n === 1'b1 && cycle - core_release_cycle > READY_LIMIT) begin
      fail($sformatf("det%0d_smp_ready still low %0d cycles after rst_n rose", detector, READY_LIMIT));
      waiting_for_ready[detector] = 1'b0;
    end

    // Check that an offered LLR beat holds until taken
    if (llr_hold[detector] && !resetting) begin
      if (llr_valid[detector] !== 1'b1)
        fail($sformatf("det%0d_llr_valid fell before column %0d was taken", detector, llr_column[detector]));
      else if (beat !== held_beat[detector])
        fail($sformatf("det%0d LLR beat of column %0d changed before it was taken", detector, llr_column[detector]));
    end

    // The slice keeps the drain's rate of one beat a cycle
    if (previous_llr_ready[detector] && llr_ready_percent[detector] >= 100 && llr_column[detector] > 0 &&
        !resetting && llr_valid[detector] !== 1'b1)
      fail($sformatf("det%0d LLR beats paused before column %0d with llr_ready high", detector,
                     llr_column[detector]));

    // Sample beat at the coming edge
    if (smp_valid[detector] === 1'b1 && smp_ready[detector] === 1'b1)
      accept_sample(detector);

    // LLR beat at the coming edge
    if (llr_valid[detector] === 1'b1 && queued(detector) == 0) begin
      if (!idle_beat_reported[detector])
        fail($sformatf("det%0d LLR beat offered with no complete segment outstanding", detector));
      idle_beat_reported[detector] = 1'b1;
    end else begin
      idle_beat_reported[detector] = 1'b0;
    end
    if (llr_valid[detector] === 1'b1 && llr_ready[detector] === 1'b1 && queued(detector) > 0)
      take_llr(detector);
    llr_hold[detector] = (llr_valid[detector] === 1'b1) && (llr_ready[detector] !== 1'b1);
    held_beat[detector] = beat;
  endtask

  task automatic clear_detector(input int detector);
    string partial = rx_active[detector] ? "a partial segment" : "no partial segment";
    if (core_resets > 0)
      note($sformatf("det%0d core reset acted: %0d complete segments, %0d LLR beats of a frame and %s discarded",
                   detector, queued(detector), llr_column[detector], partial));
    rx_active[detector] = 1'b0;
    expected_head[detector] = expected_tail[detector];
    llr_column[detector] = 0;
    llr_hold[detector] = 1'b0;
    frame_mismatches[detector] = 0;
    frame_lines[detector] = 0;
    status_count[detector] = 0;
    busy_change_time[detector] = $realtime;
  endtask

  task automatic accept_sample(input int detector);
    accepted_beats[detector]++;
    last_progress = cycle;
    if (smp_first[detector] === 1'b1) begin
      if (rx_active[detector])
        note($sformatf("det%0d smp_first in mid-segment: %s discarded after %0d beats", detector,
                       segment_name(rx_case[detector], rx_segment[detector]), rx_column[detector] + 1));
      if (beat_case[detector] < 0 || beat_column[detector] != 0)
        fail($sformatf("bench: det%0d smp_first sent on a beat that is not column 0", detector));
      rx_active[detector] = 1'b1;
      rx_case[detector] = beat_case[detector];
      rx_segment[detector] = beat_segment[detector];
      rx_column[detector] = 0;
      busy_change_time[detector] = $realtime;
      note($sformatf("det%0d segment started: %s", detector, segment_name(rx_case[detector], rx_segment[detector])));
      return;
    end
    if (!rx_active[detector]) begin
      dropped_beats[detector]++;
      return;
    end
    rx_column[detector]++;
    if (beat_case[detector] != rx_case[detector] || beat_segment[detector] != rx_segment[detector] ||
        beat_column[detector] != rx_column[detector])
      fail($sformatf("bench: det%0d beat stream is not one segment in column order", detector));
    if (rx_column[detector] == COLUMNS - 1) begin
      rx_active[detector] = 1'b0;
      if (queued(detector) >= QUEUE_DEPTH)
        abort($sformatf("bench: det%0d holds more than %0d segments", detector, QUEUE_DEPTH));
      expected_item[detector][expected_tail[detector] % QUEUE_DEPTH] =
        rx_case[detector] * CASE_SEGMENTS + rx_segment[detector];
      expected_tail[detector]++;
      busy_change_time[detector] = $realtime;
      note($sformatf("det%0d segment received: %s", detector, segment_name(rx_case[detector], rx_segment[detector])));
    end
  endtask

  // Compare one LLR beat in order against the next expected column
  task automatic take_llr(input int detector);
    int item = expected_item[detector][expected_head[detector] % QUEUE_DEPTH];
    int case_id = item / CASE_SEGMENTS;
    int segment = item % CASE_SEGMENTS;
    int column = llr_column[detector];
    logic [47:0] want = llr_memory[sample_index(case_id, segment, column)][47:0];
    logic [47:0] got = llr_data[48*detector +: 48];
    bit framing = llr_first[detector] === (column == 0) && llr_last[detector] === (column == COLUMNS - 1);
    last_progress = cycle;
    llr_beats[detector]++;

    if (!framing || got !== want)
      frame_mismatches[detector]++;
    if (!framing && frame_lines[detector] < MISMATCH_LINES) begin
      fail($sformatf("det%0d framing of %s column %0d: llr_first %b llr_last %b", detector,
                     segment_name(case_id, segment), column, llr_first[detector], llr_last[detector]));
      frame_lines[detector]++;
    end
    for (int track = 0; track < TRACKS; track++) begin
      if (got[6*track +: 6] !== want[6*track +: 6] && frame_lines[detector] < MISMATCH_LINES) begin
        fail($sformatf("det%0d mismatch %s column %0d track %0d: got %0d expected %0d", detector,
                       segment_name(case_id, segment), column, track, $signed(got[6*track +: 6]),
                       $signed(want[6*track +: 6])));
        frame_lines[detector]++;
      end
      if ($signed(got[6*track +: 6]) < LLR_MIN && frame_lines[detector] < MISMATCH_LINES) begin
        fail($sformatf("det%0d llr_data of %s column %0d track %0d is %0d", detector,
                       segment_name(case_id, segment), column, track, $signed(got[6*track +: 6])));
        frame_lines[detector]++;
      end
    end

    llr_column[detector]++;
    if (llr_column[detector] < COLUMNS)
      return;

    // Close the segment
    expected_head[detector]++;
    llr_column[detector] = 0;
    segments_checked[detector]++;
    if (segments_checked[detector] < FRAMES)
      frame_end_cycle[detector][segments_checked[detector]] = cycle + 1;
    status_count[detector]++;
    last_completion_time[detector] = $realtime;
    busy_change_time[detector] = $realtime;
    if (frame_mismatches[detector] == 0)
      note($sformatf("det%0d segment checked: %s, 512 columns match", detector, segment_name(case_id, segment)));
    else
      fail($sformatf("det%0d segment checked: %s, %0d columns differ", detector, segment_name(case_id, segment),
                     frame_mismatches[detector]));
    frame_mismatches[detector] = 0;
    frame_lines[detector] = 0;
    if (llr_ready_varies) begin
      case (random_ready(detector) % 4)
        0: llr_ready_percent[detector] = 10;
        1: llr_ready_percent[detector] = 40;
        2: llr_ready_percent[detector] = 70;
        default: llr_ready_percent[detector] = 95;
      endcase
    end
  endtask

  // Register port monitor
  always @(negedge reg_clk) begin
    if (reg_armed)
      observe_registers();
  end

  // The requester changes reg_req just after an edge, so request_high and
  // request_low count the edges at which the port has seen the level
  task automatic observe_registers();
    bit quiet = (reg_rst_n === 1'b0) ? (reg_reset_edges >= reset_delay()) : (reg_release_edges <= reset_delay());
    bit resetting = (reg_rst_n === 1'b0) || (reg_release_edges <= reset_delay());

    // Check the acknowledge level
    if (quiet) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b %0d edges after reg_rst_n %s", reg_ack,
                       reg_rst_n === 1'b0 ? reg_reset_edges : reg_release_edges,
                       reg_rst_n === 1'b0 ? "fell" : "rose"));
    end else if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      fail($sformatf("reg_ack is %b", reg_ack));
    end

    // Check the four-phase handshake and its latency at the cluster's port
    if (!resetting) begin
      if (reg_ack === 1'b1 && ack_before !== 1'b1) begin
        acks_seen++;
        last_progress = cycle;
        ack_rise_cycle = cycle;
        ack_rose_in_core_reset = (rst_n !== 1'b1);
        ack_for_read = !request_write;
        held_rdata = reg_rdata;
        if (!request_before) begin
          fail("reg_ack rose with reg_req low");
        end else begin
          if (request_high < ACK_RISE_MIN)
            fail($sformatf("reg_ack rose %0d edges after reg_req, %0d or more expected", request_high, ACK_RISE_MIN));
          if (request_high < rise_shortest)
            rise_shortest = request_high;
          if (request_high > rise_longest)
            rise_longest = request_high;
        end
      end else if (reg_ack === 1'b1 && ack_for_read && reg_rdata !== held_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      if (reg_ack === 1'b0 && ack_before === 1'b1) begin
        if (request_before)
          fail("reg_ack fell while reg_req was high");
        else if (request_low != ACK_FALL)
          fail($sformatf("reg_ack fell %0d edges after reg_req, exactly %0d expected", request_low, ACK_FALL));
        else
          falls_timed++;
      end
      if (reg_ack === 1'b1 && request_low == ACK_FALL + 1)
        fail($sformatf("reg_ack still high %0d edges after reg_req fell", request_low));
    end
    ack_before = reg_ack;

    // Count the edges at which the port sees the request level
    request_before = (reg_req === 1'b1);
    request_write = (reg_we === 1'b1);
    if (reg_rst_n === 1'b0 || reg_release_edges < reset_delay()) begin
      request_high = 0;
      request_low = 0;
    end else if (reg_req === 1'b1) begin
      request_high++;
      request_low = 0;
    end else begin
      request_low++;
      request_high = 0;
    end
  endtask

  // Register accesses
  task automatic finish_access(output logic [15:0] read_data);
    int waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(posedge reg_tick);
      waited++;
    end
    if (waited >= ACCESS_LIMIT)
      abort($sformatf("no reg_ack for address %0d within %0d cycles", reg_addr, ACCESS_LIMIT));
    read_data = reg_rdata;

    // Hold the request a few cycles now and then, so that an early fall shows
    if (random_register() % 4 == 0)
      repeat (1 + random_register() % 3) @(posedge reg_tick);

    // Release the request and scramble the fields, which need hold only while reg_req is high
    reg_req = 1'b0;
    reg_we = random_register() % 2;
    reg_addr = random_register() % 64;
    reg_wdata = random_register() % 65536;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(posedge reg_tick);
      waited++;
    end
    if (waited >= ACCESS_LIMIT)
      abort("reg_ack stayed high after reg_req fell");
  endtask

  task automatic register_access(input bit write, input int detector, input int address, input logic [15:0] data,
                                 output logic [15:0] read_data);
    while (register_port_busy)
      @(posedge reg_tick);
    register_port_busy = 1'b1;
    wait_reg_tick();
    reg_we = write;
    reg_addr = port_address(detector, address);
    reg_wdata = data;
    reg_req = 1'b1;
    register_requests++;
    finish_access(read_data);
    if (acks_seen != register_requests)
      fail($sformatf("%0d register requests but %0d acknowledges", register_requests, acks_seen));
    register_port_busy = 1'b0;
  endtask

  // Keep the staging model of every detector beside its writes
  task automatic reg_write(input int detector, input int address, input logic [15:0] data);
    logic [15:0] unused;
    register_access(1'b1, detector, address, data, unused);
    if (address == ITER && data[2:0] >= 1 && data[2:0] <= 4)
      staging[detector][ITER] = {13'h0, data[2:0]};
    else if (address >= DT_TAP0 && address <= CT_TAP2)
      staging[detector][address] = {8'h00, data[7:0]};
  endtask

  task automatic reg_read(input int detector, input int address, output logic [15:0] data);
    register_access(1'b0, detector, address, 16'h0000, data);
  endtask

  task automatic reg_expect(input int detector, input int address, input logic [15:0] want);
    logic [15:0] got;
    reg_read(detector, address, got);
    if (got !== want)
      fail($sformatf("det%0d register %0d reads %h, expected %h", detector, address, got, want));
  endtask

  // Read back every register of one detector against the model
  task automatic expect_registers(input int detector);
    reg_expect(detector, CTRL, 16'h0000);
    for (int address = ITER; address <= CT_TAP2; address++)
      reg_expect(detector, address, staging[detector][address]);
    for (int address = STATUS + 1; address < REGISTERS; address++)
      reg_expect(detector, address, 16'h0000);
  endtask

  task automatic reset_staging(input int detector);
    for (int address = 0; address < REGISTERS; address++)
      staging[detector][address] = 16'h0000;
    for (int address = ITER; address <= CT_TAP2; address++)
      staging[detector][address] = setting_field(SETTING_D, address);
  endtask

  // Check STATUS against the model, allowing for its transfer delay
  task automatic check_status(input int detector, input logic [15:0] value);
    int count = value[15:8];
    bit recent = ($realtime - last_completion_time[detector]) < STATUS_AGE_NS;
    bit steady = ($realtime - busy_change_time[detector]) >= STATUS_AGE_NS;
    note($sformatf("det%0d STATUS busy %b count %0d", detector, value[0], count));
    if (value[7:1] !== 7'h0)
      fail($sformatf("det%0d STATUS unused bits are %b", detector, value[7:1]));
    if (!(count == status_count[detector] % 256 || (recent && count == (status_count[detector] + 255) % 256)))
      fail($sformatf("det%0d STATUS count %0d, %0d segments completed", detector, count, status_count[detector]));
    if (steady && queued(detector) > 0 && value[0] !== 1'b1)
      fail($sformatf("det%0d STATUS busy is 0 with a segment outstanding", detector));
    if (steady && queued(detector) == 0 && !rx_active[detector] && value[0] !== 1'b0)
      fail($sformatf("det%0d STATUS busy is 1 with no segment outstanding", detector));
  endtask

  task automatic read_status(input int detector);
    logic [15:0] value;
    reg_read(detector, STATUS, value);
    check_status(detector, value);
  endtask

  // Write taps sign-extended so that the ignored upper byte is exercised
  task automatic program_settings(input int detector, input logic [55:0] word, input string label);
    reg_write(detector, ITER, setting_field(word, ITER));
    for (int address = DT_TAP0; address <= CT_TAP2; address++) begin
      logic [15:0] field = setting_field(word, address);
      reg_write(detector, address, {{8{field[7]}}, field[7:0]});
    end
    reg_write(detector, CTRL, 16'h0001);
    note($sformatf("det%0d settings of %s applied: %s", detector, label, settings_text(word)));
  endtask

  // Sample port driver
  task automatic drive_idle(input int detector);
    smp_valid[detector] = 1'b0;
    if (gap_percent > 0) begin
      smp_first[detector] = random_sample(detector) % 2;
      smp_data[64*detector +: 64] = {random_sample(detector), random_sample(detector)};
    end else begin
      smp_first[detector] = 1'b0;
    end
    beat_case[detector] = -1;
    beat_segment[detector] = -1;
    beat_column[detector] = -1;
  endtask

  task automatic send_beat(input int detector, input int case_id, input int segment, input int column,
                           input bit first);
    wait_tick();

    // Insert random gaps, now and then a long one
    if (gap_percent > 0 && random_sample(detector) % 100 == 0) begin
      drive_idle(detector);
      wait_cycles(20 + random_sample(detector) % 80);
    end
    while (gap_percent > 0 && random_sample(detector) % 100 < gap_percent) begin
      drive_idle(detector);
      @(posedge tick);
    end

    smp_valid[detector] = 1'b1;
    smp_first[detector] = first;
    if (case_id < 0)
      smp_data[64*detector +: 64] = {random_sample(detector), random_sample(detector)};
    else
      smp_data[64*detector +: 64] = sample_memory[sample_index(case_id, segment, column)][63:0];
    beat_case[detector] = case_id;
    beat_segment[detector] = segment;
    beat_column[detector] = column;
    while (smp_ready[detector] !== 1'b1)
      @(posedge tick);
    @(posedge tick);
    drive_idle(detector);
  endtask

  task automatic send_columns(input int detector, input int case_id, input int segment, input int first_column,
                              input int last_column);
    for (int column = first_column; column <= last_column; column++)
      send_beat(detector, case_id, segment, column, column == 0);
  endtask

  task automatic send_segment(input int detector, input int case_id, input int segment);
    send_columns(detector, case_id, segment, 0, COLUMNS - 1);
  endtask

  task automatic send_filler(input int detector, input int count);
    repeat (count)
      send_beat(detector, -1, -1, -1, 1'b0);
  endtask

  task automatic wait_drained(input int detector);
    while (queued(detector) != 0 || rx_active[detector] || llr_column[detector] != 0)
      @(posedge tick);
  endtask

  task automatic wait_all_drained();
    for (int detector = 0; detector < DETECTORS; detector++)
      wait_drained(detector);
    wait_cycles(200);
  endtask

  task automatic expect_checked(input int detector, input int count);
    if (segments_checked[detector] != count)
      fail($sformatf("det%0d: %0d segments checked, %0d expected", detector, segments_checked[detector], count));
  endtask

  // Check the beat counts at both ports of every slice
  task automatic expect_counts(input int detector, input int sample_beats, input int llr_wanted);
    if (accepted_beats[detector] - dropped_beats[detector] != sample_beats)
      fail($sformatf("det%0d: %0d sample beats in segments, %0d sent", detector,
                     accepted_beats[detector] - dropped_beats[detector], sample_beats));
    if (llr_beats[detector] != llr_wanted)
      fail($sformatf("det%0d: %0d LLR beats taken, %0d expected", detector, llr_beats[detector], llr_wanted));
    note($sformatf("det%0d: %0d sample beats and %0d LLR beats, each once and in order", detector,
                   accepted_beats[detector], llr_beats[detector]));
  endtask

  // Resets
  // Release the core after the register domain, as power-up requires
  task automatic start_up();
    fork
      begin
        repeat (8) @(posedge clk);
        wait (reg_rst_n === 1'b1);
        repeat (2) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge reg_clk);
        #(reg_period * 0.3);
        reg_rst_n = 1'b1;
      end
    join
    for (int detector = 0; detector < DETECTORS; detector++)
      reset_staging(detector);
    note("resets released");
  endtask

  task automatic pulse_core_reset(input real phase, input int cycles);
    @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b0;
    core_resets++;
    note($sformatf("rst_n low for %0d cycles, smp_valid %b smp_ready %b llr_valid %b", cycles, smp_valid,
                   smp_ready, llr_valid));
    repeat (cycles) @(posedge clk);
    #(clk_period * phase);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    for (int detector = 0; detector < DETECTORS; detector++)
      waiting_for_ready[detector] = 1'b1;
    note($sformatf("rst_n high, smp_valid %b smp_first %b", smp_valid, smp_first));
  endtask

  // Apply to one detector while the cores are held in reset
  task automatic apply_in_core_reset(input int detector, input int cycles);
    fork
      pulse_core_reset(0.3, cycles);
      begin
        wait (rst_n === 1'b0 && core_reset_edges >= RESET_EDGES);
        reg_write(detector, CTRL, 16'h0001);
        if (ack_rose_in_core_reset || ack_rise_cycle < core_release_cycle + RESET_EDGES)
          fail($sformatf("det%0d apply acknowledged before the core left reset", detector));
        else
          note($sformatf("det%0d apply acknowledged %0d cycles after rst_n rose", detector,
                         ack_rise_cycle - core_release_cycle));
      end
    join
  endtask

  // Runs
  // Detector k starts at segment first + k of the case, after k times the stagger
  task automatic stream(input int detector, input int case_id, input int first, input int count, input int delay);
    if (delay > 0)
      wait_cycles(delay);
    for (int index = 0; index < count; index++)
      send_segment(detector, case_id, (first + detector + index) % CASE_SEGMENTS);
  endtask

  task automatic stream_all(input int case_id, input int first, input int count, input int stagger);
    fork
      stream(0, case_id, first, count, 0);
      stream(1, case_id, first, count, stagger);
      stream(2, case_id, first, count, 2 * stagger);
      stream(3, case_id, first, count, 3 * stagger);
    join
  endtask

  task automatic run_workload();
    int figure = 0;
    int slowest = 0;
    load_case(BASE);
    start_up();
    for (int detector = 0; detector < DETECTORS; detector++)
      reg_expect(detector, ITER, 16'h0003);
    stream_all(BASE, 0, 4, 0);
    wait_all_drained();

    // Report the steady-state spacing of the last LLR beats of the slowest detector
    for (int detector = 0; detector < DETECTORS; detector++) begin
      int first_gap;
      int second_gap;
      expect_checked(detector, 4);
      expect_counts(detector, 4 * COLUMNS, 4 * COLUMNS);
      if (segments_checked[detector] < 4)
        continue;
      first_gap = frame_end_cycle[detector][3] - frame_end_cycle[detector][2];
      second_gap = frame_end_cycle[detector][4] - frame_end_cycle[detector][3];
      note($sformatf("det%0d cycles between last LLR beats: segments 2 to 3 %0d, 3 to 4 %0d", detector, first_gap,
                     second_gap));
      if (first_gap > figure) begin
        figure = first_gap;
        slowest = detector;
      end
      if (second_gap > figure) begin
        figure = second_gap;
        slowest = detector;
      end
    end
    if (figure == 0)
      return;
    $display("FIGURE segment_cycles %0d", figure);
    note($sformatf("slowest det%0d, %0.1f Mb/s a detector at %0.3f ns, limit %0d cycles", slowest,
                   4096.0 * 1000.0 / (figure * clk_period), clk_period, LIMIT_CYCLES));
    if (figure > LIMIT_CYCLES)
      fail($sformatf("segment_cycles %0d above the limit of %0d", figure, LIMIT_CYCLES));
  endtask

  task automatic run_stalls();
    load_case(BASE);
    gap_percent = 30;
    llr_ready_varies = 1'b1;
    for (int detector = 0; detector < DETECTORS; detector++)
      llr_ready_percent[detector] = 25 + 20 * detector;
    start_up();
    stream_all(BASE, 0, 3, 0);
    wait_all_drained();
    for (int detector = 0; detector < DETECTORS; detector++) begin
      expect_checked(detector, 3);
      expect_counts(detector, 3 * COLUMNS, 3 * COLUMNS);
    end
  endtask

  // Apply each segment's own settings ahead of its first beat
  task automatic stream_with_settings(input int detector, input int case_id, input int count);
    int segment;
    for (int index = 0; index < count; index++) begin
      segment = (detector + index) % case_segments[case_id];
      program_settings(detector, settings_of(case_id, segment), segment_name(case_id, segment));
      send_segment(detector, case_id, segment);
    end
  endtask

  task automatic run_extreme();
    load_case(EXTREME);
    start_up();
    fork
      stream_with_settings(0, EXTREME, 4);
      stream_with_settings(1, EXTREME, 4);
      stream_with_settings(2, EXTREME, 4);
      stream_with_settings(3, EXTREME, 4);
    join
    wait_all_drained();
    for (int detector = 0; detector < DETECTORS; detector++) begin
      expect_checked(detector, 4);
      expect_counts(detector, 4 * COLUMNS, 4 * COLUMNS);
    end
  endtask

  // Stage the target of segment 2 one register at a time while segments 0 and 1 stream, without apply
  task automatic stage_while_streaming(input int detector);
    logic [55:0] third = settings_of(STAGING, 2);
    bit first_writes_done = 1'b0;
    program_settings(detector, settings_of(STAGING, 0), segment_name(STAGING, 0));

    // Restart with smp_first on the beat where column 511 was due
    send_columns(detector, STAGING, 1, 0, COLUMNS - 2);

    fork
      begin
        send_segment(detector, STAGING, 0);
        wait (first_writes_done);
        send_segment(detector, STAGING, 1);
      end
      begin
        wait (rx_active[detector] && rx_segment[detector] == 0);
        for (int address = ITER; address <= DT_TAP0; address++) begin
          reg_write(detector, address, setting_field(third, address));
          reg_expect(detector, address, setting_field(third, address));
          wait_cycles(50);
        end
        first_writes_done = 1'b1;
        wait (rx_active[detector] && rx_segment[detector] == 1);
        for (int address = DT_TAP0 + 1; address <= CT_TAP2; address++) begin
          reg_write(detector, address, setting_field(third, address));
          reg_expect(detector, address, setting_field(third, address));
          wait_cycles(50);
        end
      end
    join
    note($sformatf("det%0d target staged without apply during segments 0 and 1", detector));

    reg_write(detector, CTRL, 16'h0001);
    note($sformatf("det%0d settings of %s applied: %s", detector, segment_name(STAGING, 2), settings_text(third)));
    send_segment(detector, STAGING, 2);
  endtask

  task automatic run_staging();
    load_case(STAGING);
    start_up();
    fork
      stage_while_streaming(0);
      stage_while_streaming(1);
      stage_while_streaming(2);
      stage_while_streaming(3);
    join
    wait_all_drained();
    for (int detector = 0; detector < DETECTORS; detector++) begin
      expect_checked(detector, 3);
      expect_counts(detector, 4 * COLUMNS - 1, 3 * COLUMNS);
    end
  endtask

  task automatic run_registers();
    logic [15:0] pattern;
    load_case(ITERS);
    start_up();
    wait_cycles(50);

    // Reset values at every detector
    for (int detector = 0; detector < DETECTORS; detector++) begin
      expect_registers(detector);
      reg_expect(detector, STATUS, 16'h0000);
    end

    // Write every register of one detector, then read it back and the other three
    for (int round = 0; round < 2; round++) begin
      for (int detector = 0; detector < DETECTORS; detector++) begin
        for (int address = ITER; address <= CT_TAP2; address++) begin
          pattern = address == ITER ? 16'(1 + (detector + round) % 4) : 16'(random_register() % 65536);
          reg_write(detector, address, pattern);
          reg_expect(detector, address, staging[detector][address]);
          for (int other = 0; other < DETECTORS; other++)
            if (other != detector)
              for (int check = ITER; check <= CT_TAP2; check++)
                reg_expect(other, check, staging[other][check]);
        end
        note($sformatf("det%0d registers written in round %0d, the other detectors unchanged", detector, round));
      end
    end

    // Write-only, read-only and unused addresses, and counts out of range
    for (int detector = 0; detector < DETECTORS; detector++) begin
      reg_write(detector, CTRL, 16'hfffe);
      reg_write(detector, STATUS, 16'hffff);
      for (int address = STATUS + 1; address < REGISTERS; address++)
        reg_write(detector, address, 16'hffff);
      reg_write(detector, ITER, 16'h0000);
      reg_write(detector, ITER, 16'h0005);
      for (int other = 0; other < DETECTORS; other++)
        expect_registers(other);
      reg_expect(detector, STATUS, 16'h0000);
    end
    note("writes to CTRL without apply, STATUS, unused addresses and counts out of range change nothing");

    // Give each detector its own settings, one detector at a time
    for (int detector = 0; detector < DETECTORS; detector++)
      program_settings(detector, settings_of(ITERS, detector), segment_name(ITERS, detector));
    for (int detector = 0; detector < DETECTORS; detector++)
      expect_registers(detector);
    stream_all(ITERS, 0, 1, 0);

    // Read STATUS while the segments are detected
    wait_cycles(400);
    for (int detector = 0; detector < DETECTORS; detector++)
      read_status(detector);
    wait_all_drained();
    wait_cycles(300);
    for (int detector = 0; detector < DETECTORS; detector++) begin
      expect_checked(detector, 1);
      expect_counts(detector, COLUMNS, COLUMNS);
      reg_expect(detector, STATUS, 16'h0100);
    end
    note($sformatf("reg_ack rose %0d to %0d edges after reg_req rose, and fell %0d edges after it fell in %0d accesses",
                   rise_shortest, rise_longest, ACK_FALL, falls_timed));
  endtask

  // Read DT_TAP0 of one detector and hold the request through a register reset
  task automatic held_register_reset(input int detector, input int cycles);
    logic [15:0] value;
    while (register_port_busy)
      @(posedge reg_tick);
    register_port_busy = 1'b1;
    wait_reg_tick();
    reg_we = 1'b0;
    reg_addr = port_address(detector, DT_TAP0);
    reg_req = 1'b1;
    register_requests++;
    while (reg_ack !== 1'b1)
      @(posedge reg_tick);
    if (reg_rdata !== staging[detector][DT_TAP0])
      fail($sformatf("det%0d DT_TAP0 reads %h before the register reset", detector, reg_rdata));
    @(negedge reg_clk);
    #(0.6);
    reg_rst_n = 1'b0;
    note($sformatf("reg_rst_n low for %0d cycles, reg_req %b reg_ack %b on a read of det%0d", cycles, reg_req, reg_ack,
                   detector));

    // Check that reg_ack holds through the first edge, since no synchronizer on the way acts before the second
    @(posedge reg_tick);
    if (test_mode === 1'b0 && reg_ack !== 1'b1)
      fail($sformatf("det%0d reg_ack is %b 1 edge after reg_rst_n fell, high until edge %0d expected", detector,
                     reg_ack, RESET_EDGES));
    repeat (cycles - 1) @(posedge reg_clk);
    #(2.6);
    reg_rst_n = 1'b1;
    for (int other = 0; other < DETECTORS; other++)
      reset_staging(other);
    note("reg_rst_n high with reg_req still high");

    // The held request is served again as a new one
    register_requests++;
    finish_access(value);
    if (value !== setting_field(SETTING_D, DT_TAP0))
      fail($sformatf("det%0d DT_TAP0 reads %h after the register reset, expected %h", detector, value,
                     setting_field(SETTING_D, DT_TAP0)));
    else
      note($sformatf("det%0d DT_TAP0 read again after the register reset: %h", detector, value));
    if (acks_seen != register_requests)
      fail($sformatf("%0d register requests but %0d acknowledges", register_requests, acks_seen));
    register_port_busy = 1'b0;
  endtask

  task automatic expect_new_segments(input int checked [DETECTORS], input int count, input string after);
    for (int detector = 0; detector < DETECTORS; detector++)
      if (segments_checked[detector] != checked[detector] + count)
        fail($sformatf("det%0d: %0d segments checked after the %s, %0d expected", detector,
                       segments_checked[detector] - checked[detector], after, count));
  endtask

  // Change test_mode only while both resets are held, so that the
  // synchronizers and the pins agree when the select moves
  task automatic change_test_mode(input logic mode);
    fork
      begin
        @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b0;
        core_resets++;
        repeat (4) @(posedge clk);
      end
      begin
        @(posedge reg_clk);
        #(reg_period * 0.3);
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
      end
    join
    test_mode = mode;
    note($sformatf("test_mode %b with both resets low", test_mode));
    fork
      begin
        repeat (4) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(reg_period * 0.3);
        reg_rst_n = 1'b1;
      end
    join
    for (int detector = 0; detector < DETECTORS; detector++)
      reset_staging(detector);
    note("resets released");
  endtask

  // Drop rst_n between edges with detector 0's ports both open. With
  // test_mode high the port gates take the reset from the pin.
  task automatic bypassed_core_reset(input int cycles);
    do
      @(posedge tick);
    while (smp_ready[0] !== 1'b1 || llr_valid[0] !== 1'b1);
    rst_n = 1'b0;
    core_resets++;
    note($sformatf("rst_n low for %0d cycles with test_mode %b, smp_ready %b llr_valid %b", cycles, test_mode,
                   smp_ready, llr_valid));
    #(clk_period * 0.25);
    if (smp_ready !== 4'b0000 || llr_valid !== 4'b0000)
      fail($sformatf("smp_ready %b llr_valid %b before the first edge after rst_n fell with test_mode high",
                     smp_ready, llr_valid));
    else
      note("smp_ready and llr_valid low before the first edge");
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    note("rst_n high");
  endtask

  // Drop reg_rst_n between edges while a read of detector 1 is acknowledged
  task automatic bypassed_register_reset(input int cycles);
    while (register_port_busy)
      @(posedge reg_tick);
    register_port_busy = 1'b1;
    wait_reg_tick();
    reg_we = 1'b0;
    reg_addr = port_address(1, DT_TAP0);
    reg_req = 1'b1;
    register_requests++;
    while (reg_ack !== 1'b1)
      @(posedge reg_tick);
    @(posedge reg_tick);
    reg_rst_n = 1'b0;
    note($sformatf("reg_rst_n low for %0d cycles with test_mode %b, reg_ack %b", cycles, test_mode, reg_ack));
    #(reg_period * 0.25);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b before the first edge after reg_rst_n fell with test_mode high", reg_ack));
    else
      note("reg_ack low before the first edge");
    @(posedge reg_tick);
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period * 0.3);
    reg_rst_n = 1'b1;
    for (int detector = 0; detector < DETECTORS; detector++)
      reset_staging(detector);
    note("reg_rst_n high");
    repeat (3) @(posedge reg_clk);
    register_port_busy = 1'b0;
  endtask

  task automatic run_resets();
    int checked [DETECTORS];
    int dropped [DETECTORS];
    load_case(BASE);
    load_case(ITERS);
    start_up();

    // Reset the cores while the detectors stand in different phases
    fork
      stream_all(BASE, 0, 2, 2200);
      begin
        while (segments_checked[0] != 0 || llr_column[0] < 300)
          @(posedge tick);
        pulse_core_reset(0.55, 10);
      end
    join
    wait_all_drained();
    note("streams around the core reset finished");

    // Send a clean segment to each detector
    checked = segments_checked;
    stream_all(BASE, 2, 1, 0);
    wait_all_drained();
    expect_new_segments(checked, 1, "core reset");
    for (int detector = 0; detector < DETECTORS; detector++)
      read_status(detector);

    // Reset the register domain while each detector receives a segment of its own settings
    for (int detector = 0; detector < DETECTORS; detector++)
      program_settings(detector, settings_of(ITERS, detector), segment_name(ITERS, detector));
    checked = segments_checked;
    fork
      stream_all(ITERS, 0, 1, 0);
      begin
        while (!rx_active[0] || rx_case[0] != ITERS || rx_column[0] < 250)
          @(posedge tick);
        held_register_reset(2, 4);
      end
    join
    for (int detector = 0; detector < DETECTORS; detector++)
      expect_registers(detector);

    note("every register back at its reset value");

    // Hold an acknowledged read of each other detector through a register reset
    for (int detector = 0; detector < DETECTORS; detector++)
      if (detector != 2)
        held_register_reset(detector, 4);

    // The reset values reach every core without an apply
    stream_all(BASE, 0, 1, 0);
    wait_all_drained();
    expect_new_segments(checked, 2, "register reset");

    // Reset both domains through the synchronizers' bypass while traffic runs
    change_test_mode(1'b1);
    fork
      stream_all(BASE, 1, 1, 0);
      begin
        bypassed_core_reset(6);
        bypassed_register_reset(4);
      end
    join
    change_test_mode(1'b0);
    for (int detector = 0; detector < DETECTORS; detector++)
      expect_registers(detector);

    // Apply to each detector in its own core reset, with smp_first left high on
    // the idle ports. The slices load it while they reset, so each detector
    // sees it on no beat as it leaves reset.
    wait_all_drained();
    smp_first = 4'b1111;
    for (int detector = 0; detector < DETECTORS; detector++)
      apply_in_core_reset(detector, 100);

    // Send more than a segment of beats without smp_first, which must all be dropped
    dropped = dropped_beats;
    fork
      send_filler(0, COLUMNS + 8);
      send_filler(1, COLUMNS + 8);
      send_filler(2, COLUMNS + 8);
      send_filler(3, COLUMNS + 8);
    join
    for (int detector = 0; detector < DETECTORS; detector++)
      note($sformatf("det%0d: %0d beats without smp_first sent after the core resets", detector,
                     dropped_beats[detector] - dropped[detector]));

    // Finish with a clean segment on every detector
    checked = segments_checked;
    stream_all(BASE, 3, 1, 0);
    wait_all_drained();
    expect_new_segments(checked, 1, "resets in test mode");
  endtask

  // Turn the RTL assertions on only once both resets have acted, because a
  // random start can trip them before
  task automatic enable_assertions();
    fork
      wait (core_reset_edges >= 4);
      wait (reg_reset_edges >= 4);
    join
    $asserton;
    note("assertions on");
  endtask

  // Run selection
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    rng_register = scramble(32'h9e3779b9 ^ (seed * 32'h85ebca6b)) | 1;
    for (int detector = 0; detector < DETECTORS; detector++) begin
      rng_sample[detector] = scramble(rng_register ^ (32'h6a09e667 + detector)) | 1;
      rng_ready[detector] = scramble(rng_sample[detector] ^ 32'hbb67ae85) | 1;
      for (int frame = 0; frame < FRAMES; frame++)
        frame_end_cycle[detector][frame] = 0;
      for (int index = 0; index < QUEUE_DEPTH; index++)
        expected_item[detector][index] = 0;
      reset_staging(detector);
    end
    $display("run %s, seed %0d, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, seed, clk_period,
             reg_period);

    fork
      run_core_clock();
      run_register_clock();
      enable_assertions();
    join_none

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "extreme": run_extreme();
      "staging": run_staging();
      "registers": run_registers();
      "resets": run_resets();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    end_run();
  end

endmodule
