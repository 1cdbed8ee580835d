// Galingale-DET row-column detector

module galingale_det #(
    parameter LANES = 4,
    parameter SCAN_CHAINS = 32
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   smp_valid,
    output wire                   smp_ready,
    input  wire                   smp_first,
    input  wire [63:0]            smp_data,
    output wire                   llr_valid,
    input  wire                   llr_ready,
    output wire                   llr_first,
    output wire                   llr_last,
    output wire [47:0]            llr_data,
    input  wire                   reg_clk,
    input  wire                   reg_rst_n,
    input  wire                   reg_req,
    input  wire                   reg_we,
    input  wire [3:0]             reg_addr,
    input  wire [15:0]            reg_wdata,
    output wire                   reg_ack,
    output wire [15:0]            reg_rdata,
    input  wire                   scan_en,
    input  wire                   test_mode,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    // Carry the tags of every lane on lane 0
    localparam TAG_WIDTH = 15;

    // Tie off the chains until they are stitched
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // Synchronize the resets
    wire rst;
    wire reg_rst;

    det_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    det_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst       (reg_rst)
    );

    // Hold the registers and cross the settings
    wire        register_ack;
    wire        status_busy;
    wire        segment_done;
    wire [50:0] settings;
    wire        settings_valid;

    det_regs u_regs (
        .reg_clk        (reg_clk),
        .reg_rst        (reg_rst),
        .clk            (clk),
        .rst            (rst),
        .test_enable    (scan_en),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (register_ack),
        .reg_rdata      (reg_rdata),
        .status_busy    (status_busy),
        .segment_done   (segment_done),
        .settings       (settings),
        .settings_valid (settings_valid)
    );

    assign reg_ack = register_ack & ~reg_rst;

    // Pack the samples
    wire        sample_ready;
    wire        detect_pair;
    wire [1:0]  release_pair;
    wire [50:0] pair_settings;
    wire [1:0]  pair_full;
    wire        packer_busy;
    wire        sample_write;
    wire        sample_write_pair;
    wire [8:0]  sample_write_column;
    wire [63:0] sample_write_data;

    det_packer u_packer (
        .clk            (clk),
        .rst            (rst),
        .smp_valid      (smp_valid),
        .smp_first      (smp_first),
        .smp_data       (smp_data),
        .ready          (sample_ready),
        .settings       (settings),
        .settings_valid (settings_valid),
        .detect_pair    (detect_pair),
        .release_pair   (release_pair),
        .pair_settings  (pair_settings),
        .pair_full      (pair_full),
        .busy           (packer_busy),
        .write_enable   (sample_write),
        .write_pair     (sample_write_pair),
        .write_column   (sample_write_column),
        .write_data     (sample_write_data)
    );

    assign smp_ready = sample_ready & ~rst;

    // Sequence the passes
    wire                 drain_reading;
    wire                 drain_start;
    wire                 write_done;
    wire                 running;
    wire                 row_mode;
    wire                 final_pass;
    wire [7:0]           tap0;
    wire [7:0]           tap1;
    wire [7:0]           tap2;
    wire                 read_fwd;
    wire [8:0]           read_fwd_column;
    wire                 read_acq;
    wire [8:0]           read_acq_column;
    wire                 read_prior;
    wire                 read_pair;
    wire [LANES-1:0]     ctl_fwd_valid;
    wire                 ctl_fwd_first;
    wire [LANES-1:0]     ctl_acq_valid;
    wire                 ctl_acq_first;
    wire                 ctl_acq_last;
    wire [1:0]           ctl_group;
    wire [2:0]           ctl_track;
    wire [LANES-1:0]     ctl_load;
    wire                 ctl_copy;
    wire [TAG_WIDTH-1:0] ctl_tag;

    det_sequencer #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_sequencer (
        .clk             (clk),
        .rst             (rst),
        .pair_full       (pair_full),
        .pair_settings   (pair_settings),
        .detect_pair     (detect_pair),
        .release_pair    (release_pair),
        .drain_reading   (drain_reading),
        .drain_start     (drain_start),
        .write_done      (write_done),
        .running         (running),
        .row_mode        (row_mode),
        .final_pass      (final_pass),
        .tap0            (tap0),
        .tap1            (tap1),
        .tap2            (tap2),
        .read_fwd        (read_fwd),
        .read_fwd_column (read_fwd_column),
        .read_acq        (read_acq),
        .read_acq_column (read_acq_column),
        .read_prior      (read_prior),
        .read_pair       (read_pair),
        .lane_fwd_valid  (ctl_fwd_valid),
        .lane_fwd_first  (ctl_fwd_first),
        .lane_acq_valid  (ctl_acq_valid),
        .lane_acq_first  (ctl_acq_first),
        .lane_acq_last   (ctl_acq_last),
        .lane_group      (ctl_group),
        .lane_track      (ctl_track),
        .lane_load       (ctl_load),
        .lane_copy       (ctl_copy),
        .lane_tag        (ctl_tag)
    );

    // Read and write the banks
    wire [63:0] fwd_samples;
    wire [63:0] acq_samples;
    wire [47:0] fwd_priors;
    wire [47:0] acq_priors;
    wire        drain_read;
    wire [8:0]  drain_column;
    wire [47:0] drain_data;
    wire        drain_valid;
    wire        extr_write;
    wire [1:0]  extr_write_ram;
    wire [6:0]  extr_write_address;
    wire [47:0] extr_write_data;
    wire [47:0] extr_write_mask;
    wire        extr_write_last;

    det_sample_bank u_sample_bank (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (scan_en),
        .read_fwd        (read_fwd),
        .read_fwd_column (read_fwd_column),
        .read_acq        (read_acq),
        .read_acq_column (read_acq_column),
        .read_pair       (read_pair),
        .write_enable    (sample_write),
        .write_pair      (sample_write_pair),
        .write_column    (sample_write_column),
        .write_data      (sample_write_data),
        .fwd_samples     (fwd_samples),
        .acq_samples     (acq_samples)
    );

    det_extr_bank u_extr_bank (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (scan_en),
        .read_fwd        (read_fwd),
        .read_fwd_column (read_fwd_column),
        .read_acq        (read_acq),
        .read_acq_column (read_acq_column),
        .read_prior      (read_prior),
        .drain_read      (drain_read),
        .drain_column    (drain_column),
        .drain_data      (drain_data),
        .drain_valid     (drain_valid),
        .write_enable    (extr_write),
        .write_ram       (extr_write_ram),
        .write_address   (extr_write_address),
        .write_data      (extr_write_data),
        .write_mask      (extr_write_mask),
        .write_last      (extr_write_last),
        .write_done      (write_done),
        .fwd_priors      (fwd_priors),
        .acq_priors      (acq_priors)
    );

    // Distribute the columns
    wire [LANES-1:0]     fwd_valid;
    wire                 fwd_first;
    wire [8*LANES-1:0]   fwd_sample;
    wire [6*LANES-1:0]   fwd_prior;
    wire [TAG_WIDTH-1:0] fwd_tag;
    wire [LANES-1:0]     acq_valid;
    wire                 acq_first;
    wire                 acq_last;
    wire [8*LANES-1:0]   acq_sample;
    wire [6*LANES-1:0]   acq_prior;
    wire [LANES-1:0]     ext_valid;
    wire [6*LANES-1:0]   ext_value;
    wire [TAG_WIDTH-1:0] ext_tag;

    det_transpose #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_transpose (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (scan_en),
        .row_mode      (row_mode),
        .fwd_samples   (fwd_samples),
        .acq_samples   (acq_samples),
        .fwd_priors    (fwd_priors),
        .acq_priors    (acq_priors),
        .ctl_fwd_valid (ctl_fwd_valid),
        .ctl_fwd_first (ctl_fwd_first),
        .ctl_acq_valid (ctl_acq_valid),
        .ctl_acq_first (ctl_acq_first),
        .ctl_acq_last  (ctl_acq_last),
        .ctl_group     (ctl_group),
        .ctl_track     (ctl_track),
        .ctl_load      (ctl_load),
        .ctl_copy      (ctl_copy),
        .ctl_tag       (ctl_tag),
        .fwd_valid     (fwd_valid),
        .fwd_first     (fwd_first),
        .fwd_sample    (fwd_sample),
        .fwd_prior     (fwd_prior),
        .fwd_tag       (fwd_tag),
        .acq_valid     (acq_valid),
        .acq_first     (acq_first),
        .acq_last      (acq_last),
        .acq_sample    (acq_sample),
        .acq_prior     (acq_prior),
        .ext_valid     (ext_valid),
        .ext_value     (ext_value),
        .ext_tag       (ext_tag),
        .write_enable  (extr_write),
        .write_ram     (extr_write_ram),
        .write_address (extr_write_address),
        .write_data    (extr_write_data),
        .write_mask    (extr_write_mask),
        .write_last    (extr_write_last)
    );

    // Store the forward results
    wire [LANES-1:0]     store_valid;
    wire [50*LANES-1:0]  store_word;
    wire [TAG_WIDTH-1:0] store_tag;
    wire [LANES-1:0]     bwd_valid;
    wire                 bwd_first;
    wire                 bwd_handoff;
    wire [TAG_WIDTH-1:0] bwd_tag;
    wire [50*LANES-1:0]  bwd_word;

    det_window_store #(
        .LANES     (LANES),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_window_store (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .row_mode    (row_mode),
        .running     (running),
        .store_valid (store_valid[0]),
        .store_tag   (store_tag),
        .store_word  (store_word),
        .bwd_valid   (bwd_valid),
        .bwd_first   (bwd_first),
        .bwd_handoff (bwd_handoff),
        .bwd_tag     (bwd_tag),
        .bwd_word    (bwd_word)
    );

    // Run the detector lanes
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam WIDTH = lane == 0 ? TAG_WIDTH : 1;

            wire [WIDTH-1:0] lane_fwd_tag;
            wire [WIDTH-1:0] lane_store_tag;
            wire [WIDTH-1:0] lane_bwd_tag;
            wire [WIDTH-1:0] lane_ext_tag;

            if (lane == 0) begin : g_tags
                assign lane_fwd_tag = fwd_tag;
                assign lane_bwd_tag = bwd_tag;
                assign store_tag = lane_store_tag;
                assign ext_tag = lane_ext_tag;
            end else begin : g_no_tags
                assign lane_fwd_tag = 1'b0;
                assign lane_bwd_tag = 1'b0;
            end

            det_lane #(
                .TAG_WIDTH (WIDTH)
            ) u_lane (
                .clk         (clk),
                .rst         (rst),
                .test_enable (scan_en),
                .tap0        (tap0),
                .tap1        (tap1),
                .tap2        (tap2),
                .final_pass  (final_pass),
                .fwd_valid   (fwd_valid[lane]),
                .fwd_first   (fwd_first),
                .fwd_sample  (fwd_sample[8*lane +: 8]),
                .fwd_prior   (fwd_prior[6*lane +: 6]),
                .fwd_tag     (lane_fwd_tag),
                .store_valid (store_valid[lane]),
                .store_word  (store_word[50*lane +: 50]),
                .store_tag   (lane_store_tag),
                .acq_valid   (acq_valid[lane]),
                .acq_first   (acq_first),
                .acq_last    (acq_last),
                .acq_sample  (acq_sample[8*lane +: 8]),
                .acq_prior   (acq_prior[6*lane +: 6]),
                .bwd_valid   (bwd_valid[lane]),
                .bwd_first   (bwd_first),
                .bwd_handoff (bwd_handoff),
                .bwd_word    (bwd_word[50*lane +: 50]),
                .bwd_tag     (lane_bwd_tag),
                .ext_valid   (ext_valid[lane]),
                .ext_value   (ext_value[6*lane +: 6]),
                .ext_tag     (lane_ext_tag)
            );
        end
    endgenerate

    // Drain the LLRs
    wire drain_active;
    wire output_valid;

    det_drain u_drain (
        .clk          (clk),
        .rst          (rst),
        .test_enable  (scan_en),
        .start        (drain_start),
        .read_enable  (drain_read),
        .read_column  (drain_column),
        .read_data    (drain_data),
        .read_valid   (drain_valid),
        .llr_ready    (llr_ready),
        .llr_valid    (output_valid),
        .llr_first    (llr_first),
        .llr_last     (llr_last),
        .llr_data     (llr_data),
        .reading      (drain_reading),
        .active       (drain_active),
        .segment_done (segment_done)
    );

    assign llr_valid = output_valid & ~rst;

    assign status_busy = packer_busy | running | drain_active;

endmodule
