// Window-store RAM wrapper

module det_sram_64x256 (
    input  wire         clk,
    input  wire         rst,
    input  wire         rd_en,
    input  wire [5:0]   rd_addr,
    output wire [255:0] rd_data,
    input  wire         wr_en,
    input  wire [5:0]   wr_addr,
    input  wire [255:0] wr_data
);

    wire [5:0] address = wr_en ? wr_addr : rd_addr;

    fakeram7_64x256 u_macro (
        .rd_out  (rd_data),
        .addr_in (address),
        .we_in   (wr_en),
        .wd_in   (wr_data),
        .clk     (clk),
        .ce_in   (rd_en | wr_en)
    );

    // Check the schedule
    always @(posedge clk) begin
        if (rst == 1'b0) begin
            assert (!(rd_en && wr_en)) else $error("%m: read and write in one cycle");
        end
    end

endmodule
