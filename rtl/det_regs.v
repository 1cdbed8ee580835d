// Register file and settings crossing

module det_regs (
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,

    // register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [3:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output reg         reg_ack,
    output reg  [15:0] reg_rdata,

    // core status
    input  wire        status_busy,
    input  wire        segment_done,

    // core settings: {iterations, h0, h1, h2, g0, g1, g2}
    output reg  [50:0] settings,
    output reg         settings_valid
);

    localparam [2:0]  ITERATION_RESET = 3'd3;
    localparam [47:0] TAPS_RESET = {8'd32, 8'd48, 8'd16, 8'd48, 8'd16, 8'd8};

    // Register the port
    reg        request_1;
    reg        write_1;
    reg [3:0]  address_1;
    reg [15:0] data_1;

    always @(posedge reg_clk) begin
        request_1 <= reg_req;
        write_1 <= reg_we;
        address_1 <= reg_addr;
        data_1 <= reg_wdata;
    end

    // Transfer state
    reg        transfer_request;
    wire       transfer_ack;
    reg        core_ack;
    reg        reset_copy;
    reg        apply_copy;
    reg        apply_wait;
    reg [8:0]  status;
    reg [8:0]  status_core;

    // Serve one access at a time, and none until the reset values are copied
    wire access = request_1 & ~reg_ack & ~apply_copy & ~apply_wait & ~reset_copy;
    wire apply = access & write_1 & address_1 == 4'd0 & data_1[0];
    wire iteration_legal = data_1[2:0] >= 3'd1 & data_1[2:0] <= 3'd4;
    wire stage_write = access & write_1 & (address_1 == 4'd1 & iteration_legal | address_1 >= 4'd2 & address_1 <= 4'd7);

    // Copy staging to active only between transfers
    wire restart = ~transfer_request & ~transfer_ack;
    wire copy = restart & (reset_copy | apply_copy);
    wire taken = transfer_request & transfer_ack;

    // Hold the staging and active settings
    wire register_clk;

    det_clock_gate u_register_gate (
        .clk         (reg_clk),
        .enable      (stage_write | copy | reg_rst),
        .test_enable (test_enable),
        .gated_clk   (register_clk)
    );

    reg [2:0]  iteration_stage;
    reg [47:0] taps_stage;
    reg [50:0] active;

    always @(posedge register_clk) begin
        if (reg_rst) begin
            iteration_stage <= ITERATION_RESET;
            taps_stage <= TAPS_RESET;
        end else if (stage_write) begin
            case (address_1)
                4'd1: iteration_stage <= data_1[2:0];
                4'd2: taps_stage[47:40] <= data_1[7:0];
                4'd3: taps_stage[39:32] <= data_1[7:0];
                4'd4: taps_stage[31:24] <= data_1[7:0];
                4'd5: taps_stage[23:16] <= data_1[7:0];
                4'd6: taps_stage[15:8] <= data_1[7:0];
                default: taps_stage[7:0] <= data_1[7:0];
            endcase
        end
    end

    always @(posedge register_clk) begin
        if (copy) begin
            active <= {iteration_stage, taps_stage};
        end
    end

    // Decode the read data
    reg [15:0] read_value;

    always @(*) begin
        case (address_1)
            4'd1: read_value = {13'd0, iteration_stage};
            4'd2: read_value = {8'd0, taps_stage[47:40]};
            4'd3: read_value = {8'd0, taps_stage[39:32]};
            4'd4: read_value = {8'd0, taps_stage[31:24]};
            4'd5: read_value = {8'd0, taps_stage[23:16]};
            4'd6: read_value = {8'd0, taps_stage[15:8]};
            4'd7: read_value = {8'd0, taps_stage[7:0]};
            4'd8: read_value = {status[8:1], 7'd0, status[0]};
            default: read_value = 16'd0;
        endcase
    end

    // Run the access handshake and the transfer loop
    always @(posedge reg_clk) begin
        if (reg_rst) begin
            reg_ack <= 1'b0;
            reg_rdata <= 16'd0;
            transfer_request <= 1'b0;
            reset_copy <= 1'b1;
            apply_copy <= 1'b0;
            apply_wait <= 1'b0;
            status <= 9'd0;
        end else begin
            if (access & ~apply | taken & apply_wait) begin
                reg_ack <= 1'b1;
            end else if (~request_1) begin
                reg_ack <= 1'b0;
            end

            if (access & ~write_1) begin
                reg_rdata <= read_value;
            end

            if (apply) begin
                apply_copy <= 1'b1;
            end else if (copy) begin
                apply_copy <= 1'b0;
            end

            if (copy & apply_copy) begin
                apply_wait <= 1'b1;
            end else if (taken) begin
                apply_wait <= 1'b0;
            end

            if (copy) begin
                reset_copy <= 1'b0;
            end

            if (restart) begin
                transfer_request <= 1'b1;
            end else if (taken) begin
                transfer_request <= 1'b0;
            end

            if (taken) begin
                status <= status_core;
            end
        end
    end

    // Take the settings in the core
    wire request_sync;
    reg  [7:0] segment_count;

    det_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (transfer_request),
        .q   (request_sync)
    );

    det_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk (reg_clk),
        .d   (core_ack),
        .q   (transfer_ack)
    );

    wire take = ~rst & request_sync & ~core_ack;

    always @(posedge clk) begin
        if (rst) begin
            core_ack <= 1'b0;
            settings_valid <= 1'b0;
            segment_count <= 8'd0;
        end else begin
            if (take) begin
                core_ack <= 1'b1;
                settings_valid <= 1'b1;
            end else if (~request_sync) begin
                core_ack <= 1'b0;
            end

            if (segment_done) begin
                segment_count <= segment_count + 8'd1;
            end
        end
    end

    // The register side holds the settings while it requests, and this side
    // holds the status while it acknowledges
    always @(posedge clk) begin
        if (take) begin
            settings <= active;
            status_core <= {segment_count, status_busy};
        end
    end

endmodule
