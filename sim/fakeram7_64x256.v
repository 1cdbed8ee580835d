// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:63];

    integer word;

    // Start from random contents
    initial begin
        for (word = 0; word < 64; word = word + 1) begin
            memory[word] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
    end

    // Read data follows the address by one clock, and a write leaves it unknown
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= {256{1'bx}};
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
