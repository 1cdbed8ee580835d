// Input packer

module det_packer (
    input  wire        clk,
    input  wire        rst,

    // sample port
    input  wire        smp_valid,
    input  wire        smp_first,
    input  wire [63:0] smp_data,
    output reg         ready,

    // settings and sample pairs
    input  wire [50:0] settings,
    input  wire        settings_valid,
    input  wire        detect_pair,
    input  wire [1:0]  release_pair,
    output wire [50:0] pair_settings,
    output reg  [1:0]  pair_full,
    output wire        busy,

    // sample bank write
    output wire        write_enable,
    output wire        write_pair,
    output wire [8:0]  write_column,
    output wire [63:0] write_data
);

    // Register the port
    reg        in_valid;
    reg        in_first;
    reg [63:0] in_data;
    reg        in_accepted;

    always @(posedge clk) begin
        in_valid <= smp_valid;
        in_first <= smp_first;
        in_data <= smp_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            in_accepted <= 1'b0;
        end else begin
            in_accepted <= ready;
        end
    end

    wire beat = in_valid & in_accepted;

    // Hold beats in the skid buffer
    reg [1:0]  skid_count;
    reg [1:0]  skid_first;
    reg [63:0] skid_data_0;
    reg [63:0] skid_data_1;

    wire        head_from_skid = skid_count != 2'd0;
    wire        head_valid = head_from_skid | beat;
    wire        head_first = head_from_skid ? skid_first[0] : in_first;
    wire [63:0] head_data = head_from_skid ? skid_data_0 : in_data;

    // Track the segment
    reg       receiving;
    reg       fill_pair;
    reg [8:0] column;

    // Hold a new segment until a pair is free
    wire stall = head_first & pair_full[fill_pair];
    wire take = head_valid & ~stall;
    wire finish = take & ~head_first & receiving & column == 9'd511;

    wire push = beat & (head_from_skid | stall);
    wire pop = take & head_from_skid;
    wire [1:0] push_index = skid_count - {1'b0, pop};
    wire [1:0] skid_count_next = push_index + {1'b0, push};

    always @(posedge clk) begin
        if (pop) begin
            skid_first[0] <= skid_first[1];
            skid_data_0 <= skid_data_1;
        end
        if (push & push_index == 2'd0) begin
            skid_first[0] <= in_first;
            skid_data_0 <= in_data;
        end
        if (push & push_index == 2'd1) begin
            skid_first[1] <= in_first;
            skid_data_1 <= in_data;
        end
    end

    // Keep room for the beat in flight and one more
    always @(posedge clk) begin
        if (rst) begin
            skid_count <= 2'd0;
            ready <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            ready <= settings_valid & (skid_count_next == 2'd0 | skid_count_next == 2'd1 & ~ready);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            receiving <= 1'b0;
            fill_pair <= 1'b0;
            column <= 9'd0;
            pair_full <= 2'b00;
        end else begin
            if (take & head_first) begin
                receiving <= 1'b1;
                column <= 9'd1;
            end else if (take & receiving) begin
                column <= column + 9'd1;
            end

            if (finish) begin
                receiving <= 1'b0;
                fill_pair <= ~fill_pair;
                pair_full[fill_pair] <= 1'b1;
            end

            if (release_pair[0]) begin
                pair_full[0] <= 1'b0;
            end
            if (release_pair[1]) begin
                pair_full[1] <= 1'b0;
            end
        end
    end

    assign write_enable = take & (head_first | receiving);
    assign write_pair = fill_pair;
    assign write_column = head_first ? 9'd0 : column;
    assign write_data = head_data;

    // Snapshot the settings as a first beat enters, and keep them per pair
    reg [50:0] pending_settings;
    reg [50:0] pair_settings_0;
    reg [50:0] pair_settings_1;

    wire [50:0] head_settings = head_from_skid ? pending_settings : settings;

    always @(posedge clk) begin
        if (beat & in_first) begin
            pending_settings <= settings;
        end
        if (take & head_first & ~fill_pair) begin
            pair_settings_0 <= head_settings;
        end
        if (take & head_first & fill_pair) begin
            pair_settings_1 <= head_settings;
        end
    end

    assign pair_settings = detect_pair ? pair_settings_1 : pair_settings_0;
    assign busy = receiving | pair_full[0] | pair_full[1];

endmodule
