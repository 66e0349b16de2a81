diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -48,7 +48,12 @@
   input  logic [15:0] mb_done,
   input  logic [31:0] bound_cycles,
   input  logic [31:0] search_cycles,
-  input  logic [31:0] pass_count
+  input  logic [31:0] pass_count,
+
+  // frame SAD in the core
+  input  logic [31:0] frame_sad,
+  input  logic        sad_ready,
+  output logic        frame_sad_read
 );
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
@@ -63,6 +68,9 @@
   localparam logic [5:0] REG_BOUND_CYCLES  = 6'h05;
   localparam logic [5:0] REG_SEARCH_CYCLES = 6'h06;
   localparam logic [5:0] REG_PASSES        = 6'h07;
+  localparam logic [5:0] REG_FRAME_SAD     = 6'h08;
+
+  localparam logic [7:0] REVISION = 8'd1;
 
   // --------------------------------------------------------------------------
   // Write channel
@@ -93,7 +101,7 @@
       axi_wready  <= axi_awvalid && axi_wvalid && !response_waiting;
       axi_bvalid  <= response_waiting;
       if (write_fire)
-        axi_bresp <= (write_index <= REG_PASSES) ? RESP_OKAY : RESP_SLVERR;
+        axi_bresp <= (write_index <= REG_FRAME_SAD) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
@@ -183,8 +191,8 @@
 
   // While the core is in reset only CORE_RESET and the pending flags show
   assign status_word = core_reset_active ? {27'd0, center_pending, start_pending, 3'b010}
-                                         : {mb_done, 11'd0, center_pending, start_pending,
-                                            start_ignored, 1'b0, busy};
+                                         : {mb_done, 10'd0, sad_ready, center_pending,
+                                            start_pending, start_ignored, 1'b0, busy};
 
   always_comb begin
     read_mapped = 1'b1;
@@ -193,10 +201,11 @@
       REG_FRAME_SIZE:    read_word = frame_size_word;
       REG_CENTER:        read_word = center_word;
       REG_STATUS:        read_word = status_word;
-      REG_ID:            read_word = {16'h4d45, 8'd0, 8'(SAD_LANES)};
+      REG_ID:            read_word = {16'h4d45, REVISION, 8'(SAD_LANES)};
       REG_BOUND_CYCLES:  read_word = bound_cycles;
       REG_SEARCH_CYCLES: read_word = search_cycles;
       REG_PASSES:        read_word = pass_count;
+      REG_FRAME_SAD:     read_word = core_reset_active ? 32'd0 : frame_sad;
       default: begin
         read_word   = 32'd0;
         read_mapped = 1'b0;
@@ -206,13 +215,22 @@
 
   // arready rises one cycle after arvalid, as the write readies do, so a
   // read and a write offered together are accepted on the same edge.
-  assign read_take = axi_arvalid && axi_arready;
+  logic read_ready_next;
+
+  // frame_sad_read is high with arready for a read of FRAME_SAD, and AXI
+  // holds arvalid and araddr until the transfer at the next edge. It is a
+  // register because the address inputs arrive too late in the cfg_clk
+  // cycle for the core_clk edge in its middle.
+
+  assign read_take       = axi_arvalid && axi_arready;
+  assign read_ready_next = axi_arvalid && !(read_take || (axi_rvalid && !axi_rready));
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      axi_arready <= 1'b0;
-      axi_rvalid  <= 1'b0;
-      axi_rresp   <= RESP_OKAY;
+      axi_arready    <= 1'b0;
+      axi_rvalid     <= 1'b0;
+      axi_rresp      <= RESP_OKAY;
+      frame_sad_read <= 1'b0;
     end else begin
       if (read_take) begin
         axi_rvalid <= 1'b1;
@@ -220,7 +238,8 @@
       end else if (axi_rready) begin
         axi_rvalid <= 1'b0;
       end
-      axi_arready <= axi_arvalid && !(read_take || (axi_rvalid && !axi_rready));
+      axi_arready    <= read_ready_next;
+      frame_sad_read <= read_ready_next && axi_araddr[7:2] == REG_FRAME_SAD;
     end
   end
 
diff -ruN a/rtl/engine_control.sv b/rtl/engine_control.sv
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -55,6 +55,7 @@
   output logic        result_valid,
   output logic [63:0] result_data,
   input  logic        result_transfer,
+  output logic        last_searched,
 
   // status and counters
   output logic        busy,
@@ -369,8 +370,6 @@
 
   // The frame ends with the transfer of the last waiting result after the
   // last search.
-  logic last_searched;
-
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n)
       last_searched <= 1'b0;
diff -ruN a/rtl/motion_estimator.sv b/rtl/motion_estimator.sv
--- a/rtl/motion_estimator.sv
+++ b/rtl/motion_estimator.sv
@@ -99,6 +99,9 @@
   logic [31:0] bound_cycles;
   logic [31:0] search_cycles;
   logic [31:0] pass_count;
+  logic [31:0] frame_sad;
+  logic        sad_ready;
+  logic        frame_sad_read;
 
   // frame
   logic        frame_clear;
@@ -177,6 +180,7 @@
   logic        result_valid;
   logic [63:0] result_data;
   logic        result_transfer;
+  logic        last_searched;
 
   // --------------------------------------------------------------------------
   // Register interface
@@ -221,7 +225,10 @@
     .mb_done           (mb_done),
     .bound_cycles      (bound_cycles),
     .search_cycles     (search_cycles),
-    .pass_count        (pass_count)
+    .pass_count        (pass_count),
+    .frame_sad         (frame_sad),
+    .sad_ready         (sad_ready),
+    .frame_sad_read    (frame_sad_read)
   );
 
   // --------------------------------------------------------------------------
@@ -268,6 +275,7 @@
     .result_valid       (result_valid),
     .result_data        (result_data),
     .result_transfer    (result_transfer),
+    .last_searched      (last_searched),
     .busy               (busy),
     .start_ignored      (start_ignored),
     .mb_done            (mb_done),
@@ -464,7 +472,12 @@
     .result_transfer (result_transfer),
     .res_valid       (res_valid),
     .res_ready       (res_ready),
-    .res_data        (res_data)
+    .res_data        (res_data),
+    .frame_clear     (frame_clear),
+    .last_searched   (last_searched),
+    .frame_sad_read  (frame_sad_read),
+    .frame_sad       (frame_sad),
+    .sad_ready       (sad_ready)
   );
 
 endmodule
