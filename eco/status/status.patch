diff -ruN a/rtl/det_regs.v b/rtl/det_regs.v
--- a/rtl/det_regs.v
+++ b/rtl/det_regs.v
@@ -186,17 +186,28 @@
 
     wire take = ~rst & request_sync & ~core_ack;
 
+    // Take the held settings again after a core reset within a transfer
+    wire retake = ~rst & request_sync & core_ack & ~settings_valid;
+
+    // Run the acknowledge through a core reset, so that it falls only with the
+    // request. A reset that cleared it while the request stayed high would make
+    // the core take again and rewrite the status, while the register side may be
+    // loading it on the first acknowledge.
     always @(posedge clk) begin
-        if (rst) begin
+        if (take) begin
+            core_ack <= 1'b1;
+        end else if (~request_sync) begin
             core_ack <= 1'b0;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
             settings_valid <= 1'b0;
             segment_count <= 8'd0;
         end else begin
-            if (take) begin
-                core_ack <= 1'b1;
+            if (take | retake) begin
                 settings_valid <= 1'b1;
-            end else if (~request_sync) begin
-                core_ack <= 1'b0;
             end
 
             if (segment_done) begin
@@ -208,8 +219,13 @@
     // The register side holds the settings while it requests, and this side
     // holds the status while it acknowledges
     always @(posedge clk) begin
-        if (take) begin
+        if (take | retake) begin
             settings <= active;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (take) begin
             status_core <= {segment_count, status_busy};
         end
     end
diff -ruN a/rtl/quad/galingale_quad.v b/rtl/quad/galingale_quad.v
--- a/rtl/quad/galingale_quad.v
+++ b/rtl/quad/galingale_quad.v
@@ -1,8 +1,9 @@
 // Galingale-DET four-detector cluster
 //
-// Four detectors of release 3.1 behind registered ports: a two-entry register
-// slice on every sample and LLR port, and one register port registered both
-// ways, whose reg_addr[5:4] selects the detector. No functional path runs
+// Four detectors behind registered ports: a two-entry register slice on every
+// sample and LLR port, and one register port registered both ways, whose
+// reg_addr[5:4] selects the detector. An LLR slice leaves a segment's last beat
+// in its detector until the copy has left the cluster. No functional path runs
 // between two detectors. Cluster scan chain i runs through chain i of detectors
 // 0, 1, 2 and 3 in that order; the cluster's own flip-flops join the chains at
 // layout, after detector 3, and scan_out is tied to detector 3's until then.
@@ -138,52 +139,68 @@
     );
 
     // LLR slices
-    quad_slice #(.WIDTH(50)) u_llr_slice_0 (
+    quad_llr_slice u_llr_slice_0 (
         .clk         (clk),
         .rst         (rst),
         .test_enable (scan_en),
         .in_valid    (llr_valid[0]),
         .in_ready    (llr_ready[0]),
-        .in_data     ({llr_first[0], llr_last[0], llr_data[47:0]}),
+        .in_first    (llr_first[0]),
+        .in_last     (llr_last[0]),
+        .in_data     (llr_data[47:0]),
         .out_valid   (det0_llr_valid),
         .out_ready   (det0_llr_ready),
-        .out_data    ({det0_llr_first, det0_llr_last, det0_llr_data})
+        .out_first   (det0_llr_first),
+        .out_last    (det0_llr_last),
+        .out_data    (det0_llr_data)
     );
 
-    quad_slice #(.WIDTH(50)) u_llr_slice_1 (
+    quad_llr_slice u_llr_slice_1 (
         .clk         (clk),
         .rst         (rst),
         .test_enable (scan_en),
         .in_valid    (llr_valid[1]),
         .in_ready    (llr_ready[1]),
-        .in_data     ({llr_first[1], llr_last[1], llr_data[95:48]}),
+        .in_first    (llr_first[1]),
+        .in_last     (llr_last[1]),
+        .in_data     (llr_data[95:48]),
         .out_valid   (det1_llr_valid),
         .out_ready   (det1_llr_ready),
-        .out_data    ({det1_llr_first, det1_llr_last, det1_llr_data})
+        .out_first   (det1_llr_first),
+        .out_last    (det1_llr_last),
+        .out_data    (det1_llr_data)
     );
 
