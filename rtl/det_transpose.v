// Transpose access network, lane side

module det_transpose #(
    parameter LANES = 4,
    parameter TAG_WIDTH = 15
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire                 row_mode,

    // bank-side mux outputs
    input  wire [63:0]          fwd_samples,
    input  wire [63:0]          acq_samples,
    input  wire [47:0]          fwd_priors,
    input  wire [47:0]          acq_priors,

    // lane-side controls
    input  wire [LANES-1:0]     ctl_fwd_valid,
    input  wire                 ctl_fwd_first,
    input  wire [LANES-1:0]     ctl_acq_valid,
    input  wire                 ctl_acq_first,
    input  wire                 ctl_acq_last,
    input  wire [1:0]           ctl_group,
    input  wire [2:0]           ctl_track,
    input  wire [LANES-1:0]     ctl_load,
    input  wire                 ctl_copy,
    input  wire [TAG_WIDTH-1:0] ctl_tag,

    // lane inputs
    output reg  [LANES-1:0]     fwd_valid,
    output reg                  fwd_first,
    output wire [8*LANES-1:0]   fwd_sample,
    output wire [6*LANES-1:0]   fwd_prior,
    output reg  [TAG_WIDTH-1:0] fwd_tag,
    output reg  [LANES-1:0]     acq_valid,
    output reg                  acq_first,
    output reg                  acq_last,
    output wire [8*LANES-1:0]   acq_sample,
    output wire [6*LANES-1:0]   acq_prior,

    // lane outputs
    input  wire [LANES-1:0]     ext_valid,
    input  wire [6*LANES-1:0]   ext_value,
    input  wire [TAG_WIDTH-1:0] ext_tag,

    // extrinsic write request
    output wire                 write_enable,
    output wire [1:0]           write_ram,
    output wire [6:0]           write_address,
    output wire [47:0]          write_data,
    output wire [47:0]          write_mask,
    output wire                 write_last
);

    // Tag fields
    localparam TAG_COLUMN = 0;
    localparam TAG_STEP = 9;
    localparam TAG_LAST = 14;

    // Register the common lane controls
    always @(posedge clk) begin
        if (rst) begin
            fwd_valid <= {LANES{1'b0}};
            acq_valid <= {LANES{1'b0}};
        end else begin
            fwd_valid <= ctl_fwd_valid;
            acq_valid <= ctl_acq_valid;
        end
    end

    always @(posedge clk) begin
        fwd_first <= ctl_fwd_first;
        acq_first <= ctl_acq_first;
        acq_last <= ctl_acq_last;
        fwd_tag <= ctl_tag;
    end

    // Copy every lane's next column at once
    wire copy_clk;

    det_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (ctl_copy | rst),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    genvar lane;
    genvar group;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            // Pick this lane's track of each group
            wire [31:0] row_fwd_samples;
            wire [23:0] row_fwd_priors;
            wire [31:0] row_acq_samples;
            wire [23:0] row_acq_priors;

            for (group = 0; group < 4; group = group + 1) begin : g_group
                if (LANES * group + lane < 8) begin : g_track
                    assign row_fwd_samples[8*group +: 8] = fwd_samples[8*(LANES*group+lane) +: 8];
                    assign row_fwd_priors[6*group +: 6] = fwd_priors[6*(LANES*group+lane) +: 6];
                    assign row_acq_samples[8*group +: 8] = acq_samples[8*(LANES*group+lane) +: 8];
                    assign row_acq_priors[6*group +: 6] = acq_priors[6*(LANES*group+lane) +: 6];
                end else begin : g_masked
                    assign row_fwd_samples[8*group +: 8] = 8'd0;
                    assign row_fwd_priors[6*group +: 6] = 6'd0;
                    assign row_acq_samples[8*group +: 8] = 8'd0;
                    assign row_acq_priors[6*group +: 6] = 6'd0;
                end
            end

            // Load the next column
            wire        next_clk;
            reg  [63:0] next_samples;
            reg  [47:0] next_priors;
            reg  [63:0] current_samples;
            reg  [47:0] current_priors;

            det_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (ctl_load[lane] | rst),
                .test_enable (test_enable),
                .gated_clk   (next_clk)
            );

            always @(posedge next_clk) begin
                next_samples <= fwd_samples;
                next_priors <= fwd_priors;
            end

            always @(posedge copy_clk) begin
                current_samples <= next_samples;
                current_priors <= next_priors;
            end

            // Register the lane inputs
            reg [7:0] fwd_sample_lane;
            reg [5:0] fwd_prior_lane;
            reg [7:0] acq_sample_lane;
            reg [5:0] acq_prior_lane;

            always @(posedge clk) begin
                if (row_mode) begin
                    fwd_sample_lane <= row_fwd_samples[8*ctl_group +: 8];
                    fwd_prior_lane <= row_fwd_priors[6*ctl_group +: 6];
                end else begin
                    fwd_sample_lane <= current_samples[8*ctl_track +: 8];
                    fwd_prior_lane <= current_priors[6*ctl_track +: 6];
                end
                acq_sample_lane <= row_acq_samples[8*ctl_group +: 8];
                acq_prior_lane <= row_acq_priors[6*ctl_group +: 6];
            end

            assign fwd_sample[8*lane +: 8] = fwd_sample_lane;
            assign fwd_prior[6*lane +: 6] = fwd_prior_lane;
            assign acq_sample[8*lane +: 8] = acq_sample_lane;
            assign acq_prior[6*lane +: 6] = acq_prior_lane;
        end
    endgenerate

    // Register the lane outputs
    reg [LANES-1:0]     ext_valid_1;
    reg [6*LANES-1:0]   ext_value_1;
    reg [TAG_WIDTH-1:0] ext_tag_1;

    always @(posedge clk) begin
        if (rst) begin
            ext_valid_1 <= {LANES{1'b0}};
        end else begin
            ext_valid_1 <= ext_valid;
        end
    end

    always @(posedge clk) begin
        ext_value_1 <= ext_value;
        ext_tag_1 <= ext_tag;
    end

    wire [8:0] ext_column = ext_tag_1[TAG_STEP-1:TAG_COLUMN];
    wire [2:0] ext_step = ext_tag_1[TAG_STEP+2:TAG_STEP];
    wire       ext_last = ext_tag_1[TAG_LAST];

    // Place each lane's value at its track in a row pass
    wire [47:0] row_data;
    wire [47:0] row_mask;

    genvar track;

    generate
        for (track = 0; track < 8; track = track + 1) begin : g_track
            localparam [1:0] GROUP = track / LANES;

            assign row_data[6*track +: 6] = ext_value_1[6*(track%LANES) +: 6];
            assign row_mask[6*track +: 6] = {6{ext_valid_1[track%LANES] & ext_step[1:0] == GROUP}};
        end
    endgenerate

    // Write a lane's column once track 0 has arrived. Lane l writes l cycles
    // later, from a history that keeps shifting, so that the lanes take turns
    // at the single write port.
    wire column_end = ~row_mode & ext_valid_1[0] & ext_step == 3'd7;

    reg [LANES-1:1] column_turn;
    reg [8:0]       column_base;
    reg             column_last;

    always @(posedge clk) begin
        if (rst) begin
            column_turn <= {(LANES-1){1'b0}};
        end else begin
            column_turn <= {column_turn[LANES-2:1], column_end};
        end
    end

    always @(posedge clk) begin
        if (column_end) begin
            column_base <= ext_column;
            column_last <= ext_last;
        end
    end

    wire history_clk;

    det_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (~row_mode & (ext_valid_1[0] | (|column_turn)) | rst),
        .test_enable (test_enable),
        .gated_clk   (history_clk)
    );

    wire [48*LANES-1:0] column_words;
    wire [10*LANES-1:0] column_numbers;
    wire [LANES-1:0]    column_writes;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_history
            if (lane == 0) begin : g_first
                reg [41:0] history;

                always @(posedge history_clk) begin
                    history <= {history[35:0], ext_value_1[5:0]};
                end

                assign column_words[47:0] = {history, ext_value_1[5:0]};
                assign column_numbers[9:0] = {1'b0, ext_column};
                assign column_writes[0] = column_end;
            end else begin : g_later
                reg [6*(lane+7)-1:0] history;

                always @(posedge history_clk) begin
                    history <= {history[6*(lane+6)-1:0], ext_value_1[6*lane +: 6]};
                end

                assign column_words[48*lane +: 48] = history[6*(lane+7)-1 : 6*(lane-1)];
                assign column_numbers[10*lane +: 10] = {1'b0, column_base} + lane;
                assign column_writes[lane] = column_turn[lane];
            end
        end
    endgenerate

    // Select the lane whose turn it is
    reg [47:0] column_word;
    reg [9:0]  column_number;

    integer index;

    always @(*) begin
        column_word = 48'd0;
        column_number = 10'd0;
        for (index = 0; index < LANES; index = index + 1) begin
            if (column_writes[index]) begin
                column_word = column_words[48*index +: 48];
                column_number = column_numbers[10*index +: 10];
            end
        end
    end

    wire column_write = |column_writes;
    wire column_done = column_writes[LANES-1] & column_last;

    // Merge the row and column requests
    assign write_enable = row_mode ? ext_valid_1[0] : column_write & ~column_number[9];
    assign write_ram = row_mode ? ext_column[1:0] : column_number[1:0];
    assign write_address = row_mode ? ext_column[8:2] : column_number[8:2];
    assign write_data = row_mode ? row_data : column_word;
    assign write_mask = row_mode ? row_mask : {48{1'b1}};
    assign write_last = row_mode ? ext_valid_1[0] & ext_last : column_done;

endmodule
