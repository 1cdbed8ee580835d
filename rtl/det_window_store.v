// Window store

module det_window_store #(
    parameter LANES = 4,
    parameter TAG_WIDTH = 15
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire                 row_mode,
    input  wire                 running,

    // forward results
    input  wire                 store_valid,
    input  wire [TAG_WIDTH-1:0] store_tag,
    input  wire [50*LANES-1:0]  store_word,

    // backward inputs
    output reg  [LANES-1:0]     bwd_valid,
    output reg                  bwd_first,
    output reg                  bwd_handoff,
    output reg  [TAG_WIDTH-1:0] bwd_tag,
    output reg  [50*LANES-1:0]  bwd_word
);

    localparam WIDTH = 50 * LANES;

    // Tag fields
    localparam TAG_COLUMN = 0;
    localparam TAG_STEP = 9;
    localparam TAG_SELECT = 12;
    localparam TAG_READ = 13;

    // Register the lane outputs. Reads count only while a segment is
    // detected, because the lane tags run without reset.
    reg                 store_valid_1;
    reg [TAG_WIDTH-1:0] store_tag_1;
    reg [WIDTH-1:0]     store_word_1;

    always @(posedge clk) begin
        if (rst) begin
            store_valid_1 <= 1'b0;
        end else begin
            store_valid_1 <= store_valid;
        end
    end

    always @(posedge clk) begin
        store_tag_1 <= store_tag;
    end

    wire store_clk;

    det_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (store_clk)
    );

    always @(posedge store_clk) begin
        store_word_1 <= store_word;
    end

    // Register the RAM requests. The forward writes one RAM while the
    // backward reads the other at the forward's offset from the slot start.
    wire [8:0] store_column = store_tag_1[TAG_STEP-1:TAG_COLUMN];
    wire [2:0] store_step = store_tag_1[TAG_SELECT-1:TAG_STEP];
    wire       store_select = store_tag_1[TAG_SELECT];
    wire       store_read = store_tag_1[TAG_READ] & running;

    reg [1:0]           write_enable_2;
    reg [1:0]           read_enable_2;
    reg [5:0]           write_address_2;
    reg [5:0]           read_address_2;
    reg [WIDTH-1:0]     write_data_2;
    reg [TAG_WIDTH-1:0] tag_2;

    always @(posedge clk) begin
        if (rst) begin
            write_enable_2 <= 2'b00;
            read_enable_2 <= 2'b00;
        end else begin
            write_enable_2 <= {store_valid_1 & store_select, store_valid_1 & ~store_select};
            read_enable_2 <= {store_read & ~store_select, store_read & store_select};
        end
    end

    always @(posedge clk) begin
        write_address_2 <= row_mode ? ~store_column[5:0] : {3'd0, store_step};
        read_address_2 <= row_mode ? store_column[5:0] : {3'd0, ~store_step};
        tag_2 <= store_tag_1;
    end

    wire write_clk;

    det_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (store_valid_1 | rst),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_data_2 <= store_word_1;
    end

    // Delay the tag with the read
    reg [1:0]           read_enable_3;
    reg                 read_4;
    reg [TAG_WIDTH-1:0] tag_3;
    reg [TAG_WIDTH-1:0] tag_4;

    always @(posedge clk) begin
        if (rst) begin
            read_enable_3 <= 2'b00;
            read_4 <= 1'b0;
        end else begin
            read_enable_3 <= read_enable_2;
            read_4 <= |read_enable_3;
        end
    end

    always @(posedge clk) begin
        tag_3 <= tag_2;
        tag_4 <= tag_3;
    end

    // Register every RAM output
    wire [2*WIDTH-1:0] ram_data_3;

    genvar ram;

    generate
        for (ram = 0; ram < 2; ram = ram + 1) begin : u_ram
            wire [255:0]    read_data;
            wire            output_clk;
            reg [WIDTH-1:0] read_data_3;

            det_sram_64x256 u_sram (
                .clk     (clk),
                .rst     (rst),
                .rd_en   (read_enable_2[ram]),
                .rd_addr (read_address_2),
                .rd_data (read_data),
                .wr_en   (write_enable_2[ram]),
                .wr_addr (write_address_2),
                .wr_data ({{(256-WIDTH){1'b0}}, write_data_2})
            );

            det_clock_gate u_output_gate (
                .clk         (clk),
                .enable      (read_enable_3[ram] | rst),
                .test_enable (test_enable),
                .gated_clk   (output_clk)
            );

            always @(posedge output_clk) begin
                read_data_3 <= read_data[WIDTH-1:0];
            end

            assign ram_data_3[WIDTH*ram +: WIDTH] = read_data_3;
        end
    endgenerate

    // Register the backward inputs
    wire [8:0] read_column = tag_4[TAG_STEP-1:TAG_COLUMN];
    wire [2:0] read_step = tag_4[TAG_SELECT-1:TAG_STEP];
    wire       read_ram = ~tag_4[TAG_SELECT];

    wire bwd_clk;

    det_clock_gate u_bwd_gate (
        .clk         (clk),
        .enable      (read_4 | rst),
        .test_enable (test_enable),
        .gated_clk   (bwd_clk)
    );

    always @(posedge bwd_clk) begin
        bwd_word <= read_ram ? ram_data_3[2*WIDTH-1:WIDTH] : ram_data_3[WIDTH-1:0];
    end

    wire [LANES-1:0] lane_used;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [9:0] lane_column = {1'b0, read_column} + lane;

            assign lane_used[lane] = row_mode ? LANES * read_step[1:0] + lane < 8 : ~lane_column[9];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            bwd_valid <= {LANES{1'b0}};
        end else begin
            bwd_valid <= read_4 ? lane_used : {LANES{1'b0}};
        end
    end

    always @(posedge clk) begin
        bwd_first <= row_mode ? read_column[5:0] == 6'd63 : read_step == 3'd0;
        bwd_handoff <= row_mode & read_column[8:6] != 3'd7;
        bwd_tag <= tag_4;
    end

endmodule
