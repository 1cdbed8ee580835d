// LLR drain

module det_drain (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        start,

    // extrinsic bank reads
    output wire        read_enable,
    output wire [8:0]  read_column,
    input  wire [47:0] read_data,
    input  wire        read_valid,

    // LLR port
    input  wire        llr_ready,
    output reg         llr_valid,
    output reg         llr_first,
    output reg         llr_last,
    output reg  [47:0] llr_data,

    // status
    output reg         reading,
    output wire        active,
    output wire        segment_done
);

    // Five entries cover the read latency and the late pop at one beat a cycle
    localparam DEPTH = 5;

    // The output register takes a beat on llr_ready alone, so its pop is
    // known only a cycle later, from the registered ready
    reg ready_1;
    reg offer_full_1;
    reg offer_empty_1;

    wire popped = ready_1 & offer_full_1 | offer_empty_1;

    // Issue column reads while the buffer has room
    reg [8:0] column;
    reg [2:0] reserved;
    reg [2:0] issued_first;
    reg [2:0] issued_last;

    assign read_enable = reading & (reserved < DEPTH | popped & reserved == DEPTH);
    assign read_column = column;

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            column <= 9'd0;
            reserved <= 3'd0;
        end else begin
            if (start) begin
                reading <= 1'b1;
                column <= 9'd0;
            end else if (read_enable) begin
                reading <= column != 9'd511;
                column <= column + 9'd1;
            end
            reserved <= reserved - {2'd0, popped} + {2'd0, read_enable};
        end
    end

    always @(posedge clk) begin
        issued_first <= {issued_first[1:0], column == 9'd0};
        issued_last <= {issued_last[1:0], column == 9'd511};
    end

    // Fill the prefetch buffer
    reg [47:0]      entry_data [0:DEPTH-1];
    reg [DEPTH-1:0] entry_first;
    reg [DEPTH-1:0] entry_last;
    reg [2:0]       head;
    reg [2:0]       tail;
    reg [2:0]       count;

    wire entry_clk;

    det_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (read_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry_data[tail] <= read_data;
        entry_first[tail] <= issued_first[2];
        entry_last[tail] <= issued_last[2];
    end

    wire [2:0] head_next = head == DEPTH - 1 ? 3'd0 : head + 3'd1;
    wire [2:0] head_now = popped ? head_next : head;
    wire [2:0] count_now = count - {2'd0, popped};
    wire       offer_valid = count_now != 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
            count <= 3'd0;
            ready_1 <= 1'b0;
            offer_full_1 <= 1'b0;
            offer_empty_1 <= 1'b0;
        end else begin
            head <= head_now;
            if (read_valid) begin
                tail <= tail == DEPTH - 1 ? 3'd0 : tail + 3'd1;
            end
            count <= count_now + {2'd0, read_valid};
            ready_1 <= llr_ready;
            offer_full_1 <= offer_valid & llr_valid;
            offer_empty_1 <= offer_valid & ~llr_valid;
        end
    end

    // Select the head entry
    reg [47:0] offer_data;
    reg        offer_first;
    reg        offer_last;

    integer index;

    always @(*) begin
        offer_data = entry_data[0];
        offer_first = entry_first[0];
        offer_last = entry_last[0];
        for (index = 1; index < DEPTH; index = index + 1) begin
            if (head_now == index) begin
                offer_data = entry_data[index];
                offer_first = entry_first[index];
                offer_last = entry_last[index];
            end
        end
    end

    // Load the output register on llr_ready or while it is empty
    wire output_clk;

    det_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (llr_ready | ~llr_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (rst) begin
            llr_valid <= 1'b0;
            llr_first <= 1'b0;
            llr_last <= 1'b0;
        end else begin
            llr_valid <= offer_valid;
            llr_first <= offer_valid & offer_first;
            llr_last <= offer_valid & offer_last;
        end
    end

    always @(posedge output_clk) begin
        llr_data <= offer_data;
    end

    // Count a segment when its last beat has gone
    reg last_offered_1;

    always @(posedge clk) begin
        if (rst) begin
            last_offered_1 <= 1'b0;
        end else begin
            last_offered_1 <= llr_valid & llr_last;
        end
    end

    assign segment_done = ready_1 & last_offered_1;
    assign active = reading | reserved != 3'd0 | llr_valid;

endmodule
