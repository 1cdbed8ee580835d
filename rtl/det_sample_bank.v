// Sample bank

module det_sample_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    // detection reads
    input  wire        read_fwd,
    input  wire [8:0]  read_fwd_column,
    input  wire        read_acq,
    input  wire [8:0]  read_acq_column,
    input  wire        read_pair,

    // packer writes
    input  wire        write_enable,
    input  wire        write_pair,
    input  wire [8:0]  write_column,
    input  wire [63:0] write_data,

    // bank-side mux outputs
    output reg  [63:0] fwd_samples,
    output reg  [63:0] acq_samples
);

    // Register the requests
    reg [3:0]  read_enable_1;
    reg [7:0]  read_address_even_1;
    reg [7:0]  read_address_odd_1;
    reg [3:0]  write_enable_1;
    reg [7:0]  write_address_1;
    reg [63:0] write_data_1;

    // Route each read by column parity, which the forward and the acquisition never share
    wire fwd_odd = read_fwd_column[0];
    wire acq_odd = read_acq_column[0];
    wire read_even = read_fwd & ~fwd_odd | read_acq & ~acq_odd;
    wire read_odd = read_fwd & fwd_odd | read_acq & acq_odd;

    always @(posedge clk) begin
        if (rst) begin
            read_enable_1 <= 4'd0;
            write_enable_1 <= 4'd0;
        end else begin
            read_enable_1 <= {read_odd & read_pair, read_even & read_pair, read_odd & ~read_pair, read_even & ~read_pair};
            write_enable_1[0] <= write_enable & ~write_pair & ~write_column[0];
            write_enable_1[1] <= write_enable & ~write_pair & write_column[0];
            write_enable_1[2] <= write_enable & write_pair & ~write_column[0];
            write_enable_1[3] <= write_enable & write_pair & write_column[0];
        end
    end

    always @(posedge clk) begin
        read_address_even_1 <= read_fwd & ~fwd_odd ? read_fwd_column[8:1] : read_acq_column[8:1];
        read_address_odd_1 <= read_fwd & fwd_odd ? read_fwd_column[8:1] : read_acq_column[8:1];
        write_address_1 <= write_column[8:1];
    end

    wire write_clk;

    det_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable | rst),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data_1 <= write_data;
    end

    // Delay the mux selects with their reads
    reg       fwd_read_1;
    reg       acq_read_1;
    reg [1:0] fwd_select_1;
    reg [1:0] acq_select_1;
    reg [3:0] read_enable_2;
    reg       fwd_read_2;
    reg       acq_read_2;
    reg [1:0] fwd_select_2;
    reg [1:0] acq_select_2;
    reg       fwd_read_3;
    reg       acq_read_3;
    reg [1:0] fwd_select_3;
    reg [1:0] acq_select_3;

    always @(posedge clk) begin
        if (rst) begin
            fwd_read_1 <= 1'b0;
            acq_read_1 <= 1'b0;
            read_enable_2 <= 4'd0;
            fwd_read_2 <= 1'b0;
            acq_read_2 <= 1'b0;
            fwd_read_3 <= 1'b0;
            acq_read_3 <= 1'b0;
        end else begin
            fwd_read_1 <= read_fwd;
            acq_read_1 <= read_acq;
            read_enable_2 <= read_enable_1;
            fwd_read_2 <= fwd_read_1;
            acq_read_2 <= acq_read_1;
            fwd_read_3 <= fwd_read_2;
            acq_read_3 <= acq_read_2;
        end
    end

    always @(posedge clk) begin
        fwd_select_1 <= {read_pair, fwd_odd};
        acq_select_1 <= {read_pair, acq_odd};
        fwd_select_2 <= fwd_select_1;
        acq_select_2 <= acq_select_1;
        fwd_select_3 <= fwd_select_2;
        acq_select_3 <= acq_select_2;
    end

    // Register every RAM output
    wire [255:0] ram_data_3;

    genvar ram;

    generate
        for (ram = 0; ram < 4; ram = ram + 1) begin : u_ram
            wire [63:0] read_data;
            wire        output_clk;
            reg  [63:0] read_data_3;

            det_sram_256x64 u_sram (
                .clk     (clk),
                .rst     (rst),
                .rd_en   (read_enable_1[ram]),
                .rd_addr (ram % 2 == 0 ? read_address_even_1 : read_address_odd_1),
                .rd_data (read_data),
                .wr_en   (write_enable_1[ram]),
                .wr_addr (write_address_1),
                .wr_data (write_data_1)
            );

            det_clock_gate u_output_gate (
                .clk         (clk),
                .enable      (read_enable_2[ram] | rst),
                .test_enable (test_enable),
                .gated_clk   (output_clk)
            );

            always @(posedge output_clk) begin
                read_data_3 <= read_data;
            end

            assign ram_data_3[64*ram +: 64] = read_data_3;
        end
    endgenerate

    // Select the forward and acquisition words
    wire mux_clk;

    det_clock_gate u_mux_gate (
        .clk         (clk),
        .enable      (fwd_read_3 | acq_read_3 | rst),
        .test_enable (test_enable),
        .gated_clk   (mux_clk)
    );

    always @(posedge mux_clk) begin
        fwd_samples <= ram_data_3[64*fwd_select_3 +: 64];
        acq_samples <= ram_data_3[64*acq_select_3 +: 64];
    end

endmodule
