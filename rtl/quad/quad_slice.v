// Two-entry valid/ready register slice of the four-detector cluster
//
// Data, valid and ready all leave from registers. The output register takes a
// beat whenever it is free or its beat transfers; a beat that arrives while
// the output stalls waits in the second entry, and ready falls until that
// entry has moved on. The slice so passes one beat a cycle with one cycle of
// latency, and loses or repeats none.

module quad_slice #(
    parameter WIDTH = 65
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             test_enable,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             output_valid;
    reg [WIDTH-1:0] output_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;
    reg             ready;

    wire accept = in_valid & ready;
    wire output_free = ~output_valid | out_ready;

    // The port gates use the synchronized reset, as in the block
    assign in_ready = ready & ~rst;
    assign out_valid = output_valid & ~rst;
    assign out_data = output_data;

    // Clock gates: the reset is ORed into every enable. With nothing offered or
    // held and ready high, all three stop.
    wire control_clk;
    wire output_clk;
    wire spare_clk;

    det_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (rst | in_valid | output_valid | spare_valid | ~ready),
        .test_enable (test_enable),
        .gated_clk   (control_clk)
    );

    // The data gates leave out_ready, which arrives late from the block or the
    // port, to the data's own multiplexers
    det_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (rst | spare_valid | accept),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    det_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (rst | accept),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    // Valid flags and ready
    always @(posedge control_clk) begin
        if (rst) begin
            output_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready <= 1'b0;
        end else if (output_free) begin
            output_valid <= spare_valid | accept;
            spare_valid <= 1'b0;
            ready <= 1'b1;
        end else if (accept) begin
            spare_valid <= 1'b1;
            ready <= 1'b0;
        end
    end

    // Output entry: the waiting beat first, since ready was low while it waited
    always @(posedge output_clk) begin
        if (!output_free) begin
            output_data <= output_data;
        end else if (spare_valid) begin
            output_data <= spare_data;
        end else begin
            output_data <= in_data;
        end
    end

    // Second entry, loaded with every accepted beat and used only when the output
    // stalled
    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule
