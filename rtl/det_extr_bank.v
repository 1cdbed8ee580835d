// Extrinsic bank

module det_extr_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    // detection reads
    input  wire        read_fwd,
    input  wire [8:0]  read_fwd_column,
    input  wire        read_acq,
    input  wire [8:0]  read_acq_column,
    input  wire        read_prior,

    // drain reads
    input  wire        drain_read,
    input  wire [8:0]  drain_column,
    output wire [47:0] drain_data,
    output wire        drain_valid,

    // extrinsic writes
    input  wire        write_enable,
    input  wire [1:0]  write_ram,
    input  wire [6:0]  write_address,
    input  wire [47:0] write_data,
    input  wire [47:0] write_mask,
    input  wire        write_last,
    output reg         write_done,

    // bank-side mux outputs
    output reg  [47:0] fwd_priors,
    output reg  [47:0] acq_priors
);

    // Read column c from RAM c mod 4 at address c / 4
    wire [3:0] fwd_hit;
    wire [3:0] acq_hit;
    wire [3:0] drain_hit;

    genvar ram;

    generate
        for (ram = 0; ram < 4; ram = ram + 1) begin : g_request
            assign fwd_hit[ram] = read_fwd & read_prior & read_fwd_column[1:0] == ram;
            assign acq_hit[ram] = read_acq & read_prior & read_acq_column[1:0] == ram;
            assign drain_hit[ram] = drain_read & drain_column[1:0] == ram;
        end
    endgenerate

    reg [3:0]  read_enable_1;
    reg [27:0] read_address_1;

    always @(posedge clk) begin
        if (rst) begin
            read_enable_1 <= 4'd0;
        end else begin
            read_enable_1 <= fwd_hit | acq_hit | drain_hit;
        end
    end

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (fwd_hit[index]) begin
                read_address_1[7*index +: 7] <= read_fwd_column[8:2];
            end else if (acq_hit[index]) begin
                read_address_1[7*index +: 7] <= read_acq_column[8:2];
            end else begin
                read_address_1[7*index +: 7] <= drain_column[8:2];
            end
        end
    end

    // Register the write request
    reg [3:0]  write_enable_1;
    reg [6:0]  write_address_1;
    reg [47:0] write_data_1;
    reg [47:0] write_mask_1;

    always @(posedge clk) begin
        if (rst) begin
            write_enable_1 <= 4'd0;
            write_done <= 1'b0;
        end else begin
            write_enable_1[0] <= write_enable & write_ram == 2'd0;
            write_enable_1[1] <= write_enable & write_ram == 2'd1;
            write_enable_1[2] <= write_enable & write_ram == 2'd2;
            write_enable_1[3] <= write_enable & write_ram == 2'd3;
            write_done <= write_last;
        end
    end

    wire write_clk;

    det_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable | rst),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_address_1 <= write_address;
        write_data_1 <= write_data;
        write_mask_1 <= write_mask;
    end

    // Delay the mux selects with their reads
    reg       fwd_read_1;
    reg       acq_read_1;
    reg       prior_1;
    reg       drain_read_1;
    reg [1:0] fwd_select_1;
    reg [1:0] acq_select_1;
    reg [1:0] drain_select_1;
    reg [3:0] read_enable_2;
    reg       fwd_read_2;
    reg       acq_read_2;
    reg       prior_2;
    reg       drain_read_2;
    reg [1:0] fwd_select_2;
    reg [1:0] acq_select_2;
    reg [1:0] drain_select_2;
    reg       fwd_read_3;
    reg       acq_read_3;
    reg       prior_3;
    reg       drain_read_3;
    reg [1:0] fwd_select_3;
    reg [1:0] acq_select_3;
    reg [1:0] drain_select_3;

    always @(posedge clk) begin
        if (rst) begin
            fwd_read_1 <= 1'b0;
            acq_read_1 <= 1'b0;
            drain_read_1 <= 1'b0;
            read_enable_2 <= 4'd0;
            fwd_read_2 <= 1'b0;
            acq_read_2 <= 1'b0;
            drain_read_2 <= 1'b0;
            fwd_read_3 <= 1'b0;
            acq_read_3 <= 1'b0;
            drain_read_3 <= 1'b0;
        end else begin
            fwd_read_1 <= read_fwd;
            acq_read_1 <= read_acq;
            drain_read_1 <= drain_read;
            read_enable_2 <= read_enable_1;
            fwd_read_2 <= fwd_read_1;
            acq_read_2 <= acq_read_1;
            drain_read_2 <= drain_read_1;
            fwd_read_3 <= fwd_read_2;
            acq_read_3 <= acq_read_2;
            drain_read_3 <= drain_read_2;
        end
    end

    always @(posedge clk) begin
        prior_1 <= read_prior;
        fwd_select_1 <= read_fwd_column[1:0];
        acq_select_1 <= read_acq_column[1:0];
        drain_select_1 <= drain_column[1:0];
        prior_2 <= prior_1;
        fwd_select_2 <= fwd_select_1;
        acq_select_2 <= acq_select_1;
        drain_select_2 <= drain_select_1;
        prior_3 <= prior_2;
        fwd_select_3 <= fwd_select_2;
        acq_select_3 <= acq_select_2;
        drain_select_3 <= drain_select_2;
    end

    // Register every RAM output
    wire [191:0] ram_data_3;

    generate
        for (ram = 0; ram < 4; ram = ram + 1) begin : u_ram
            wire [63:0] read_data;
            wire        output_clk;
            reg  [47:0] read_data_3;

            // Leave bits 63 to 48 unwritten
            det_sram_128x64 u_sram (
                .clk     (clk),
                .rst     (rst),
                .rd_en   (read_enable_1[ram]),
                .rd_addr (read_address_1[7*ram +: 7]),
                .rd_data (read_data),
                .wr_en   (write_enable_1[ram]),
                .wr_addr (write_address_1),
                .wr_data ({16'd0, write_data_1}),
                .wr_mask ({16'd0, write_mask_1})
            );

            det_clock_gate u_output_gate (
                .clk         (clk),
                .enable      (read_enable_2[ram] | rst),
                .test_enable (test_enable),
                .gated_clk   (output_clk)
            );

            always @(posedge output_clk) begin
                read_data_3 <= read_data[47:0];
            end

            assign ram_data_3[48*ram +: 48] = read_data_3;
        end
    endgenerate

    // Select the priors, zero in the first row pass
    wire mux_clk;

    det_clock_gate u_mux_gate (
        .clk         (clk),
        .enable      (fwd_read_3 | acq_read_3 | rst),
        .test_enable (test_enable),
        .gated_clk   (mux_clk)
    );

    always @(posedge mux_clk) begin
        fwd_priors <= prior_3 ? ram_data_3[48*fwd_select_3 +: 48] : 48'd0;
        acq_priors <= prior_3 ? ram_data_3[48*acq_select_3 +: 48] : 48'd0;
    end

    // Select the drain word
    assign drain_data = ram_data_3[48*drain_select_3 +: 48];
    assign drain_valid = drain_read_3;

endmodule