-    quad_slice #(.WIDTH(50)) u_llr_slice_2 (
+    quad_llr_slice u_llr_slice_2 (
         .clk         (clk),
         .rst         (rst),
         .test_enable (scan_en),
         .in_valid    (llr_valid[2]),
         .in_ready    (llr_ready[2]),
-        .in_data     ({llr_first[2], llr_last[2], llr_data[143:96]}),
+        .in_first    (llr_first[2]),
+        .in_last     (llr_last[2]),
+        .in_data     (llr_data[143:96]),
         .out_valid   (det2_llr_valid),
         .out_ready   (det2_llr_ready),
-        .out_data    ({det2_llr_first, det2_llr_last, det2_llr_data})
+        .out_first   (det2_llr_first),
+        .out_last    (det2_llr_last),
+        .out_data    (det2_llr_data)
     );
 
-    quad_slice #(.WIDTH(50)) u_llr_slice_3 (
+    quad_llr_slice u_llr_slice_3 (
         .clk         (clk),
         .rst         (rst),
         .test_enable (scan_en),
         .in_valid    (llr_valid[3]),
         .in_ready    (llr_ready[3]),
-        .in_data     ({llr_first[3], llr_last[3], llr_data[191:144]}),
+        .in_first    (llr_first[3]),
+        .in_last     (llr_last[3]),
+        .in_data     (llr_data[191:144]),
         .out_valid   (det3_llr_valid),
         .out_ready   (det3_llr_ready),
-        .out_data    ({det3_llr_first, det3_llr_last, det3_llr_data})
+        .out_first   (det3_llr_first),
+        .out_last    (det3_llr_last),
+        .out_data    (det3_llr_data)
     );
 
     // Register port
