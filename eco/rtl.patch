--- a/rtl/adc_capture.sv
+++ b/rtl/adc_capture.sv
@@ -6,6 +6,8 @@
   input  logic [19:0] adc_data,
   input  logic        adc_sync,
   input  logic        adc_frame,
+  input  logic        overflow_clear,
+  output logic        capture_overflow,
   output logic        fb_write,
   output logic [2:0]  fb_write_channel,
   output logic [7:0]  fb_write_address,
@@ -44,6 +46,7 @@
   // reset at different times and an early writer would run ahead of a read pointer held at zero
   logic                   core_ready;
   logic                   write_enable;
+  logic                   write_accept;
   logic [3:0]             write_pointer;
   logic [3:0]             write_pointer_next;
   logic [3:0]             write_gray;
@@ -64,21 +67,21 @@
     if (!adc_rst_n) begin
       write_pointer <= '0;
       write_gray <= '0;
-    end else if (write_enable) begin
+    end else if (write_accept) begin
       write_pointer <= write_pointer_next;
       write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
     end
   end
 
   always_ff @(posedge adc_clk) begin
-    if (write_enable) begin
+    if (write_accept) begin
       fifo_entry[write_pointer[2:0]] <= {pad_data, pad_sync, pad_frame};
     end
   end
 
   // fifo read side
-  // the reader drains at the core clock, faster than the writer fills, so the read
-  // pointer never has to cross back and the writer needs no full flag
+  // the reader drains at the core clock, faster than the writer fills, so the fifo
+  // fills only while core_clk is stopped or slow
   logic [3:0]             write_gray_core;
   logic [3:0]             read_pointer;
   logic [3:0]             read_pointer_next;
@@ -121,6 +124,85 @@
     end
   end
 
+  // capture overflow flag
+  // the flag is a sticky level on the write side, so a stopped or slow core_clk loses no overrun, and a clear is
+  // a four-phase handshake from the core side. A write of 1 that comes while a clear is under way waits for it.
+  logic [3:0] read_gray_adc;
+  logic       fifo_full;
+  logic       sample_lost;
+  logic       overflow;
+  logic       clear_adc;
+  logic       clear_seen;
+  logic       overflow_core;
+  logic       clear_request;
+  logic       clear_pending;
+  logic       clear_ack;
+  logic       clear_start;
+
+  // full on the write side
+  // the read pointer reaches adc_clk two edges late, so the writer can only see the fifo fuller than it is
+  sync_2ff #(
+    .WIDTH (4)
+  ) u_read_sync (
+    .clk   (adc_clk),
+    .rst_n (adc_rst_n),
+    .d     (read_gray),
+    .q     (read_gray_adc)
+  );
+
+  assign fifo_full = write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]};
+  assign write_accept = write_enable & !fifo_full;
+  assign sample_lost = write_enable & fifo_full;
+
+  // sticky flag on the write side
+  // a clear acts on the first adc_clk edge that sees the request, and a sample lost on that edge keeps the flag
+  sync_2ff #(
+    .WIDTH (1)
+  ) u_clear_sync (
+    .clk   (adc_clk),
+    .rst_n (adc_rst_n),
+    .d     (clear_request),
+    .q     (clear_adc)
+  );
+
+  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
+    if (!adc_rst_n) begin
+      overflow <= 1'b0;
+      clear_seen <= 1'b0;
+    end else begin
+      clear_seen <= clear_adc;
+      if (sample_lost) begin
+        overflow <= 1'b1;
+      end else if (clear_adc && !clear_seen) begin
+        overflow <= 1'b0;
+      end
+    end
+  end
+
+  // flag and clear handshake on the core side
+  sync_2ff #(
+    .WIDTH (2)
+  ) u_overflow_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     ({overflow, clear_seen}),
+    .q     ({overflow_core, clear_ack})
+  );
+
+  assign clear_start = !clear_request && !clear_ack && (clear_pending || overflow_clear);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_request <= 1'b0;
+      clear_pending <= 1'b0;
+    end else begin
+      clear_request <= clear_start || (clear_request && !clear_ack);
+      clear_pending <= (clear_pending || overflow_clear) && !clear_start;
+    end
+  end
+
+  assign capture_overflow = overflow_core;
+
   // sample position within the interval
   logic        [9:0]  sample_i;
   logic        [9:0]  sample_q;
--- a/rtl/scdma_core.sv
+++ b/rtl/scdma_core.sv
@@ -91,6 +91,8 @@
   logic                  interval_half;
   logic [7:0]            interval_number;
   logic                  interval_frame_start;
+  logic                  overflow_clear;
+  logic                  capture_overflow;
 
   adc_capture u_adc_capture (
     .adc_clk              (adc_gclk),
@@ -100,6 +102,8 @@
     .adc_data             (adc_data),
     .adc_sync             (adc_sync),
     .adc_frame            (adc_frame),
+    .overflow_clear       (overflow_clear),
+    .capture_overflow     (capture_overflow),
     .fb_write             (fb_write),
     .fb_write_channel     (fb_write_channel),
     .fb_write_address     (fb_write_address),
@@ -507,7 +511,9 @@
     .state_access_done       (state_access_done),
     .state_access_read_data  (state_access_read_data),
     .bist_done               (bist_done),
-    .bist_fail               (bist_fail)
+    .bist_fail               (bist_fail),
+    .capture_overflow        (capture_overflow),
+    .overflow_clear          (overflow_clear)
   );
 
   // memory BIST
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -33,7 +33,9 @@
   input  logic        state_access_done,
   input  logic [63:0] state_access_read_data,
   input  logic        bist_done,
-  input  logic [13:0] bist_fail
+  input  logic [13:0] bist_fail,
+  input  logic        capture_overflow,
+  output logic        overflow_clear
 );
 
   localparam logic [6:0] ADDRESS_ID = 7'h00;
@@ -161,7 +163,7 @@
   assign busy_guarded = register_address >= ADDRESS_COMMIT && register_address <= ADDRESS_MAP_WRITE;
 
   // register read
-  assign status = {10'b0, |bist_fail, bist_done, access_error, access_ready, access_busy, commit_pending};
+  assign status = {9'b0, capture_overflow, |bist_fail, bist_done, access_error, access_ready, access_busy, commit_pending};
 
   always_comb begin
     case (register_address)
@@ -317,6 +319,7 @@
   end
 
   // unit requests
+  assign overflow_clear = write_event && register_address == ADDRESS_STATUS && write_data[6];
   assign datapath_reset_request = control[0];
   assign capture_reset_request = control[1];
 
