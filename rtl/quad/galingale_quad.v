// Galingale-DET four-detector cluster
//
// Four detectors of release 3.1 behind registered ports: a two-entry register
// slice on every sample and LLR port, and one register port registered both
// ways, whose reg_addr[5:4] selects the detector. No functional path runs
// between two detectors. Cluster scan chain i runs through chain i of detectors
// 0, 1, 2 and 3 in that order; the cluster's own flip-flops join the chains at
// layout, after detector 3, and scan_out is tied to detector 3's until then.

module galingale_quad (
    input  wire        det0_smp_valid,
    output wire        det0_smp_ready,
    input  wire        det0_smp_first,
    input  wire [63:0] det0_smp_data,
    input  wire        det1_smp_valid,
    output wire        det1_smp_ready,
    input  wire        det1_smp_first,
    input  wire [63:0] det1_smp_data,
    input  wire        det2_smp_valid,
    output wire        det2_smp_ready,
    input  wire        det2_smp_first,
    input  wire [63:0] det2_smp_data,
    input  wire        det3_smp_valid,
    output wire        det3_smp_ready,
    input  wire        det3_smp_first,
    input  wire [63:0] det3_smp_data,
    output wire        det0_llr_valid,
    input  wire        det0_llr_ready,
    output wire        det0_llr_first,
    output wire        det0_llr_last,
    output wire [47:0] det0_llr_data,
    output wire        det1_llr_valid,
    input  wire        det1_llr_ready,
    output wire        det1_llr_first,
    output wire        det1_llr_last,
    output wire [47:0] det1_llr_data,
    output wire        det2_llr_valid,
    input  wire        det2_llr_ready,
    output wire        det2_llr_first,
    output wire        det2_llr_last,
    output wire [47:0] det2_llr_data,
    output wire        det3_llr_valid,
    input  wire        det3_llr_ready,
    output wire        det3_llr_first,
    output wire        det3_llr_last,
    output wire [47:0] det3_llr_data,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [5:0]  reg_addr,
    input  wire [15:0] reg_wdata,
    output wire        reg_ack,
    output wire [15:0] reg_rdata,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [31:0] scan_in,
    output wire [31:0] scan_out
);

    // Synchronize the cluster's resets, as the block does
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

    // Detector side of the slices, detector k in slice k of each vector
    wire [3:0]   smp_valid;
    wire [3:0]   smp_ready;
    wire [259:0] smp_beat;
    wire [3:0]   llr_valid;
    wire [3:0]   llr_ready;
    wire [3:0]   llr_first;
    wire [3:0]   llr_last;
    wire [191:0] llr_data;

    // Sample slices
    quad_slice #(.WIDTH(65)) u_smp_slice_0 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (det0_smp_valid),
        .in_ready    (det0_smp_ready),
        .in_data     ({det0_smp_first, det0_smp_data}),
        .out_valid   (smp_valid[0]),
        .out_ready   (smp_ready[0]),
        .out_data    (smp_beat[64:0])
    );

    quad_slice #(.WIDTH(65)) u_smp_slice_1 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (det1_smp_valid),
        .in_ready    (det1_smp_ready),
        .in_data     ({det1_smp_first, det1_smp_data}),
        .out_valid   (smp_valid[1]),
        .out_ready   (smp_ready[1]),
        .out_data    (smp_beat[129:65])
    );

    quad_slice #(.WIDTH(65)) u_smp_slice_2 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (det2_smp_valid),
        .in_ready    (det2_smp_ready),
        .in_data     ({det2_smp_first, det2_smp_data}),
        .out_valid   (smp_valid[2]),
        .out_ready   (smp_ready[2]),
        .out_data    (smp_beat[194:130])
    );

    quad_slice #(.WIDTH(65)) u_smp_slice_3 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (det3_smp_valid),
        .in_ready    (det3_smp_ready),
        .in_data     ({det3_smp_first, det3_smp_data}),
        .out_valid   (smp_valid[3]),
        .out_ready   (smp_ready[3]),
        .out_data    (smp_beat[259:195])
    );

    // LLR slices
    quad_slice #(.WIDTH(50)) u_llr_slice_0 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (llr_valid[0]),
        .in_ready    (llr_ready[0]),
        .in_data     ({llr_first[0], llr_last[0], llr_data[47:0]}),
        .out_valid   (det0_llr_valid),
        .out_ready   (det0_llr_ready),
        .out_data    ({det0_llr_first, det0_llr_last, det0_llr_data})
    );

    quad_slice #(.WIDTH(50)) u_llr_slice_1 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (llr_valid[1]),
        .in_ready    (llr_ready[1]),
        .in_data     ({llr_first[1], llr_last[1], llr_data[95:48]}),
        .out_valid   (det1_llr_valid),
        .out_ready   (det1_llr_ready),
        .out_data    ({det1_llr_first, det1_llr_last, det1_llr_data})
    );

    quad_slice #(.WIDTH(50)) u_llr_slice_2 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (llr_valid[2]),
        .in_ready    (llr_ready[2]),
        .in_data     ({llr_first[2], llr_last[2], llr_data[143:96]}),
        .out_valid   (det2_llr_valid),
        .out_ready   (det2_llr_ready),
        .out_data    ({det2_llr_first, det2_llr_last, det2_llr_data})
    );

    quad_slice #(.WIDTH(50)) u_llr_slice_3 (
        .clk         (clk),
        .rst         (rst),
        .test_enable (scan_en),
        .in_valid    (llr_valid[3]),
        .in_ready    (llr_ready[3]),
        .in_data     ({llr_first[3], llr_last[3], llr_data[191:144]}),
        .out_valid   (det3_llr_valid),
        .out_ready   (det3_llr_ready),
        .out_data    ({det3_llr_first, det3_llr_last, det3_llr_data})
    );

    // Register port
    wire [3:0]  det_req;
    wire        det_we;
    wire [3:0]  det_addr;
    wire [15:0] det_wdata;
    wire [3:0]  det_ack;
    wire [63:0] det_rdata;

    quad_reg_port u_reg_port (
        .reg_clk     (reg_clk),
        .reg_rst     (reg_rst),
        .test_enable (scan_en),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .det_req     (det_req),
        .det_we      (det_we),
        .det_addr    (det_addr),
        .det_wdata   (det_wdata),
        .det_ack     (det_ack),
        .det_rdata   (det_rdata)
    );

    // Scan: chain i enters detector 0 from scan_in[i], and each later detector
    // from the one before
    wire [127:0] det_scan_out;
    assign scan_out = det_scan_out[127:96];

    // The four detectors, u_det[k] on slice k of each vector
    galingale_det u_det [3:0] (
        .clk       (clk),
        .rst_n     (rst_n),
        .smp_valid (smp_valid),
        .smp_ready (smp_ready),
        .smp_first ({smp_beat[259], smp_beat[194], smp_beat[129], smp_beat[64]}),
        .smp_data  ({smp_beat[258:195], smp_beat[193:130], smp_beat[128:65], smp_beat[63:0]}),
        .llr_valid (llr_valid),
        .llr_ready (llr_ready),
        .llr_first (llr_first),
        .llr_last  (llr_last),
        .llr_data  (llr_data),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .reg_req   (det_req),
        .reg_we    (det_we),
        .reg_addr  (det_addr),
        .reg_wdata (det_wdata),
        .reg_ack   (det_ack),
        .reg_rdata (det_rdata),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   ({det_scan_out[95:0], scan_in}),
        .scan_out  (det_scan_out)
    );

endmodule
