// Behavioural model of fakeregfile_128x64

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    integer word;

    // Start from random contents
    initial begin
        for (word = 0; word < 128; word = word + 1) begin
            memory[word] = {$urandom, $urandom};
        end
    end

    // Write the bits whose mask bit is 1
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read data follows the address by one clock; bits written at the same
    // address in the same cycle read as unknown
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