diff -ruN a/rtl/quad/quad_llr_slice.v b/rtl/quad/quad_llr_slice.v
--- a/rtl/quad/quad_llr_slice.v
+++ b/rtl/quad/quad_llr_slice.v
@@ -0,0 +1,118 @@
+// LLR register slice of the four-detector cluster
+
+module quad_llr_slice (
+    input  wire        clk,
+    input  wire        rst,
+    input  wire        test_enable,
+    input  wire        in_valid,
+    output wire        in_ready,
+    input  wire        in_first,
+    input  wire        in_last,
+    input  wire [47:0] in_data,
+    output wire        out_valid,
+    input  wire        out_ready,
+    output wire        out_first,
+    output wire        out_last,
+    output wire [47:0] out_data
+);
+
+    reg        output_valid;
+    reg [49:0] output_beat;
+    reg        spare_valid;
+    reg [49:0] spare_beat;
+    reg        ready;
+    reg        held;
+    reg        release_last;
+
+    // A beat with llr_last is copied without being taken from the detector, which
+    // counts its segment and ends busy only when that beat leaves it. The copy
+    // goes out at the pins first, and the detector's beat is taken in the cycle
+    // after, so the count never runs ahead of the port.
+    wire take = in_valid & ready & ~held;
+    wire output_free = ~output_valid | out_ready;
+    wire last_sent = output_valid & out_ready & output_beat[48];
+
+    // The port gates use the synchronized reset, as in the block
+    assign in_ready = (release_last | ready & ~in_last) & ~rst;
+    assign out_valid = output_valid & ~rst;
+    assign out_first = output_beat[49];
+    assign out_last = output_beat[48];
+    assign out_data = output_beat[47:0];
+
+    // Clock gates, with the reset ORed into every enable
+    wire control_clk;
+    wire output_clk;
+    wire spare_clk;
+
+    det_clock_gate u_control_gate (
+        .clk         (clk),
+        .enable      (rst | in_valid | output_valid | spare_valid | ~ready | held),
+        .test_enable (test_enable),
+        .gated_clk   (control_clk)
+    );
+
+    // The data gates leave out_ready, which arrives late from the port, to the
+    // data's own multiplexers
+    det_clock_gate u_output_gate (
+        .clk         (clk),
+        .enable      (rst | spare_valid | take),
+        .test_enable (test_enable),
+        .gated_clk   (output_clk)
+    );
+
+    det_clock_gate u_spare_gate (
+        .clk         (clk),
+        .enable      (rst | take),
+        .test_enable (test_enable),
+        .gated_clk   (spare_clk)
+    );
+
+    // Valid flags and ready
+    always @(posedge control_clk) begin
+        if (rst) begin
+            output_valid <= 1'b0;
+            spare_valid <= 1'b0;
+            ready <= 1'b0;
+        end else if (output_free) begin
+            output_valid <= spare_valid | take;
+            spare_valid <= 1'b0;
+            ready <= 1'b1;
+        end else if (take) begin
+            spare_valid <= 1'b1;
+            ready <= 1'b0;
+        end
+    end
+
+    // Track the copied last beat until the detector's own has been taken
+    always @(posedge control_clk) begin
+        if (rst) begin
+            held <= 1'b0;
+            release_last <= 1'b0;
+        end else begin
+            release_last <= last_sent;
+            if (take & in_last) begin
+                held <= 1'b1;
+            end else if (release_last) begin
+                held <= 1'b0;
+            end
+        end
+    end
+
+    // Output entry: the waiting beat first, since ready was low while it waited
+    always @(posedge output_clk) begin
+        if (!output_free) begin
+            output_beat <= output_beat;
+        end else if (spare_valid) begin
+            output_beat <= spare_beat;
+        end else begin
+            output_beat <= {in_first, in_last, in_data};
+        end
+    end
+
+    // Second entry, loaded with every beat taken and used only when the output
+    // stalled
+    always @(posedge spare_clk) begin
+        spare_beat <= {in_first, in_last, in_data};
+    end
+
+endmodule
diff -ruN a/tb/galingale_quad_tb.sv b/tb/galingale_quad_tb.sv
--- a/tb/galingale_quad_tb.sv
+++ b/tb/galingale_quad_tb.sv
@@ -1410,6 +1410,219 @@
     expect_new_segments(checked, 1, "resets in test mode");
   endtask
 
