// Detector lane

module det_lane #(
    parameter TAG_WIDTH = 16
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire [7:0]           tap0,
    input  wire [7:0]           tap1,
    input  wire [7:0]           tap2,
    input  wire                 final_pass,
    input  wire                 fwd_valid,
    input  wire                 fwd_first,
    input  wire [7:0]           fwd_sample,
    input  wire [5:0]           fwd_prior,
    input  wire [TAG_WIDTH-1:0] fwd_tag,
    output wire                 store_valid,
    output wire [49:0]          store_word,
    output wire [TAG_WIDTH-1:0] store_tag,
    input  wire                 acq_valid,
    input  wire                 acq_first,
    input  wire                 acq_last,
    input  wire [7:0]           acq_sample,
    input  wire [5:0]           acq_prior,
    input  wire                 bwd_valid,
    input  wire                 bwd_first,
    input  wire                 bwd_handoff,
    input  wire [49:0]          bwd_word,
    input  wire [TAG_WIDTH-1:0] bwd_tag,
    output wire                 ext_valid,
    output wire [5:0]           ext_value,
    output wire [TAG_WIDTH-1:0] ext_tag
);

    // The store word leaves 3 cycles after its forward step enters, and the
    // extrinsic 7 cycles after its backward step enters.
    localparam FWD_LATENCY = 3;
    localparam BWD_LATENCY = 7;

    // Delay the valid bits
    reg forward_valid_1;
    reg forward_valid_2;
    reg forward_valid_3;
    reg acquisition_valid_1;
    reg acquisition_valid_2;
    reg acquisition_valid_3;
    reg backward_valid_1;
    reg backward_valid_2;
    reg backward_valid_3;
    reg backward_valid_4;
    reg llr_valid_5;
    reg llr_valid_6;
    reg llr_valid_7;

    always @(posedge clk) begin
        if (rst) begin
            forward_valid_1 <= 1'b0;
            forward_valid_2 <= 1'b0;
            forward_valid_3 <= 1'b0;
            acquisition_valid_1 <= 1'b0;
            acquisition_valid_2 <= 1'b0;
            acquisition_valid_3 <= 1'b0;
            backward_valid_1 <= 1'b0;
            backward_valid_2 <= 1'b0;
            backward_valid_3 <= 1'b0;
            backward_valid_4 <= 1'b0;
            llr_valid_5 <= 1'b0;
            llr_valid_6 <= 1'b0;
            llr_valid_7 <= 1'b0;
        end else begin
            forward_valid_1 <= fwd_valid;
            forward_valid_2 <= forward_valid_1;
            forward_valid_3 <= forward_valid_2;
            acquisition_valid_1 <= acq_valid;
            acquisition_valid_2 <= acquisition_valid_1;
            acquisition_valid_3 <= acquisition_valid_2;
            backward_valid_1 <= bwd_valid;
            backward_valid_2 <= backward_valid_1;
            backward_valid_3 <= backward_valid_2;
            backward_valid_4 <= backward_valid_3;
            llr_valid_5 <= backward_valid_4;
            llr_valid_6 <= llr_valid_5;
            llr_valid_7 <= llr_valid_6;
        end
    end

    // Delay the tags
    reg [FWD_LATENCY*TAG_WIDTH-1:0] forward_tag_line;
    reg [BWD_LATENCY*TAG_WIDTH-1:0] backward_tag_line;

    always @(posedge clk) begin
        forward_tag_line <= {forward_tag_line[(FWD_LATENCY-1)*TAG_WIDTH-1:0], fwd_tag};
        backward_tag_line <= {backward_tag_line[(BWD_LATENCY-1)*TAG_WIDTH-1:0], bwd_tag};
    end

    assign store_tag = forward_tag_line[FWD_LATENCY*TAG_WIDTH-1 -: TAG_WIDTH];
    assign ext_tag = backward_tag_line[BWD_LATENCY*TAG_WIDTH-1 -: TAG_WIDTH];

    // Gate the clock of each recursion and the LLR unit
    wire forward_clk;
    wire acquisition_clk;
    wire backward_clk;
    wire llr_clk;

    wire forward_enable = rst | fwd_valid | forward_valid_1 | forward_valid_2 | forward_valid_3;
    wire acquisition_enable = rst | acq_valid | acquisition_valid_1 | acquisition_valid_2 | acquisition_valid_3;
    wire backward_enable = rst | bwd_valid | backward_valid_1 | backward_valid_2 | backward_valid_3 | backward_valid_4;
    wire llr_enable = rst | backward_valid_1 | backward_valid_2 | backward_valid_3 | backward_valid_4 | llr_valid_5 | llr_valid_6;

    det_clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (forward_enable),
        .test_enable (test_enable),
        .gated_clk   (forward_clk)
    );

    det_clock_gate u_acquisition_gate (
        .clk         (clk),
        .enable      (acquisition_enable),
        .test_enable (test_enable),
        .gated_clk   (acquisition_clk)
    );

    det_clock_gate u_backward_gate (
        .clk         (clk),
        .enable      (backward_enable),
        .test_enable (test_enable),
        .gated_clk   (backward_clk)
    );

    det_clock_gate u_llr_gate (
        .clk         (clk),
        .enable      (llr_enable),
        .test_enable (test_enable),
        .gated_clk   (llr_clk)
    );

    // Form the ideal values of branches 4 to 7
    wire [9:0] tap_zero = {{2{tap0[7]}}, tap0};
    wire [9:0] tap_one = {{2{tap1[7]}}, tap1};
    wire [9:0] tap_two = {{2{tap2[7]}}, tap2};
    wire [9:0] ideal_four = tap_zero - tap_one - tap_two;
    wire [9:0] ideal_five = tap_zero - tap_one + tap_two;
    wire [9:0] ideal_six = tap_zero + tap_one - tap_two;
    wire [9:0] ideal_seven = tap_zero + tap_one + tap_two;
    wire [39:0] ideal_next = {ideal_seven, ideal_six, ideal_five, ideal_four};

    // Load the ideal values on the forward clock, because every pass starts
    // with a forward step and the taps change only while the lane is empty.
    // The taps reach this register in one cycle, so a change in the cycle of
    // the first step of a pass is still seen by that step.
    reg [39:0] ideal;

    always @(posedge forward_clk) begin
        ideal <= ideal_next;
    end

    // Check that the other recursions see the current taps
    always @(posedge clk) begin
        if (acquisition_valid_1 | backward_valid_2) begin
            assert (ideal == ideal_next);
        end
    end

    // Run the forward recursion
    reg forward_first_1;
    reg [7:0] forward_sample_1;
    reg [5:0] forward_prior_1;
    reg forward_first_2;
    reg [7:0] forward_sample_2;
    reg [7:0] forward_sample_3;
    reg [5:0] forward_prior_3;

    wire [5:0] forward_prior_2;
    wire [55:0] forward_gamma;
    wire [27:0] forward_difference;
    wire [35:0] forward_metric;

    always @(posedge forward_clk) begin
        forward_first_1 <= fwd_first;
        forward_sample_1 <= fwd_sample;
        forward_prior_1 <= fwd_prior;
        forward_first_2 <= forward_first_1;
        forward_sample_2 <= forward_sample_1;
        forward_sample_3 <= forward_sample_2;
        forward_prior_3 <= forward_prior_2;
    end

    det_bmu #(
        .BACKWARD (0)
    ) u_forward_bmu (
        .clk           (forward_clk),
        .ideal         (ideal),
        .sample        (forward_sample_1),
        .prior         (forward_prior_1),
        .branch_metric (),
        .metric_prior  (forward_prior_2),
        .gamma         (forward_gamma),
        .difference    (forward_difference)
    );

    det_acs #(
        .BACKWARD (0)
    ) u_forward_acs (
        .clk          (forward_clk),
        .step         (forward_valid_3),
        .load         (forward_valid_2 & forward_first_2),
        .start_metric (36'd0),
        .gamma        (forward_gamma),
        .difference   (forward_difference),
        .metric       (forward_metric),
        .survivor     ()
    );

    assign store_valid = forward_valid_3;
    assign store_word = {forward_prior_3, forward_sample_3, forward_metric};

    // Run the acquisition recursion
    reg acquisition_first_1;
    reg acquisition_last_1;
    reg [7:0] acquisition_sample_1;
    reg [5:0] acquisition_prior_1;
    reg acquisition_first_2;
    reg acquisition_last_2;
    reg acquisition_last_3;

    wire [55:0] acquisition_gamma;
    wire [31:0] acquisition_difference;
    wire [35:0] acquisition_survivor;

    always @(posedge acquisition_clk) begin
        acquisition_first_1 <= acq_first;
        acquisition_last_1 <= acq_last;
        acquisition_sample_1 <= acq_sample;
        acquisition_prior_1 <= acq_prior;
        acquisition_first_2 <= acquisition_first_1;
        acquisition_last_2 <= acquisition_last_1;
        acquisition_last_3 <= acquisition_last_2;
    end

    det_bmu #(
        .BACKWARD (1)
    ) u_acquisition_bmu (
        .clk           (acquisition_clk),
        .ideal         (ideal),
        .sample        (acquisition_sample_1),
        .prior         (acquisition_prior_1),
        .branch_metric (),
        .metric_prior  (),
        .gamma         (acquisition_gamma),
        .difference    (acquisition_difference)
    );

    det_acs #(
        .BACKWARD (1)
    ) u_acquisition_acs (
        .clk          (acquisition_clk),
        .step         (acquisition_valid_3),
        .load         (acquisition_valid_2 & acquisition_first_2),
        .start_metric (36'd0),
        .gamma        (acquisition_gamma),
        .difference   (acquisition_difference),
        .metric       (),
        .survivor     (acquisition_survivor)
    );

    // Hold the result of the last acquisition step for the backward
    reg [35:0] handoff;

    always @(posedge acquisition_clk) begin
        if (acquisition_valid_3 & acquisition_last_3) begin
            handoff <= acquisition_survivor;
        end
    end

    // Run the backward recursion
    reg backward_first_1;
    reg backward_handoff_1;
    reg [49:0] backward_word_1;
    reg backward_first_2;
    reg backward_handoff_2;
    reg [7:0] backward_sample_2;
    reg [5:0] backward_prior_2;
    reg backward_first_3;
    reg backward_handoff_3;

    wire [47:0] backward_branch_metric;
    wire [5:0] backward_prior_3;
    wire [55:0] backward_gamma;
    wire [31:0] backward_difference;
    wire [35:0] backward_metric;

    always @(posedge backward_clk) begin
        backward_first_1 <= bwd_first;
        backward_handoff_1 <= bwd_handoff;
        backward_word_1 <= bwd_word;
        backward_first_2 <= backward_first_1;
        backward_handoff_2 <= backward_handoff_1;
        backward_sample_2 <= backward_word_1[43:36];
        backward_prior_2 <= backward_word_1[49:44];
        backward_first_3 <= backward_first_2;
        backward_handoff_3 <= backward_handoff_2;
    end

    det_bmu #(
        .BACKWARD (1)
    ) u_backward_bmu (
        .clk           (backward_clk),
        .ideal         (ideal),
        .sample        (backward_sample_2),
        .prior         (backward_prior_2),
        .branch_metric (backward_branch_metric),
        .metric_prior  (backward_prior_3),
        .gamma         (backward_gamma),
        .difference    (backward_difference)
    );

    // The backward runs one stage deeper than the acquisition, so the handoff
    // register is loaded by the time a backward one cycle behind reads it.
    wire [35:0] backward_start = backward_handoff_3 ? handoff : 36'd0;

    det_acs #(
        .BACKWARD (1)
    ) u_backward_acs (
        .clk          (backward_clk),
        .step         (backward_valid_4),
        .load         (backward_valid_3 & backward_first_3),
        .start_metric (backward_start),
        .gamma        (backward_gamma),
        .difference   (backward_difference),
        .metric       (backward_metric),
        .survivor     ()
    );

    // Compute the LLR and the extrinsic
    det_llr u_llr (
        .clk             (llr_clk),
        .final_pass      (final_pass),
        .forward_metric  (backward_word_1[35:0]),
        .branch_metric   (backward_branch_metric),
        .prior           (backward_prior_3),
        .backward_metric (backward_metric),
        .ext_value       (ext_value)
    );

    assign ext_valid = llr_valid_7;

endmodule
