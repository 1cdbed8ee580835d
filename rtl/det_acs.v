// Add-compare-select recursion

module det_acs #(
    parameter BACKWARD = 0
) (
    input  wire                          clk,
    input  wire                          step,
    input  wire                          load,
    input  wire [35:0]                   start_metric,
    input  wire [55:0]                   gamma,
    input  wire [4*(7+BACKWARD)-1:0]     difference,
    output reg  [35:0]                   metric,
    output wire [35:0]                   survivor
);

    // The load input is raised one cycle ahead of the first step of a sequence.
    // It replaces the result of the step in flight, which no consumer reads, so
    // the start metrics never pass through the loop.

    localparam DIFF_WIDTH = 7 + BACKWARD;

    wire hold = load | ~step;
    wire [35:0] metric_next;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : state
            // Forward: state s from states 2*(s%2) and 2*(s%2)+1 over branches 2s and 2s+1.
            // Backward: state s from states s/2 and 2+s/2 over branches s and s+4.
            localparam FIRST = BACKWARD ? s / 2 : 2 * (s % 2);
            localparam SECOND = BACKWARD ? 2 + s / 2 : 2 * (s % 2) + 1;
            localparam BRANCH_FIRST = BACKWARD ? s : 2 * s;
            localparam BRANCH_SECOND = BACKWARD ? s + 4 : 2 * s + 1;

            wire [8:0] metric_first = metric[9*FIRST +: 9];
            wire [8:0] metric_second = metric[9*SECOND +: 9];
            wire [DIFF_WIDTH-1:0] branch_difference = difference[DIFF_WIDTH*s +: DIFF_WIDTH];
            wire [8:0] offset = {{(9-DIFF_WIDTH){branch_difference[DIFF_WIDTH-1]}}, branch_difference};

            // Compress first - second + offset to two rows
            wire [8:0] inverse = ~metric_second;
            wire [8:0] partial_sum = metric_first ^ inverse ^ offset;
            wire [7:0] partial_carry = (metric_first[7:0] & inverse[7:0]) | (metric_first[7:0] & offset[7:0]) | (inverse[7:0] & offset[7:0]);
            wire [8:0] distance = partial_sum + {partial_carry, 1'b1};
            wire first_wins = distance[8];

            // Add the branch costs in parallel with the compare
            wire [8:0] candidate_first = metric_first + {2'b00, gamma[7*BRANCH_FIRST +: 7]};
            wire [8:0] candidate_second = metric_second + {2'b00, gamma[7*BRANCH_SECOND +: 7]};

            // Apply hold and load ahead of the decision
            wire [8:0] kept = load ? start_metric[9*s +: 9] : metric[9*s +: 9];
            wire [8:0] option_first = hold ? kept : candidate_first;
            wire [8:0] option_second = hold ? kept : candidate_second;

            assign metric_next[9*s +: 9] = first_wins ? option_first : option_second;
            assign survivor[9*s +: 9] = first_wins ? candidate_first : candidate_second;
        end
    endgenerate

    always @(posedge clk) begin
        metric <= metric_next;
    end

endmodule
