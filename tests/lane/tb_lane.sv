// Lane unit testbench

module tb_lane;

    localparam TAG_WIDTH = 16;
    localparam MAX_CYCLES = 16384;
    localparam MAX_STEPS = 8192;
    localparam DRAIN_CYCLES = 32;
    localparam STORE_BASE = 128;

    // Hold the vectors and the window store
    reg [127:0] stimulus [0:MAX_CYCLES-1];
    reg [63:0] forward_table [0:MAX_STEPS-1];
    reg [7:0] backward_table [0:MAX_STEPS-1];
    reg [31:0] settings [0:4];
    reg [49:0] window_store [0:1023];
    reg forward_seen [0:MAX_STEPS-1];
    reg backward_seen [0:MAX_STEPS-1];
    reg [TAG_WIDTH:0] forward_history [0:MAX_CYCLES+DRAIN_CYCLES-1];
    reg [TAG_WIDTH:0] backward_history [0:MAX_CYCLES+DRAIN_CYCLES-1];

    integer cycle_count;
    integer forward_count;
    integer backward_count;
    integer store_latency;
    integer backward_latency;

    // Connect the lane
    reg clk;
    reg rst;
    reg [7:0] tap0;
    reg [7:0] tap1;
    reg [7:0] tap2;
    reg final_pass;
    reg fwd_valid;
    reg fwd_first;
    reg [7:0] fwd_sample;
    reg [5:0] fwd_prior;
    reg [TAG_WIDTH-1:0] fwd_tag;
    reg acq_valid;
    reg acq_first;
    reg acq_last;
    reg [7:0] acq_sample;
    reg [5:0] acq_prior;
    reg bwd_valid;
    reg bwd_first;
    reg bwd_handoff;
    reg [49:0] bwd_word;
    reg [TAG_WIDTH-1:0] bwd_tag;

    wire store_valid;
    wire [49:0] store_word;
    wire [TAG_WIDTH-1:0] store_tag;
    wire ext_valid;
    wire [5:0] ext_value;
    wire [TAG_WIDTH-1:0] ext_tag;

    det_lane #(
        .TAG_WIDTH (TAG_WIDTH)
    ) dut (
        .clk         (clk),
        .rst         (rst),
        .test_enable (1'b0),
        .tap0        (tap0),
        .tap1        (tap1),
        .tap2        (tap2),
        .final_pass  (final_pass),
        .fwd_valid   (fwd_valid),
        .fwd_first   (fwd_first),
        .fwd_sample  (fwd_sample),
        .fwd_prior   (fwd_prior),
        .fwd_tag     (fwd_tag),
        .store_valid (store_valid),
        .store_word  (store_word),
        .store_tag   (store_tag),
        .acq_valid   (acq_valid),
        .acq_first   (acq_first),
        .acq_last    (acq_last),
        .acq_sample  (acq_sample),
        .acq_prior   (acq_prior),
        .bwd_valid   (bwd_valid),
        .bwd_first   (bwd_first),
        .bwd_handoff (bwd_handoff),
        .bwd_word    (bwd_word),
        .bwd_tag     (bwd_tag),
        .ext_valid   (ext_valid),
        .ext_value   (ext_value),
        .ext_tag     (ext_tag)
    );

    initial begin
        clk = 1'b0;
        forever #1 clk = ~clk;
    end

    // Count the results
    integer passed;
    integer failed;
    integer cycle;
    integer index;
    integer scenario;
    reg [127:0] now;
    reg [127:0] next;
    reg [TAG_WIDTH:0] expected;

    task report_failure(input [8*64-1:0] what, input integer step, input [63:0] got, input [63:0] want);
        begin
            failed = failed + 1;
            if (failed <= 20) begin
                $display("FAIL cycle %0d: %0s step %0d: got %h, expected %h", cycle, what, step, got, want);
            end
        end
    endtask

    // Drive the inputs of one cycle from its stimulus word
    task drive(input [127:0] word);
        begin
            fwd_valid <= word[0];
            fwd_first <= word[1];
            fwd_sample <= word[9:2];
            fwd_prior <= word[15:10];
            fwd_tag <= word[31:16];
            acq_valid <= word[32];
            acq_first <= word[33];
            acq_last <= word[34];
            acq_sample <= word[42:35];
            acq_prior <= word[48:43];
            bwd_valid <= word[49];
            bwd_first <= word[50];
            bwd_handoff <= word[51];
            bwd_tag <= word[77:62];
            final_pass <= word[78];
            tap0 <= word[86:79];
            tap1 <= word[94:87];
            tap2 <= word[102:95];
        end
    endtask

    // Check the outputs of the cycle that ends at this edge
    task check_outputs;
        begin
            expected = (cycle >= store_latency) ? forward_history[cycle-store_latency] : {(TAG_WIDTH+1){1'b0}};
            if (store_valid !== expected[TAG_WIDTH] || (store_valid && store_tag !== expected[TAG_WIDTH-1:0])) begin
                report_failure("store timing", cycle, {store_valid, store_tag}, expected);
            end
            if (store_valid === 1'b1 && store_tag < forward_count) begin
                index = store_tag;
                forward_seen[index] = 1'b1;
                if (store_word === forward_table[index][49:0]) begin
                    passed = passed + 1;
                end else begin
                    report_failure("store word", index, store_word, forward_table[index][49:0]);
                end
            end

            expected = (cycle >= backward_latency) ? backward_history[cycle-backward_latency] : {(TAG_WIDTH+1){1'b0}};
            if (ext_valid !== expected[TAG_WIDTH] || (ext_valid && ext_tag !== expected[TAG_WIDTH-1:0])) begin
                report_failure("extrinsic timing", cycle, {ext_valid, ext_tag}, expected);
            end
            if (ext_valid === 1'b1 && ext_tag < backward_count) begin
                index = ext_tag;
                backward_seen[index] = 1'b1;
                if (ext_value === backward_table[index][5:0]) begin
                    passed = passed + 1;
                end else begin
                    report_failure("ext_value", index, ext_value, backward_table[index][5:0]);
                end
            end
        end
    endtask

    // Read the next backward word and write the store word. A read and a write
    // of one of the two 64-word RAMs in one cycle is a scheduling fault, because
    // the chip's window-store RAMs are single port. Tests with gaps use
    // addresses from 128 on, where no such RAM is modelled.
    task update_window_store;
        begin
            if (next[49] && store_valid === 1'b1 && next[61:52] < STORE_BASE && forward_table[store_tag][59:50] < STORE_BASE && next[58] == forward_table[store_tag][56]) begin
                report_failure("window store read and write", cycle, next[61:52], forward_table[store_tag][59:50]);
            end
            if (next[49]) begin
                bwd_word <= window_store[next[61:52]];
            end else begin
                bwd_word <= {50{1'bx}};
            end
            if (store_valid === 1'b1 && store_tag < forward_count) begin
                window_store[forward_table[store_tag][59:50]] = store_word;
            end
        end
    endtask

    // Load the vectors
    string folder;
    integer reset_cycles;
    reg running;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = ".";
        end
        $readmemh({folder, "/lane_settings.hex"}, settings);
        $readmemh({folder, "/lane_stimulus.hex"}, stimulus);
        $readmemh({folder, "/lane_forward.hex"}, forward_table);
        $readmemh({folder, "/lane_backward.hex"}, backward_table);
        cycle_count = settings[0];
        forward_count = settings[1];
        backward_count = settings[2];
        store_latency = settings[3];
        backward_latency = settings[4];
        $display("lane test: %0d cycles, %0d forward steps, %0d backward steps from %0s", cycle_count, forward_count, backward_count, folder);
        if (cycle_count > MAX_CYCLES || forward_count > MAX_STEPS || backward_count > MAX_STEPS || cycle_count == 0) begin
            $fatal(1, "vectors missing or too large for the testbench");
        end

        passed = 0;
        failed = 0;
        scenario = 0;
        for (index = 0; index < MAX_STEPS; index = index + 1) begin
            forward_seen[index] = 1'b0;
            backward_seen[index] = 1'b0;
        end
        reset_cycles = 0;
        running = 1'b0;
        cycle = 0;
        rst = 1'b1;
    end

    // Hold reset for five cycles with idle inputs, then drive cycle 0
    always @(posedge clk) begin
        if (!running) begin
            reset_cycles = reset_cycles + 1;
            drive(128'd0);
            bwd_word <= 50'd0;
            if (reset_cycles == 5) begin
                rst <= 1'b0;
                running <= 1'b1;
                apply(0);
            end
        end
    end

    // Check the cycle that ends at this edge and drive the next one
    always @(posedge clk) begin
        if (running) begin
            check_outputs;
            update_window_store;
            if (cycle + 1 < cycle_count + DRAIN_CYCLES) begin
                cycle = cycle + 1;
                apply(cycle);
            end else begin
                finish_test;
            end
        end
    end

    task apply(input integer number);
        begin
            now = (number < cycle_count) ? stimulus[number] : 128'd0;
            next = (number + 1 < cycle_count) ? stimulus[number+1] : 128'd0;
            drive(now);
            forward_history[number] = {now[0], now[31:16]};
            backward_history[number] = {now[49], now[77:62]};
            if (now[111:104] != scenario && now[111:104] != 0) begin
                scenario = now[111:104];
                $display("cycle %0d: scenario %0d, taps %0d %0d %0d, final_pass %0d, %0d passed, %0d failed so far", number, scenario, $signed(now[86:79]), $signed(now[94:87]), $signed(now[102:95]), now[78], passed, failed);
            end
        end
    endtask

    // Count the steps that never came out and report
    task finish_test;
        begin
            for (index = 0; index < forward_count; index = index + 1) begin
                if (!forward_seen[index]) begin
                    report_failure("missing store word", index, 0, 0);
                end
            end
            for (index = 0; index < backward_count; index = index + 1) begin
                if (!backward_seen[index]) begin
                    report_failure("missing extrinsic", index, 0, 0);
                end
            end
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0) begin
                $fatal(1, "lane test failed");
            end
            $finish;
        end
    endtask

endmodule