diff -ruN a/rtl/result_output.sv b/rtl/result_output.sv
--- a/rtl/result_output.sv
+++ b/rtl/result_output.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// result_output.sv  Two-entry result buffer to the result port
+// result_output.sv  Two-entry result buffer and frame SAD sum
 // ----------------------------------------------------------------------------
 module result_output (
   input  logic        clk,
@@ -11,7 +11,14 @@
 
   output logic        res_valid,
   input  logic        res_ready,
-  output logic [63:0] res_data
+  output logic [63:0] res_data,
+
+  // frame SAD
+  input  logic        frame_clear,
+  input  logic        last_searched,
+  input  logic        frame_sad_read,
+  output logic [31:0] frame_sad,
+  output logic        sad_ready
 );
 
   logic        spare_valid;
@@ -47,6 +54,55 @@
       spare_data <= result_data;
   end
 
+  // --------------------------------------------------------------------------
+  // Frame SAD
+  // --------------------------------------------------------------------------
+
+  // The sum takes the SAD field of the word on the port at its transfer
+  // edge. A word is the frame's last when the last search is done and
+  // neither the spare register nor the word coming from engine_control
+  // holds another result, which is one edge before busy falls.
+  logic        port_transfer;
+  logic        frame_last_transfer;
+  logic        frame_sad_read_clear;
+  logic        frame_sad_read_seen;
+  logic [31:0] running_sum;
+  logic [31:0] running_sum_next;
+
+  assign port_transfer       = res_valid && res_ready;
+  assign frame_last_transfer = port_transfer && last_searched && !result_valid;
+  assign running_sum_next    = running_sum + 32'(res_data[15:0]);
+
+  // frame_sad_read comes from a cfg_clk register and is high through the
+  // cfg_clk cycle that ends with the read's transfer, so it is seen at two
+  // core_clk edges. Only the second of them is the transfer edge, where the
+  // read samples frame_sad, and SAD_READY is cleared there alone. A sum
+  // loaded at that edge was not seen by the read, so the load wins.
+  assign frame_sad_read_clear = frame_sad_read && frame_sad_read_seen;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      running_sum         <= 32'd0;
+      frame_sad           <= 32'd0;
+      sad_ready           <= 1'b0;
+      frame_sad_read_seen <= 1'b0;
+    end else begin
+      frame_sad_read_seen <= frame_sad_read;
+
+      if (frame_clear)
+        running_sum <= 32'd0;
+      else if (port_transfer)
+        running_sum <= running_sum_next;
+
+      if (frame_last_transfer) begin
+        frame_sad <= running_sum_next;
+        sad_ready <= 1'b1;
+      end else if (frame_sad_read_clear) begin
+        sad_ready <= 1'b0;
+      end
+    end
+  end
+
   a_no_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     !result_valid || !spare_valid || load_output);
 
