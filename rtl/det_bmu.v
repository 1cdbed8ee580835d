// Branch metric unit

module det_bmu #(
    parameter BACKWARD = 0
) (
    input  wire                          clk,
    input  wire [39:0]                   ideal,
    input  wire [7:0]                    sample,
    input  wire [5:0]                    prior,
    output reg  [47:0]                   branch_metric,
    output reg  [5:0]                    metric_prior,
    output reg  [55:0]                   gamma,
    output reg  [4*(7+BACKWARD)-1:0]     difference
);

    // Branch i carries the bits {b(k), b(k-1), b(k-2)} = i. The ideal input holds
    // branches 4 to 7, and branch i below 4 has the negated ideal of branch 7 - i.

    localparam DIFF_WIDTH = 7 + BACKWARD;

    // Tabulate floor(e*e/16) for e = -32 to 31, indexed by e in two's complement
    function [383:0] square_table;
        input dummy;
        integer index;
        integer error;
        integer square;
        begin
            for (index = 0; index < 64; index = index + 1) begin
                error = (index < 32) ? index : index - 64;
                square = error * error / 16;
                if (square > 63) begin
                    square = 63;
                end
                square_table[6*index +: 6] = square[5:0];
            end
        end
    endfunction

    localparam [383:0] SQUARE = square_table(1'b0);

    genvar i;
    genvar s;

    // Compute the error of each branch and look up its square
    wire [47:0] metric_next;

    generate
        for (i = 0; i < 8; i = i + 1) begin : branch
            localparam SLOT = (i >= 4) ? i - 4 : 3 - i;

            wire [9:0] level = ideal[10*SLOT +: 10];
            wire [9:0] sample_wide = {{2{sample[7]}}, sample};
            wire [9:0] error;

            if (i >= 4) begin : subtract
                assign error = sample_wide - level;
            end else begin : add
                assign error = sample_wide + level;
            end

            // Saturate every error outside -31 to 31
            wire upper_zero = (error[9:5] == 5'b00000);
            wire upper_ones = (error[9:5] == 5'b11111);
            wire in_range = upper_zero | (upper_ones & (error[4:0] != 5'b00000));

            assign metric_next[6*i +: 6] = in_range ? SQUARE[6*error[5:0] +: 6] : 6'd63;
        end
    endgenerate

    always @(posedge clk) begin
        branch_metric <= metric_next;
        metric_prior <= prior;
    end

    // Form the prior costs of b(k) = 1 and b(k) = 0
    wire [5:0] cost_one = metric_prior[5] ? 6'd0 : metric_prior;
    wire [5:0] cost_zero = metric_prior[5] ? 6'd0 - metric_prior : 6'd0;

    // Add the prior to each branch
    wire [55:0] gamma_next;

    generate
        for (i = 0; i < 8; i = i + 1) begin : cost
            wire [5:0] metric = branch_metric[6*i +: 6];
            wire [5:0] bonus = (i >= 4) ? cost_one : cost_zero;

            assign gamma_next[7*i +: 7] = {1'b0, metric} + {1'b0, bonus};
        end
    endgenerate

    // Form the compare differences
    wire [4*DIFF_WIDTH-1:0] difference_next;

    generate
        for (s = 0; s < 4; s = s + 1) begin : compare
            if (BACKWARD != 0) begin : backward
                wire [7:0] metric_zero = {2'b00, branch_metric[6*s +: 6]};
                wire [7:0] metric_one = {2'b00, branch_metric[6*(s+4) +: 6]};
                wire [7:0] prior_wide = {{2{metric_prior[5]}}, metric_prior};

                assign difference_next[DIFF_WIDTH*s +: DIFF_WIDTH] = metric_zero - metric_one - prior_wide;
            end else begin : forward
                wire [6:0] metric_first = {1'b0, branch_metric[6*(2*s) +: 6]};
                wire [6:0] metric_second = {1'b0, branch_metric[6*(2*s+1) +: 6]};

                assign difference_next[DIFF_WIDTH*s +: DIFF_WIDTH] = metric_first - metric_second;
            end
        end
    endgenerate

    always @(posedge clk) begin
        gamma <= gamma_next;
        difference <= difference_next;
    end

endmodule
