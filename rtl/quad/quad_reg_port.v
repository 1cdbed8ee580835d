// Register port of the four-detector cluster
//
// The request and its fields are registered on the way in, and the
// acknowledge and read data on the way out. The registered request goes to the
// detector that reg_addr[5:4] selects, and the register address, write enable
// and write data go to all four. The requester holds the fields only while
// reg_req is high, and a detector lowers its acknowledge two reg_clk cycles
// after its request falls, so the answer is not selected by the address: the
// acknowledge is the OR of the four, and the read data the OR of each
// detector's read data gated by its own acknowledge.

module quad_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        test_enable,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [5:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output reg  [15:0] reg_rdata,
    output wire [3:0]  det_req,
    output reg         det_we,
    output reg  [3:0]  det_addr,
    output reg  [15:0] det_wdata,
    input  wire [3:0]  det_ack,
    input  wire [63:0] det_rdata
);

    reg       request;
    reg [1:0] select;
    reg       acknowledge;

    wire any_ack = |det_ack;
    wire [15:0] answer = (det_rdata[15:0] & {16{det_ack[0]}}) |
                         (det_rdata[31:16] & {16{det_ack[1]}}) |
                         (det_rdata[47:32] & {16{det_ack[2]}}) |
                         (det_rdata[63:48] & {16{det_ack[3]}});

    assign det_req = {4{request}} & (4'b0001 << select);

    // The port gate uses the synchronized reset, as in the block
    assign reg_ack = acknowledge & ~reg_rst;

    // Clock gates, with the reset ORed into every enable: the fields load while
    // the request is high, the request flag until it has fallen, and the answer
    // while any detector or the port acknowledges
    wire field_clk;
    wire request_clk;
    wire answer_clk;

    det_clock_gate u_field_gate (
        .clk         (reg_clk),
        .enable      (reg_rst | reg_req),
        .test_enable (test_enable),
        .gated_clk   (field_clk)
    );

    det_clock_gate u_request_gate (
        .clk         (reg_clk),
        .enable      (reg_rst | reg_req | request),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    det_clock_gate u_answer_gate (
        .clk         (reg_clk),
        .enable      (reg_rst | any_ack | acknowledge),
        .test_enable (test_enable),
        .gated_clk   (answer_clk)
    );

    always @(posedge field_clk) begin
        if (reg_rst) begin
            select <= 2'd0;
            det_we <= 1'b0;
            det_addr <= 4'd0;
            det_wdata <= 16'd0;
        end else begin
            select <= reg_addr[5:4];
            det_we <= reg_we;
            det_addr <= reg_addr[3:0];
            det_wdata <= reg_wdata;
        end
    end

    always @(posedge request_clk) begin
        if (reg_rst) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    always @(posedge answer_clk) begin
        if (reg_rst) begin
            acknowledge <= 1'b0;
            reg_rdata <= 16'd0;
        end else begin
            acknowledge <= any_ack;
            reg_rdata <= answer;
        end
    end

endmodule
