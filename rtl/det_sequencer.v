// Iteration sequencer

module det_sequencer #(
    parameter LANES = 4,
    parameter TAG_WIDTH = 15
) (
    input  wire                 clk,
    input  wire                 rst,

    // segment handshake
    input  wire [1:0]           pair_full,
    input  wire [50:0]          pair_settings,
    output reg                  detect_pair,
    output reg  [1:0]           release_pair,
    input  wire                 drain_reading,
    output reg                  drain_start,
    input  wire                 write_done,
    output reg                  running,

    // pass settings
    output reg                  row_mode,
    output reg                  final_pass,
    output reg  [7:0]           tap0,
    output reg  [7:0]           tap1,
    output reg  [7:0]           tap2,

    // bank reads
    output reg                  read_fwd,
    output reg  [8:0]           read_fwd_column,
    output reg                  read_acq,
    output reg  [8:0]           read_acq_column,
    output reg                  read_prior,
    output reg                  read_pair,

    // lane-side controls
    output reg  [LANES-1:0]     lane_fwd_valid,
    output reg                  lane_fwd_first,
    output reg  [LANES-1:0]     lane_acq_valid,
    output reg                  lane_acq_first,
    output reg                  lane_acq_last,
    output reg  [1:0]           lane_group,
    output reg  [2:0]           lane_track,
    output reg  [LANES-1:0]     lane_load,
    output reg                  lane_copy,
    output reg  [TAG_WIDTH-1:0] lane_tag
);

    localparam GROUPS = (8 + LANES - 1) / LANES;
    localparam [7:0] COLUMN_SLOTS = (512 + LANES - 1) / LANES;
    localparam [7:0] ROW_LAST_SLOT = 8 * GROUPS;
    localparam [7:0] COLUMN_LAST_SLOT = COLUMN_SLOTS + 8'd1;
    localparam [8:0] COLUMN_STEP = LANES;

    // The lane side runs this many cycles behind the bank reads
    localparam LANE_DELAY = 4;

    // Tag fields
    localparam TAG_COLUMN = 0;
    localparam TAG_STEP = 9;
    localparam TAG_SELECT = 12;
    localparam TAG_READ = 13;
    localparam TAG_LAST = 14;

    function track_exists;
        input [1:0] group;
        input integer lane;
        begin
            track_exists = LANES * group + lane < 8;
        end
    endfunction

    function [7:0] lane_columns;
        input integer lane;
        begin
            lane_columns = (512 - lane + LANES - 1) / LANES;
        end
    endfunction

    // Step through the passes
    reg [2:0] iteration;
    reg       zero_prior;

    wire [2:0] iteration_count = pair_settings[50:48];
    wire segment_start = ~running & ~drain_start & ~drain_reading & pair_full[detect_pair];
    wire pass_end = running & write_done;
    wire last_pass = ~row_mode & iteration == iteration_count;
    wire segment_end = pass_end & last_pass;
    wire pass_start = segment_start | pass_end & ~last_pass;
    wire next_row = segment_start | ~row_mode;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            detect_pair <= 1'b0;
            release_pair <= 2'b00;
            drain_start <= 1'b0;
            row_mode <= 1'b1;
            final_pass <= 1'b0;
        end else begin
            release_pair <= {segment_end & detect_pair, segment_end & ~detect_pair};
            drain_start <= segment_end;

            if (segment_start) begin
                running <= 1'b1;
            end else if (segment_end) begin
                running <= 1'b0;
                detect_pair <= ~detect_pair;
            end

            if (pass_start) begin
                row_mode <= next_row;
                final_pass <= ~next_row & iteration == iteration_count;
            end
        end
    end

    always @(posedge clk) begin
        if (segment_start) begin
            iteration <= 3'd1;
        end else if (pass_end & ~row_mode) begin
            iteration <= iteration + 3'd1;
        end

        if (pass_start) begin
            zero_prior <= segment_start;
            tap0 <= next_row ? pair_settings[47:40] : pair_settings[23:16];
            tap1 <= next_row ? pair_settings[39:32] : pair_settings[15:8];
            tap2 <= next_row ? pair_settings[31:24] : pair_settings[7:0];
        end
    end

    // Count slots for the bank reads and for the lane side
    wire [5:0] last_offset = row_mode ? 6'd63 : 6'd7;
    wire [7:0] last_slot = row_mode ? ROW_LAST_SLOT : COLUMN_LAST_SLOT;

    reg       issue_active;
    reg [7:0] issue_slot;
    reg [5:0] issue_offset;
    reg [8:0] issue_base;

    wire issue_slot_end = issue_offset == last_offset;

    always @(posedge clk) begin
        if (rst) begin
            issue_active <= 1'b0;
        end else if (pass_start) begin
            issue_active <= 1'b1;
        end else if (issue_slot_end & issue_slot == last_slot) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pass_start) begin
            issue_slot <= 8'd0;
            issue_offset <= 6'd0;
            issue_base <= 9'd0;
        end else if (issue_active & issue_slot_end) begin
            issue_slot <= issue_slot + 8'd1;
            issue_offset <= 6'd0;
            issue_base <= issue_base + COLUMN_STEP;
        end else if (issue_active) begin
            issue_offset <= issue_offset + 6'd1;
        end
    end

    reg [LANE_DELAY-1:0] lane_start_line;
    reg                  lane_active;
    reg [7:0]            lane_slot;
    reg [5:0]            lane_offset;
    reg [8:0]            lane_base;

    wire lane_start = lane_start_line[LANE_DELAY-1];
    wire lane_slot_end = lane_offset == last_offset;

    always @(posedge clk) begin
        if (rst) begin
            lane_start_line <= {LANE_DELAY{1'b0}};
            lane_active <= 1'b0;
        end else begin
            lane_start_line <= {lane_start_line[LANE_DELAY-2:0], pass_start};
            if (lane_start) begin
                lane_active <= 1'b1;
            end else if (lane_slot_end & lane_slot == last_slot) begin
                lane_active <= 1'b0;
            end
        end
    end

    // The lane base is the first column of the backward's slot in a column pass
    always @(posedge clk) begin
        if (lane_start) begin
            lane_slot <= 8'd0;
            lane_offset <= 6'd0;
            lane_base <= 9'd0;
        end else if (lane_active & lane_slot_end) begin
            lane_slot <= lane_slot + 8'd1;
            lane_offset <= 6'd0;
            if (lane_slot >= 8'd2) begin
                lane_base <= lane_base + COLUMN_STEP;
            end
        end else if (lane_active) begin
            lane_offset <= lane_offset + 6'd1;
        end
    end

    // Issue the forward and acquisition reads, or in a column pass each
    // lane's next column at its own offset
    wire [2:0] issue_window = issue_slot[2:0];
    wire       issue_forward = issue_active & issue_slot < ROW_LAST_SLOT;
    wire [9:0] load_column = {1'b0, issue_base} + {7'd0, issue_offset[2:0]};
    wire       issue_load = issue_active & issue_slot < COLUMN_SLOTS & issue_offset < COLUMN_STEP[5:0] & load_column < 10'd512;

    always @(posedge clk) begin
        if (rst) begin
            read_fwd <= 1'b0;
            read_acq <= 1'b0;
        end else begin
            read_fwd <= row_mode ? issue_forward : issue_load;
            read_acq <= row_mode & issue_forward & issue_window != 3'd7;
        end
    end

    always @(posedge clk) begin
        read_fwd_column <= row_mode ? {issue_window, issue_offset} : load_column[8:0];
        read_acq_column <= {issue_window + 3'd1, ~issue_offset};
        read_prior <= ~zero_prior;
        read_pair <= detect_pair;
    end

    // Decode the lane-side controls
    wire [7:0] back_slot = lane_slot - 8'd1;
    wire [1:0] forward_group = lane_slot[4:3];
    wire [2:0] forward_window = lane_slot[2:0];
    wire       lane_forward = lane_active & lane_slot < ROW_LAST_SLOT;

    wire [LANES-1:0] row_valid;
    wire [LANES-1:0] column_valid;
    wire [LANES-1:0] column_load;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            assign row_valid[lane] = lane_forward & track_exists(forward_group, lane);
            assign column_valid[lane] = lane_active & lane_slot != 8'd0 & back_slot < lane_columns(lane);
            assign column_load[lane] = lane_active & lane_slot < lane_columns(lane) & lane_offset == lane;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            lane_fwd_valid <= {LANES{1'b0}};
            lane_acq_valid <= {LANES{1'b0}};
            lane_load <= {LANES{1'b0}};
            lane_copy <= 1'b0;
        end else begin
            lane_fwd_valid <= row_mode ? row_valid : column_valid;
            lane_acq_valid <= row_mode & forward_window != 3'd7 ? row_valid : {LANES{1'b0}};
            lane_load <= row_mode ? {LANES{1'b0}} : column_load;
            lane_copy <= ~row_mode & lane_active & lane_slot < COLUMN_SLOTS & lane_offset == 6'd7;
        end
    end

    // Build the tag from the window-store step and the backward's column
    wire [TAG_WIDTH-1:0] row_tag;
    wire [TAG_WIDTH-1:0] column_tag;

    assign row_tag[TAG_STEP-1:TAG_COLUMN] = {back_slot[2:0], ~lane_offset};
    assign row_tag[TAG_SELECT-1:TAG_STEP] = {1'b0, back_slot[4:3]};
    assign row_tag[TAG_SELECT] = lane_slot[0];
    assign row_tag[TAG_READ] = lane_active & lane_slot != 8'd0;
    assign row_tag[TAG_LAST] = lane_active & lane_slot == ROW_LAST_SLOT & lane_offset == 6'd63;

    assign column_tag[TAG_STEP-1:TAG_COLUMN] = lane_base;
    assign column_tag[TAG_SELECT-1:TAG_STEP] = lane_offset[2:0];
    assign column_tag[TAG_SELECT] = ~lane_slot[0];
    assign column_tag[TAG_READ] = lane_active & lane_slot >= 8'd2;
    assign column_tag[TAG_LAST] = lane_active & lane_slot == COLUMN_LAST_SLOT & lane_offset == 6'd7;

    always @(posedge clk) begin
        lane_fwd_first <= lane_offset == 6'd0 & (~row_mode | forward_window == 3'd0);
        lane_acq_first <= lane_offset == 6'd0;
        lane_acq_last <= lane_offset == 6'd63;
        lane_group <= forward_group;
        lane_track <= lane_offset[2:0];
        lane_tag <= row_mode ? row_tag : column_tag;
    end

endmodule
