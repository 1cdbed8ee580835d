// Behavioural model of fakeram_256x64

module fakeram_256x64 (
    output reg  [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [63:0] memory [0:255];

    integer word;

    // Start from random contents
    initial begin
        for (word = 0; word < 256; word = word + 1) begin
            memory[word] = {$urandom, $urandom};
        end
    end

    // Read data follows the address by one clock, and a write leaves it unknown
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= {64{1'bx}};
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
