diff -ru a/rtl/det_extr_bank.v b/rtl/det_extr_bank.v
--- a/rtl/det_extr_bank.v
+++ b/rtl/det_extr_bank.v
@@ -184,6 +184,7 @@
             det_sram_128x64 u_sram (
                 .clk     (clk),
                 .rst     (rst),
+                .test_enable (test_enable),
                 .rd_en   (read_enable_1[ram]),
                 .rd_addr (read_address_1[7*ram +: 7]),
                 .rd_data (read_data),
diff -ru a/rtl/det_sample_bank.v b/rtl/det_sample_bank.v
--- a/rtl/det_sample_bank.v
+++ b/rtl/det_sample_bank.v
@@ -127,6 +127,7 @@
             det_sram_256x64 u_sram (
                 .clk     (clk),
                 .rst     (rst),
+                .test_enable (test_enable),
                 .rd_en   (read_enable_1[ram]),
                 .rd_addr (ram % 2 == 0 ? read_address_even_1 : read_address_odd_1),
                 .rd_data (read_data),
diff -ru a/rtl/det_sram_128x64.v b/rtl/det_sram_128x64.v
--- a/rtl/det_sram_128x64.v
+++ b/rtl/det_sram_128x64.v
@@ -3,6 +3,7 @@
 module det_sram_128x64 (
     input  wire        clk,
     input  wire        rst,
+    input  wire        test_enable,
     input  wire        rd_en,
     input  wire [6:0]  rd_addr,
     output wire [63:0] rd_data,
@@ -12,12 +13,30 @@
     input  wire [63:0] wr_mask
 );
 
+    // Clock each port only in a cycle with its access
+    wire read_clk;
+    wire write_clk;
+
+    det_clock_gate u_read_gate (
+        .clk         (clk),
+        .enable      (rd_en),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
+    det_clock_gate u_write_gate (
+        .clk         (clk),
+        .enable      (wr_en),
+        .test_enable (test_enable),
+        .gated_clk   (write_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .rclk      (clk),
+        .rclk      (read_clk),
         .ren_in    (rd_en),
         .raddr_in  (rd_addr),
         .rdata_out (rd_data),
-        .wclk      (clk),
+        .wclk      (write_clk),
         .wen_in    (wr_en),
         .waddr_in  (wr_addr),
         .wdata_in  (wr_data),
diff -ru a/rtl/det_sram_256x64.v b/rtl/det_sram_256x64.v
--- a/rtl/det_sram_256x64.v
+++ b/rtl/det_sram_256x64.v
@@ -3,6 +3,7 @@
 module det_sram_256x64 (
     input  wire        clk,
     input  wire        rst,
+    input  wire        test_enable,
     input  wire        rd_en,
     input  wire [7:0]  rd_addr,
     output wire [63:0] rd_data,
@@ -13,12 +14,22 @@
 
     wire [7:0] address = wr_en ? wr_addr : rd_addr;
 
+    // Clock the macro only in a cycle with an access
+    wire macro_clk;
+
+    det_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (rd_en | wr_en),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x64 u_macro (
         .rd_out  (rd_data),
         .addr_in (address),
         .we_in   (wr_en),
         .wd_in   (wr_data),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (rd_en | wr_en)
     );
 
diff -ru a/rtl/det_sram_64x256.v b/rtl/det_sram_64x256.v
--- a/rtl/det_sram_64x256.v
+++ b/rtl/det_sram_64x256.v
@@ -3,6 +3,7 @@
 module det_sram_64x256 (
     input  wire         clk,
     input  wire         rst,
+    input  wire         test_enable,
     input  wire         rd_en,
     input  wire [5:0]   rd_addr,
     output wire [255:0] rd_data,
@@ -13,12 +14,22 @@
 
     wire [5:0] address = wr_en ? wr_addr : rd_addr;
 
+    // Clock the macro only in a cycle with an access
+    wire macro_clk;
+
+    det_clock_gate u_clock_gate (
+        .clk         (clk),
+        .enable      (rd_en | wr_en),
+        .test_enable (test_enable),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_64x256 u_macro (
         .rd_out  (rd_data),
         .addr_in (address),
         .we_in   (wr_en),
         .wd_in   (wr_data),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (rd_en | wr_en)
     );
 
diff -ru a/rtl/det_window_store.v b/rtl/det_window_store.v
--- a/rtl/det_window_store.v
+++ b/rtl/det_window_store.v
@@ -140,6 +140,7 @@
             det_sram_64x256 u_sram (
                 .clk     (clk),
                 .rst     (rst),
+                .test_enable (test_enable),
                 .rd_en   (read_enable_2[ram]),
                 .rd_addr (read_address_2),
                 .rd_data (read_data),
diff -ru a/tests/idle/idle_tb.sv b/tests/idle/idle_tb.sv
--- a/tests/idle/idle_tb.sv
+++ b/tests/idle/idle_tb.sv
@@ -24,13 +24,20 @@
   localparam int COPY_GATE = BACKWARD_INPUT_GATE + 1, NEXT_GATE = COPY_GATE + 1, HISTORY_GATE = NEXT_GATE + LANES;
   localparam int FORWARD_GATE = HISTORY_GATE + 1, ACQUISITION_GATE = FORWARD_GATE + LANES;
   localparam int BACKWARD_GATE = ACQUISITION_GATE + LANES, LLR_GATE = BACKWARD_GATE + LANES;
-  localparam int ENTRY_GATE = LLR_GATE + LANES, OUTPUT_GATE = ENTRY_GATE + 1, PROBES = OUTPUT_GATE + 1;
+  localparam int ENTRY_GATE = LLR_GATE + LANES, OUTPUT_GATE = ENTRY_GATE + 1;
+  localparam int SAMPLE_CLOCK_GATE = OUTPUT_GATE + 1, EXTR_READ_GATE = SAMPLE_CLOCK_GATE + RAMS;
+  localparam int EXTR_WRITE_GATE_RAM = EXTR_READ_GATE + RAMS, STORE_CLOCK_GATE = EXTR_WRITE_GATE_RAM + RAMS;
+  localparam int PROBES = STORE_CLOCK_GATE + STORE_RAMS;
 
   // Probe groups
-  localparam logic [PROBES-1:0] STROBE = (PROBES'(1) << SAMPLE_WRITE_GATE) - 1;
+  // The memory gates' enables are the SRAM strobes, so they stay low while the
+  // reset acts, unlike every other gate.
+  localparam logic [PROBES-1:0] MEMORY_GATE = ~((PROBES'(1) << SAMPLE_CLOCK_GATE) - 1);
+  localparam logic [PROBES-1:0] SAMPLE_MEMORY_GATE = PROBES'({RAMS{1'b1}}) << SAMPLE_CLOCK_GATE;
+  localparam logic [PROBES-1:0] STROBE = (PROBES'(1) << SAMPLE_WRITE_GATE) - 1 | MEMORY_GATE;
   localparam logic [PROBES-1:0] GATE = ~STROBE;
   localparam logic [PROBES-1:0] RECEIVE = PROBES'({RAMS{1'b1}}) << SAMPLE_WRITE | PROBES'(1) << SAMPLE_WRITE_GATE;
-  localparam logic [PROBES-1:0] DETECT = ~(RECEIVE | PROBES'(1) << OUTPUT_GATE);
+  localparam logic [PROBES-1:0] DETECT = ~(RECEIVE | PROBES'(1) << OUTPUT_GATE | SAMPLE_MEMORY_GATE);
   localparam logic [PROBES-1:0] ACQUISITION = PROBES'({LANES{1'b1}}) << ACQUISITION_GATE;
 
   // Falling edges from a segment's last beat to the end of its write, and
@@ -79,6 +86,9 @@
       assign probe[EXTR_WRITE + index] = bench.dut.u_extr_bank.u_ram[index].u_sram.wr_en;
       assign probe[SAMPLE_OUTPUT_GATE + index] = bench.dut.u_sample_bank.u_ram[index].u_output_gate.enable;
       assign probe[EXTR_OUTPUT_GATE + index] = bench.dut.u_extr_bank.u_ram[index].u_output_gate.enable;
+      assign probe[SAMPLE_CLOCK_GATE + index] = bench.dut.u_sample_bank.u_ram[index].u_sram.u_clock_gate.enable;
+      assign probe[EXTR_READ_GATE + index] = bench.dut.u_extr_bank.u_ram[index].u_sram.u_read_gate.enable;
+      assign probe[EXTR_WRITE_GATE_RAM + index] = bench.dut.u_extr_bank.u_ram[index].u_sram.u_write_gate.enable;
 
       if (index < LANES) begin : g_lane
         assign probe[NEXT_GATE + index] = bench.dut.u_transpose.g_lane[index].u_next_gate.enable;
@@ -92,6 +102,7 @@
         assign probe[STORE_READ + index] = bench.dut.u_window_store.u_ram[index].u_sram.rd_en;
         assign probe[STORE_WRITE + index] = bench.dut.u_window_store.u_ram[index].u_sram.wr_en;
         assign probe[STORE_OUTPUT_GATE + index] = bench.dut.u_window_store.u_ram[index].u_output_gate.enable;
+        assign probe[STORE_CLOCK_GATE + index] = bench.dut.u_window_store.u_ram[index].u_sram.u_clock_gate.enable;
       end
 
       initial begin
@@ -101,6 +112,9 @@
         probe_name[EXTR_WRITE + index] = $sformatf("u_extr_bank.u_ram[%0d] wr_en", index);
         probe_name[SAMPLE_OUTPUT_GATE + index] = $sformatf("u_sample_bank.u_ram[%0d].u_output_gate", index);
         probe_name[EXTR_OUTPUT_GATE + index] = $sformatf("u_extr_bank.u_ram[%0d].u_output_gate", index);
+        probe_name[SAMPLE_CLOCK_GATE + index] = $sformatf("u_sample_bank.u_ram[%0d].u_sram.u_clock_gate", index);
+        probe_name[EXTR_READ_GATE + index] = $sformatf("u_extr_bank.u_ram[%0d].u_sram.u_read_gate", index);
+        probe_name[EXTR_WRITE_GATE_RAM + index] = $sformatf("u_extr_bank.u_ram[%0d].u_sram.u_write_gate", index);
         if (index < LANES) begin
           probe_name[NEXT_GATE + index] = $sformatf("u_transpose.g_lane[%0d].u_next_gate", index);
           probe_name[FORWARD_GATE + index] = $sformatf("g_lane[%0d].u_lane.u_forward_gate", index);
@@ -112,6 +126,7 @@
           probe_name[STORE_READ + index] = $sformatf("u_window_store.u_ram[%0d] rd_en", index);
           probe_name[STORE_WRITE + index] = $sformatf("u_window_store.u_ram[%0d] wr_en", index);
           probe_name[STORE_OUTPUT_GATE + index] = $sformatf("u_window_store.u_ram[%0d].u_output_gate", index);
+          probe_name[STORE_CLOCK_GATE + index] = $sformatf("u_window_store.u_ram[%0d].u_sram.u_clock_gate", index);
         end
       end
     end
@@ -183,7 +198,7 @@
       else bench.fail($sformatf("clock gate closed %s:%s", moment, other_than(GATE, 1'b1)));
     if (core_reset_at_edge)
       assert (all_at(STROBE, 1'b0))
-      else bench.fail($sformatf("SRAM strobe high %s:%s", moment, other_than(STROBE, 1'b0)));
+      else bench.fail($sformatf("SRAM strobe or memory gate high %s:%s", moment, other_than(STROBE, 1'b0)));
 
     // Check the packer side while no segment is received
     if (running && receive_quiet >= RECEIVE_CYCLES)
@@ -197,6 +212,12 @@
       assert (all_at(DETECT, 1'b0))
       else bench.fail($sformatf("strobe or gate high with no segment held:%s", other_than(DETECT, 1'b0)));
 
+    // Check the sample RAMs' gates with neither a segment received nor one held
+    if (running && receive_quiet >= RECEIVE_CYCLES && bench.queued_segments == 0 && !held_before)
+      assert (all_at(SAMPLE_MEMORY_GATE, 1'b0))
+      else bench.fail($sformatf("sample RAM gate high with no segment received or held:%s",
+                                other_than(SAMPLE_MEMORY_GATE, 1'b0)));
+
     // Check the acquisition recursion in a column pass
     if (running && bench.dut.u_sequencer.row_mode === 1'b0)
       assert (all_at(ACQUISITION, 1'b0))