+  // Decoder holds
+  // Drop llr_ready from the first cycle in which the column is offered, before
+  // the monitor sets llr_ready at the falling edge. Returns early once the
+  // detector has checked the given number of segments.
+  task automatic hold_at_column(input int detector, input int column, input int segments);
+    wait_tick();
+    while (!(llr_valid[detector] === 1'b1 && llr_column[detector] == column && queued(detector) > 0) &&
+           segments_checked[detector] < segments)
+      @(posedge tick);
+    if (segments_checked[detector] < segments)
+      llr_ready_percent[detector] = 0;
+  endtask
+
+  // Read STATUS while the last beat of a segment waits at the pins, where the
+  // segment is still outstanding and uncounted
+  task automatic read_held_status(input int detector);
+    logic [15:0] value;
+    logic [15:0] want;
+    reg_read(detector, STATUS, value);
+    want = {8'(status_count[detector] % 256), 8'h01};
+    if (llr_valid[detector] !== 1'b1 || llr_column[detector] != COLUMNS - 1 || llr_ready_percent[detector] != 0)
+      fail($sformatf("bench: det%0d column 511 no longer held at the pins when STATUS was read", detector));
+    check_status(detector, value);
+    if (value !== want)
+      fail($sformatf("det%0d STATUS reads %h with column 511 waiting at det%0d_llr_*, %h expected", detector, value,
+                     detector, want));
+  endtask
+
+  task automatic run_last_beat_hold();
+    logic [55:0] word;
+    logic [15:0] value;
+    load_case(ITERS);
+    word = settings_of(ITERS, 0);
+    start_up();
+
+    // Set detector 2 to the case's settings, with random bits in the ignored upper bytes
+    reg_write(2, ITER, setting_field(word, ITER));
+    for (int address = DT_TAP0; address <= CT_TAP2; address++) begin
+      logic [15:0] field = setting_field(word, address);
+      reg_write(2, address, {8'(random_register()), field[7:0]});
+    end
+    reg_write(2, CTRL, 16'h0001);
+    expect_registers(2);
+    note($sformatf("det2 settings of %s applied: %s", segment_name(ITERS, 0), settings_text(word)));
+
+    // Send one segment and stop the decoder at column 510
+    fork
+      send_segment(2, ITERS, 0);
+      hold_at_column(2, COLUMNS - 2, 1);
+    join
+    note("det2_llr_ready low with column 510 offered");
+
+    // Read STATUS 1 us into the hold
+    #(1000.0);
+    reg_read(2, STATUS, value);
+    if (llr_valid[2] !== 1'b1 || llr_column[2] != COLUMNS - 2)
+      fail("bench: det2 column 510 no longer waits at the pins");
+    check_status(2, value);
+    if (value !== 16'h0001)
+      fail($sformatf("det2 STATUS reads %h with columns 510 and 511 not taken at det2_llr_*, 0001 expected", value));
+    for (int detector = 0; detector < DETECTORS; detector++)
+      if (detector != 2)
+        reg_expect(detector, STATUS, 16'h0000);
+
+    // Release the decoder and let the last two columns go
+    llr_ready_percent[2] = 100;
+    note("det2_llr_ready high again");
+    for (int waited = 0; segments_checked[2] == 0 && waited < READY_LIMIT; waited++)
+      @(posedge tick);
+    expect_checked(2, 1);
+    expect_counts(2, COLUMNS, COLUMNS);
+
+    // The count crosses within the STATUS age
+    #(STATUS_AGE_NS);
+    reg_read(2, STATUS, value);
+    check_status(2, value);
+    if (value !== 16'h0100)
+      fail($sformatf("det2 STATUS reads %h %0.1f ns after column 511 was taken, 0100 expected", value,
+                     $realtime - last_completion_time[2]));
+  endtask
+
+  // Random holds, most of them on the last columns of a segment
+  int holds [DETECTORS] = '{default: 0};
+  int held_reads [DETECTORS] = '{default: 0};
+  bit held_read_wanted [DETECTORS] = '{default: 1'b0};
+  bit holds_done = 1'b0;
+
+  function automatic int hold_cycles(input int detector);
+    if (random_ready(detector) % 4 == 0)
+      return 10 + random_ready(detector) % 100;
+    return 200 + random_ready(detector) % 800;
+  endfunction
+
+  task automatic hold_column(input int detector, input int column, input int cycles, input bit read,
+                             input int segments);
+    int taken;
+    hold_at_column(detector, column, segments);
+    if (segments_checked[detector] >= segments)
+      return;
+    holds[detector]++;
+
+    // Ask for a read of STATUS once the hold is older than the STATUS age. The
+    // request is raised at a falling edge of reg_clk, away from the edge at
+    // which the reader looks, so that both simulators serve it alike.
+    if (read) begin
+      #(STATUS_AGE_NS + 20.0);
+      @(negedge reg_clk);
+      held_read_wanted[detector] = 1'b1;
+      wait (!held_read_wanted[detector]);
+      held_reads[detector]++;
+    end
+    wait_cycles(cycles);
+
+    // Release at a random rate, and let the held beat go before the next hold
+    case (random_ready(detector) % 4)
+      0: llr_ready_percent[detector] = 30;
+      1: llr_ready_percent[detector] = 70;
+      default: llr_ready_percent[detector] = 100;
+    endcase
+    taken = llr_beats[detector];
+    while (llr_beats[detector] == taken)
+      @(posedge tick);
+  endtask
+
+  // Hold up to three columns below 505 in rising order, often one of columns
+  // 506 to 510, and always column 511 with a read of STATUS. Draw each
+  // random number in a statement of its own, because the simulators evaluate
+  // task arguments in different orders.
+  task automatic hold_decoder(input int detector, input int segments);
+    int column;
+    int cycles;
+    for (int segment = 0; segment < segments; segment++) begin
+      column = -1;
+      repeat (random_ready(detector) % 4) begin
+        if (column < COLUMNS - 8) begin
+          column = column + 1 + random_ready(detector) % (COLUMNS - 8 - column);
+          cycles = hold_cycles(detector);
+          hold_column(detector, column, cycles, 1'b0, segments);
+        end
+      end
+      if (random_ready(detector) % 2 == 0) begin
+        column = COLUMNS - 6 + random_ready(detector) % 5;
+        cycles = hold_cycles(detector);
+        hold_column(detector, column, cycles, 1'b0, segments);
+      end
+      cycles = random_ready(detector) % 500;
+      hold_column(detector, COLUMNS - 1, cycles, 1'b1, segments);
+    end
+    llr_ready_percent[detector] = 100;
+  endtask
+
+  // Serve the held reads, and read a random detector at random moments in
+  // between. One process owns the register port, so no two requests meet.
+  task automatic serve_status_reads();
+    int reads = 0;
+    int edges = 10 + random_register() % 300;
+    bit served;
+    while (!holds_done) begin
+      @(posedge reg_tick);
+      served = 1'b0;
+      for (int detector = 0; detector < DETECTORS; detector++)
+        if (held_read_wanted[detector] && !served) begin
+          read_held_status(detector);
+          held_read_wanted[detector] = 1'b0;
+          served = 1'b1;
+        end
+      edges--;
+      if (!served && edges <= 0) begin
+        read_status(random_register() % DETECTORS);
+        reads++;
+        edges = 10 + random_register() % 300;
+      end
+    end
+    note($sformatf("%0d STATUS reads at random moments", reads));
+  endtask
+
+  task automatic run_decoder_holds();
+    int segments = 3;
+    load_case(BASE);
+    gap_percent = 20;
+    start_up();
+    fork
+      begin
+        fork
+          stream(0, BASE, 0, segments, random_sample(0) % 2000);
+          stream(1, BASE, 0, segments, random_sample(1) % 2000);
+          stream(2, BASE, 0, segments, random_sample(2) % 2000);
+          stream(3, BASE, 0, segments, random_sample(3) % 2000);
+          hold_decoder(0, segments);
+          hold_decoder(1, segments);
+          hold_decoder(2, segments);
+          hold_decoder(3, segments);
+        join
+        holds_done = 1'b1;
+      end
+      serve_status_reads();
+    join
+    wait_all_drained();
+
+    // Check one held read of every segment, and the final counts
+    #(STATUS_AGE_NS);
+    for (int detector = 0; detector < DETECTORS; detector++) begin
+      note($sformatf("det%0d: %0d decoder holds, %0d STATUS reads with column 511 held", detector, holds[detector],
+                     held_reads[detector]));
+      if (held_reads[detector] != segments)
+        fail($sformatf("det%0d: %0d STATUS reads with column 511 held, %0d expected", detector, held_reads[detector],
+                       segments));
+      expect_checked(detector, segments);
+      expect_counts(detector, segments * COLUMNS, segments * COLUMNS);
+      reg_expect(detector, STATUS, {8'(segments), 8'h00});
+    end
+  endtask
+
   // Turn the RTL assertions on only once both resets have acted, because a
   // random start can trip them before
   task automatic enable_assertions();
@@ -1454,6 +1667,8 @@
       "staging": run_staging();
       "registers": run_registers();
       "resets": run_resets();
+      "last_beat_hold": run_last_beat_hold();
+      "decoder_holds": run_decoder_holds();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
     end_run();
