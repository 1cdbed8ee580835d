// LLR and extrinsic unit

module det_llr (
    input  wire        clk,
    input  wire        final_pass,
    input  wire [35:0] forward_metric,
    input  wire [47:0] branch_metric,
    input  wire [5:0]  prior,
    input  wire [35:0] backward_metric,
    output reg  [5:0]  ext_value
);

    // The forward_metric input leads branch_metric and prior by two cycles,
    // and those lead backward_metric by one. The prior cancels from the
    // extrinsic, so the sums use branch metrics alone, and the output stage
    // adds the prior back for the output LLR.

    genvar p;
    genvar s;

    // Take forward metrics relative to state 0
    reg [26:0] forward_relative;

    wire [26:0] forward_relative_next;

    generate
        for (p = 1; p < 4; p = p + 1) begin : forward_state
            assign forward_relative_next[9*(p-1) +: 9] = forward_metric[9*p +: 9] - forward_metric[8:0];
        end
    endgenerate

    always @(posedge clk) begin
        forward_relative <= forward_relative_next;
    end

    // Wait for the branch metrics
    reg [26:0] forward_delayed;

    always @(posedge clk) begin
        forward_delayed <= forward_relative;
    end

    // Reduce the two branches into each state
    reg [39:0] merged;
    reg [5:0] prior_merged;

    wire [35:0] alpha = {forward_delayed, 9'd0};
    wire [39:0] merged_next;

    generate
        for (s = 0; s < 4; s = s + 1) begin : into_state
            localparam FIRST = 2 * (s % 2);
            localparam SECOND = 2 * (s % 2) + 1;

            wire [8:0] alpha_first = alpha[9*FIRST +: 9];
            wire [8:0] alpha_second = alpha[9*SECOND +: 9];
            wire [9:0] sum_first = {alpha_first[8], alpha_first} + {4'd0, branch_metric[6*(2*s) +: 6]};
            wire [9:0] sum_second = {alpha_second[8], alpha_second} + {4'd0, branch_metric[6*(2*s+1) +: 6]};
            wire [10:0] gap = {sum_first[9], sum_first} - {sum_second[9], sum_second};

            assign merged_next[10*s +: 10] = gap[10] ? sum_first : sum_second;
        end
    endgenerate

    always @(posedge clk) begin
        merged <= merged_next;
        prior_merged <= prior;
    end

    // Add backward metrics relative to state 0
    reg [42:0] total;
    reg [5:0] prior_total;

    wire [42:0] total_next;

    assign total_next[9:0] = merged[9:0];

    generate
        for (s = 1; s < 4; s = s + 1) begin : from_state
            wire [8:0] beta = backward_metric[9*s +: 9] - backward_metric[8:0];
            wire [9:0] merged_state = merged[10*s +: 10];

            assign total_next[11*s-1 +: 11] = {merged_state[9], merged_state} + {{2{beta[8]}}, beta};
        end
    endgenerate

    always @(posedge clk) begin
        total <= total_next;
        prior_total <= prior_merged;
    end

    // Subtract the b(k) = 0 minimum from the b(k) = 1 minimum
    reg [11:0] llr;
    reg [5:0] prior_llr;

    wire [11:0] total_zero = {{2{total[9]}}, total[9:0]};
    wire [11:0] total_one = {total[20], total[20:10]};
    wire [11:0] total_two = {total[31], total[31:21]};
    wire [11:0] total_three = {total[42], total[42:32]};

    // Form every difference while the compares run
    wire [11:0] two_zero = total_two - total_zero;
    wire [11:0] two_one = total_two - total_one;
    wire [11:0] three_zero = total_three - total_zero;
    wire [11:0] three_one = total_three - total_one;
    wire [11:0] gap_zero = total_zero - total_one;
    wire [11:0] gap_one = total_two - total_three;
    wire zero_smaller = gap_zero[11];
    wire two_smaller = gap_one[11];
    wire [11:0] from_two = zero_smaller ? two_zero : two_one;
    wire [11:0] from_three = zero_smaller ? three_zero : three_one;
    wire [11:0] llr_next = two_smaller ? from_two : from_three;

    always @(posedge clk) begin
        llr <= llr_next;
        prior_llr <= prior_total;
    end

    // Work on 7 bits, because every value outside -64 to 63 saturates
    wire in_scale = (llr[11:6] == 6'b000000) | (llr[11:6] == 6'b111111);
    wire [6:0] llr_small = llr[6:0];

    // Scale the extrinsic by 3/4 toward zero
    wire [8:0] triple = {{2{llr_small[6]}}, llr_small} + {llr_small[6], llr_small, 1'b0};
    wire [8:0] rounded = triple + {7'd0, {2{llr_small[6]}}};
    wire [7:0] scaled = {rounded[8], rounded[8:2]};

    // Add the prior back for the output LLR
    wire [7:0] posterior = {llr_small[6], llr_small} + {{2{prior_llr[5]}}, prior_llr};

    // Saturate to 6 bits
    wire [7:0] chosen = final_pass ? posterior : scaled;
    wire over_high = in_scale ? ~chosen[7] & (chosen[6] | chosen[5]) : ~llr[11];
    wire over_low = in_scale ? chosen[7] & ~(chosen[6] & chosen[5]) : llr[11];
    wire [5:0] ext_next = over_high ? 6'd31 : (over_low ? 6'd32 : chosen[5:0]);

    always @(posedge clk) begin
        ext_value <= ext_next;
    end

endmodule
