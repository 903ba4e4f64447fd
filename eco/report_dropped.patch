diff -ruN a/rtl/hkc_regs.v b/rtl/hkc_regs.v
--- a/rtl/hkc_regs.v
+++ b/rtl/hkc_regs.v
@@ -83,7 +83,9 @@
   localparam integer COUNTERS = 11;
   localparam [5:0] STATISTIC_WORDS = 6'd22;
 
-  localparam [31:0] ID_VALUE = 32'h484B4311;
+  localparam [31:0] ID_VALUE = 32'h484B4331;
+  // STATUS bit 2 and ID bit 5 are added in the read's second step (section READ RESPONSE).
+  localparam [31:0] LATE_BITS = 32'h0000_0024;
   localparam [7:0] FILTER_SIZE = FILTER_ENTRIES;
   localparam [31:0] PARAMS_VALUE = {4'd0, 8'd32, 8'd8, 4'd6, FILTER_SIZE};
 
@@ -120,6 +122,7 @@
   wire write_byte0 = write & axi_wstrb[0];
   wire write_command = write_byte0 && word == COMMAND;
   wire status_clear = write_byte0 && word == STATUS && axi_wdata[0];
+  wire dropped_clear = write_byte0 && word == STATUS && axi_wdata[2];
   wire statistics_clear = write_byte0 && word == CONTROL && axi_wdata[0];
 
   // COMMANDS
@@ -176,6 +179,17 @@
       spacing_error <= spacing_flag & ~status_clear;
   end
 
+  // A report drop at the edge of a clearing write leaves the flag set, unlike a spacing drop, so that no
+  // counted drop goes unflagged.
+  reg report_dropped_flag;
+
+  always @(posedge clk) begin
+    if (!reset_n)
+      report_dropped_flag <= 1'b0;
+    else
+      report_dropped_flag <= report_dropped | (report_dropped_flag & ~dropped_clear);
+  end
+
   // CONFIGURATION REGISTERS
   wire threshold_write = write && any_strobe && word == THRESHOLD;
   wire threshold_clk;
@@ -360,7 +374,7 @@
 
   always @(*) begin
     case (word)
-      ID:            misc_data = ID_VALUE;
+      ID:            misc_data = ID_VALUE & ~LATE_BITS;
       PARAMS:        misc_data = PARAMS_VALUE;
       STATUS:        misc_data = {17'd0, filter_count, 6'd0, filter_overflow, spacing_flag};
       THRESHOLD:     misc_data = {17'd0, threshold};
@@ -397,6 +411,12 @@
   end
 
   // READ RESPONSE
+  // STATUS bit 2 and ID bit 5 join the misc group here, one edge after the sample, and still ahead of the
+  // response's load and hold selection. No write is performed at a read's sampling edge and reset_n is high
+  // there, so the flag's state after that edge is report_dropped_flag | report_dropped as the edge saw them,
+  // the value that bit 0 is read with; and the address holds until the response is given.
+  wire [31:0] late_bits = {26'd0, word == ID, 2'd0, (word == STATUS) & report_dropped_flag, 2'd0};
+
   always @(posedge clk) begin
     if (write) begin
       core_rdata <= 32'd0;
@@ -409,7 +429,7 @@
       else if (sampled_is_high)
         core_rdata <= {16'd0, snapshot};
       else
-        core_rdata <= sampled_misc;
+        core_rdata <= sampled_misc | late_bits;
       core_error <= sampled_error;
     end
   end
