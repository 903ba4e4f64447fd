diff -ruN a/rtl/hkc.v b/rtl/hkc.v
--- a/rtl/hkc.v	2026-12-26 17:24:49.431623766 +0000
+++ b/rtl/hkc.v	2026-12-26 17:24:49.437042929 +0000
@@ -73,9 +73,11 @@
   wire         cache_armed_match;
   wire [5:0]   cache_len_m1;
   wire [511:0] cache_value;
+  wire         value_read_next;
   wire         value_read;
   wire [7:0]   value_set;
   wire [1:0]   value_select;
+  wire         read_request;
   wire         tag_put_hit;
   wire         lookup_way;
 
@@ -85,6 +87,7 @@
   wire         commit_value_write;
   wire [7:0]   commit_set;
   wire         commit_way;
+  wire         commit_key_window;
   wire [23:0]  armed_sig;
   wire         armed_present;
   wire         ins_armed;
@@ -145,6 +148,7 @@
   hkc_hash u_hash (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .in_valid   (in_valid),
     .in_op      (in_op),
     .in_key     (in_key),
@@ -157,37 +161,46 @@
   );
 
   hkc_keystore u_keystore (
-    .clk            (clk),
-    .rst_n          (rst_n),
-    .hash_valid     (hash_valid),
-    .hash_op        (hash_op),
-    .hash_key       (hash_key),
-    .hash_set       (hash_set),
-    .commit_lookup  (commit_lookup),
-    .commit_install (commit_install),
-    .commit_set     (commit_set),
-    .commit_way     (commit_way),
-    .ins_key        (ins_key),
-    .ins_length_m1  (ins_length_m1),
-    .lookup_way     (lookup_way),
-    .value_read     (value_read),
-    .value_set      (value_set),
-    .value_select   (value_select),
-    .tag_put_hit    (tag_put_hit),
-    .cache_valid    (cache_valid),
-    .cache_op       (cache_op),
-    .cache_get_hit  (cache_get_hit),
-    .cache_put_hit  (cache_put_hit),
-    .cache_miss     (cache_miss),
-    .cache_way      (cache_way),
-    .cache_len_m1   (cache_len_m1)
+    .clk               (clk),
+    .rst_n             (rst_n),
+    .scan_en           (scan_en),
+    .hash_valid        (hash_valid),
+    .hash_op           (hash_op),
+    .hash_key          (hash_key),
+    .hash_set          (hash_set),
+    .commit_lookup     (commit_lookup),
+    .commit_install    (commit_install),
+    .commit_set        (commit_set),
+    .commit_way        (commit_way),
+    .commit_key_window (commit_key_window),
+    .ins_key           (ins_key),
+    .ins_length_m1     (ins_length_m1),
+    .lookup_way        (lookup_way),
+    .value_read_next   (value_read_next),
+    .value_read        (value_read),
+    .value_set         (value_set),
+    .value_select      (value_select),
+    .read_request      (read_request),
+    .tag_put_hit       (tag_put_hit),
+    .cache_valid       (cache_valid),
+    .cache_op          (cache_op),
+    .cache_get_hit     (cache_get_hit),
+    .cache_put_hit     (cache_put_hit),
+    .cache_miss        (cache_miss),
+    .cache_way         (cache_way),
+    .cache_len_m1      (cache_len_m1)
   );
 
   hkc_valstore u_valstore (
     .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .value_read_next    (value_read_next),
     .value_read         (value_read),
     .value_set          (value_set),
     .value_select       (value_select),
+    .cache_get_hit      (cache_get_hit),
+    .commit_install     (commit_install),
     .commit_value_write (commit_value_write),
     .commit_set         (commit_set),
     .commit_way         (commit_way),
@@ -201,7 +214,9 @@
     .clk              (clk),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
+    .hash_valid       (hash_valid),
     .hash_sig         (hash_sig),
+    .read_request     (read_request),
     .tag_put_hit      (tag_put_hit),
     .cmd_filter_clear (cmd_filter_clear),
     .armed_sig        (armed_sig),
@@ -231,6 +246,7 @@
     .commit_value_write   (commit_value_write),
     .commit_set           (commit_set),
     .commit_way           (commit_way),
+    .commit_key_window    (commit_key_window),
     .cache_armed_match    (cache_armed_match),
     .ins_armed            (ins_armed),
     .ins_armed_put        (ins_armed_put),
@@ -243,6 +259,7 @@
   hkc_sketch u_sketch (
     .clk                   (clk),
     .rst_n                 (rst_n),
+    .scan_en               (scan_en),
     .hash_valid            (hash_valid),
     .hash_op               (hash_op),
     .hash_rows             (hash_rows),
@@ -355,6 +372,7 @@
   hkc_egress u_egress (
     .clk               (clk),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .xfer_desc         (xfer_desc),
     .cache_valid       (cache_valid),
     .cache_op          (cache_op),
diff -ruN a/rtl/hkc_egress.v b/rtl/hkc_egress.v
--- a/rtl/hkc_egress.v	2026-12-26 17:24:49.433462147 +0000
+++ b/rtl/hkc_egress.v	2026-12-26 17:24:49.437629587 +0000
@@ -2,6 +2,7 @@
 module hkc_egress (
   input  wire         clk,
   input  wire         rst_n,
+  input  wire         scan_en,
   input  wire [191:0] xfer_desc,
   input  wire         cache_valid,
   input  wire [1:0]   cache_op,
@@ -17,6 +18,13 @@
   output reg  [719:0] rsp_data
 );
 
+  // LOCAL RESET
+  reg         reset_n;
+
+  always @(posedge clk) begin
+    reset_n <= rst_n;
+  end
+
   // XFER REGISTER
   // The cache units give a zero value and way unless the request hit, so only the length needs a select.
   reg         xfer_valid;
@@ -36,10 +44,27 @@
       xfer_valid <= cache_valid;
   end
 
+  // The value loads a GET hit's value and returns to zero at the next edge, as the value store's register
+  // does. The request word and status stay on clk, because rsp_data shows their idle contents too.
+  wire        value_clk;
+
+  hkc_clock_gate u_value_gate (
+    .clk         (clk),
+    .enable      (cache_get_hit | xfer_hit | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (value_clk)
+  );
+
   always @(posedge clk) begin
-    xfer_request <= xfer_desc;
-    xfer_value <= cache_value;
     xfer_hit <= cache_get_hit;
+  end
+
+  always @(posedge value_clk) begin
+    xfer_value <= cache_value;
+  end
+
+  always @(posedge clk) begin
+    xfer_request <= xfer_desc;
     xfer_len_m1 <= cache_len_m1;
     xfer_class <= cache_op;
     xfer_put_hit <= cache_put_hit;
diff -ruN a/rtl/hkc_filter.v b/rtl/hkc_filter.v
--- a/rtl/hkc_filter.v	2026-12-26 17:24:49.432303468 +0000
+++ b/rtl/hkc_filter.v	2026-12-26 17:24:49.437267159 +0000
@@ -6,7 +6,9 @@
   input  wire        rst_n,
   input  wire        scan_en,
 
+  input  wire        hash_valid,
   input  wire [23:0] hash_sig,           // after e1
+  input  wire        read_request,       // request at TAG, in e3
   input  wire        tag_put_hit,        // in e4
   input  wire        cmd_filter_clear,
   input  wire [23:0] armed_sig,
@@ -27,11 +29,31 @@
   genvar entry;
 
   // SIGNATURE PIPELINE
+  // Each stage loads with its request, since the signature is used only with a PUT hit at VALUE.
   reg  [23:0] read_sig;
   reg  [23:0] tag_sig;
+  wire        read_sig_clk;
+  wire        tag_sig_clk;
 
-  always @(posedge clk) begin
+  hkc_clock_gate u_read_sig_gate (
+    .clk         (clk),
+    .enable      (hash_valid | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (read_sig_clk)
+  );
+
+  hkc_clock_gate u_tag_sig_gate (
+    .clk         (clk),
+    .enable      (read_request | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (tag_sig_clk)
+  );
+
+  always @(posedge read_sig_clk) begin
     read_sig <= hash_sig;
+  end
+
+  always @(posedge tag_sig_clk) begin
     tag_sig <= read_sig;
   end
 
diff -ruN a/rtl/hkc_hash.v b/rtl/hkc_hash.v
--- a/rtl/hkc_hash.v	2026-12-26 17:24:49.432425586 +0000
+++ b/rtl/hkc_hash.v	2026-12-26 17:24:49.437308316 +0000
@@ -2,6 +2,7 @@
 module hkc_hash (
   input  wire         clk,
   input  wire         rst_n,
+  input  wire         scan_en,
   input  wire         in_valid,
   input  wire [1:0]   in_op,
   input  wire [127:0] in_key,
@@ -13,6 +14,13 @@
   output reg  [35:0]  hash_rows
 );
 
+  // LOCAL RESET
+  reg         reset_n;
+
+  always @(posedge clk) begin
+    reset_n <= rst_n;
+  end
+
   // CRC FUNCTIONS
   // Zero start, no reflection, no final inversion, key[127] first.
   function [31:0] crc32c;
@@ -55,8 +63,22 @@
       hash_valid <= in_valid;
   end
 
+  // The key and hashes are read only while hash_valid is set, so they load with the request alone. The
+  // operation stays on clk, because its idle value runs down the stages to the reply's status byte.
   always @(posedge clk) begin
     hash_op <= in_op;
+  end
+
+  wire hash_clk;
+
+  hkc_clock_gate u_hash_gate (
+    .clk         (clk),
+    .enable      (in_valid | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (hash_clk)
+  );
+
+  always @(posedge hash_clk) begin
     hash_key <= in_key;
     hash_set <= set_crc[7:0];
     hash_sig <= set_crc[31:8];
diff -ruN a/rtl/hkc_insert.v b/rtl/hkc_insert.v
--- a/rtl/hkc_insert.v	2026-12-26 17:24:49.432168255 +0000
+++ b/rtl/hkc_insert.v	2026-12-26 17:24:49.437224199 +0000
@@ -28,6 +28,7 @@
   output wire         commit_value_write, // in t+1
   output wire [7:0]   commit_set,
   output reg          commit_way,
+  output reg          commit_key_window, // in LOOKUP or WRITE
   output reg          cache_armed_match, // after e4
 
   // STATUS
@@ -78,10 +79,24 @@
     end
   endfunction
 
-  // Register accesses are several cycles apart, so this is current before any ARM or COMMIT.
+  // Register accesses are several cycles apart, so this is current before any ARM or COMMIT. It loads only
+  // at the edge after a key write and in reset, since ins_key changes at no other edge.
+  reg         key_loaded;
   reg  [31:0] key_crc;
+  wire        key_crc_clk;
 
   always @(posedge clk) begin
+    key_loaded <= key_write | ~reset_n;
+  end
+
+  hkc_clock_gate u_key_crc_gate (
+    .clk         (clk),
+    .enable      (key_loaded | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (key_crc_clk)
+  );
+
+  always @(posedge key_crc_clk) begin
     key_crc <= crc32c(ins_key);
   end
 
@@ -128,6 +143,16 @@
       commit_way <= lookup_way;
   end
 
+  // KEY SRAM WINDOW
+  // Set one edge ahead of every cycle in LOOKUP or WRITE, so that the key SRAMs' clock gates see a flop.
+  always @(posedge clk) begin
+    if (!reset_n)
+      commit_key_window <= 1'b0;
+    else
+      commit_key_window <= ((state == IDLE) & cmd_commit & ins_armed) | ((state == LOOKUP) & ~free_slot) |
+                           (state == CHOOSE) | ((state == WRITE) & ~free_slot);
+  end
+
   // ARM
   wire        arm_clk;
 
diff -ruN a/rtl/hkc_keystore.v b/rtl/hkc_keystore.v
--- a/rtl/hkc_keystore.v	2026-12-26 17:24:49.432679452 +0000
+++ b/rtl/hkc_keystore.v	2026-12-26 17:24:49.437381433 +0000
@@ -2,6 +2,7 @@
 module hkc_keystore (
   input  wire         clk,
   input  wire         rst_n,
+  input  wire         scan_en,
 
   // REQUEST AFTER E1
   input  wire         hash_valid,
@@ -14,15 +15,20 @@
   input  wire         commit_install,    // write slot t ends this cycle
   input  wire [7:0]   commit_set,
   input  wire         commit_way,
+  input  wire         commit_key_window, // the engine may look up or install in this cycle
   input  wire [127:0] ins_key,
   input  wire [5:0]   ins_length_m1,
   output wire         lookup_way,        // way chosen for the commit, valid in the cycle ending at s+1
 
   // VALUE STORE
+  output wire         value_read_next,   // GET at READ, in e2
   output wire         value_read,        // GET at TAG, in e3
   output wire [7:0]   value_set,
   output wire [1:0]   value_select,      // GET hit way, in e4
 
+  // STAGE VALID
+  output reg          read_request,      // request at TAG, in e3
+
   // FILTER
   output wire         tag_put_hit,       // PUT hit at VALUE, in e4
 
@@ -49,15 +55,15 @@
   localparam [1:0] OP_DELETE = 2'd3;
 
   integer i;
-  genvar set_index;
+  genvar bank;
+  genvar set_offset;
 
   // CACHE STATE
-  reg  [511:0]  valid_bits;              // bit 2*set+way
-  reg  [255:0]  victim_bits;
-  reg  [3071:0] length_bits;             // bits 12*set+6*way+5 down to 12*set+6*way
+  wire [511:0]  valid_bits;              // bit 2*set+way
+  wire [255:0]  victim_bits;
+  wire [3071:0] length_bits;             // bits 12*set+6*way+5 down to 12*set+6*way
 
   // READ STAGE REGISTERS
-  reg           read_request;
   reg  [1:0]    read_op;
   reg  [127:0]  read_key;
   reg  [7:0]    read_set;
@@ -95,22 +101,29 @@
   wire [127:0]  stored_key0;
   wire [127:0]  stored_key1;
 
+  // Both key SRAMs are clocked for every request and for the whole commit, so their gates see two flops.
+  wire          key_clock_enable = hash_valid | commit_key_window;
+
   hkc_sram_256x128 u_key_ram0 (
-    .clk        (clk),
-    .enable     (key_read | (commit_install & ~commit_way)),
-    .write      (commit_install),
-    .address    (set_address),
-    .write_data (ins_key),
-    .read_data  (stored_key0)
+    .clk          (clk),
+    .clock_enable (key_clock_enable),
+    .test_enable  (scan_en),
+    .enable       (key_read | (commit_install & ~commit_way)),
+    .write        (commit_install),
+    .address      (set_address),
+    .write_data   (ins_key),
+    .read_data    (stored_key0)
   );
 
   hkc_sram_256x128 u_key_ram1 (
-    .clk        (clk),
-    .enable     (key_read | (commit_install & commit_way)),
-    .write      (commit_install),
-    .address    (set_address),
-    .write_data (ins_key),
-    .read_data  (stored_key1)
+    .clk          (clk),
+    .clock_enable (key_clock_enable),
+    .test_enable  (scan_en),
+    .enable       (key_read | (commit_install & commit_way)),
+    .write        (commit_install),
+    .address      (set_address),
+    .write_data   (ins_key),
+    .read_data    (stored_key1)
   );
 
   // SET STATE READ
@@ -142,8 +155,23 @@
       read_request <= hash_valid;
   end
 
+  // The operation stays on clk, as its copies at TAG and VALUE do, because the reply's status byte shows it
+  // in idle cycles too. The rest of the stage is read only by a request at TAG and by the commit's way choice,
+  // which follow a load.
   always @(posedge clk) begin
     read_op <= hash_op;
+  end
+
+  wire          read_clk;
+
+  hkc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (hash_valid | commit_key_window | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always @(posedge read_clk) begin
     read_key <= hash_valid ? hash_key : ins_key;
     read_set <= set_address;
     read_valid <= set_valid & ~clear_bypass;
@@ -158,6 +186,7 @@
   wire          read_get = read_request & (read_op == OP_GET);
   wire          read_put = read_request & ((read_op == OP_PUT) | (read_op == OP_DELETE));
 
+  assign value_read_next = hash_valid & (hash_op == OP_GET);
   assign value_read = read_get;
   assign value_set = read_set;
 
@@ -180,9 +209,23 @@
     end
   end
 
+  // The operation and way reach the reply's status byte in every cycle, so they stay on clk. The rest of the
+  // tag stage is read only with a request at VALUE.
   always @(posedge clk) begin
     tag_op <= read_op;
     tag_way <= (read_get | read_put) & match1 & ~match0;
+  end
+
+  wire          tag_clk;
+
+  hkc_clock_gate u_tag_gate (
+    .clk         (clk),
+    .enable      (read_request | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (tag_clk)
+  );
+
+  always @(posedge tag_clk) begin
     tag_set <= read_set;
     tag_length <= {6{read_get & hit}} & hit_length;
     tag_installed <= {2{commit_install & (commit_set == read_set)}} & {commit_way, ~commit_way};
@@ -210,34 +253,65 @@
   end
 
   // STATE UPDATE
+  // A bank of 16 sets is clocked when a hit at VALUE or the commit engine can change it. The commit term
+  // spans the engine's whole lookup and install window, which is cheap because commits are rare.
   // An install at the same edge wins over a PUT clear of its way and over a GET hit's victim update.
   generate
-    for (set_index = 0; set_index < 256; set_index = set_index + 1) begin : set_state
-      wire install_here = commit_install & (commit_set == set_index);
-      wire update_here = tag_set == set_index;
-      wire [1:0] install_ways = {2{install_here}} & {commit_way, ~commit_way};
-      wire [1:0] clear_ways = {2{put_clear & update_here}} & {tag_way, ~tag_way};
-
-      always @(posedge clk) begin
-        if (!reset_n)
-          valid_bits[2*set_index +: 2] <= 2'b00;
-        else
-          valid_bits[2*set_index +: 2] <= (valid_bits[2*set_index +: 2] & ~clear_ways) | install_ways;
+    for (bank = 0; bank < 16; bank = bank + 1) begin : state_bank
+      wire        request_here = (tag_get_hit | tag_hit_put) & (tag_set[7:4] == bank);
+      wire        commit_here = commit_key_window & (commit_set[7:4] == bank);
+      wire        state_clk;
+      wire        length_clk;
+      reg [31:0]  valid;
+      reg [15:0]  victim;
+      reg [191:0] length;
+
+      hkc_clock_gate u_state_gate (
+        .clk         (clk),
+        .enable      (request_here | commit_here | ~reset_n),
+        .test_enable (scan_en),
+        .gated_clk   (state_clk)
+      );
+
+      hkc_clock_gate u_length_gate (
+        .clk         (clk),
+        .enable      (commit_here | ~reset_n),
+        .test_enable (scan_en),
+        .gated_clk   (length_clk)
+      );
+
+      for (set_offset = 0; set_offset < 16; set_offset = set_offset + 1) begin : set_state
+        wire [7:0] set_index = 16 * bank + set_offset;
+        wire install_here = commit_install & (commit_set == set_index);
+        wire update_here = tag_set == set_index;
+        wire [1:0] install_ways = {2{install_here}} & {commit_way, ~commit_way};
+        wire [1:0] clear_ways = {2{put_clear & update_here}} & {tag_way, ~tag_way};
+
+        always @(posedge state_clk) begin
+          if (!reset_n)
+            valid[2*set_offset +: 2] <= 2'b00;
+          else
+            valid[2*set_offset +: 2] <= (valid[2*set_offset +: 2] & ~clear_ways) | install_ways;
+        end
+
+        always @(posedge state_clk) begin
+          if (install_here)
+            victim[set_offset] <= ~commit_way;
+          else if (victim_update & update_here)
+            victim[set_offset] <= ~tag_way;
+        end
+
+        always @(posedge length_clk) begin
+          if (install_ways[0])
+            length[12*set_offset +: 6] <= ins_length_m1;
+          if (install_ways[1])
+            length[12*set_offset+6 +: 6] <= ins_length_m1;
+        end
       end
 
-      always @(posedge clk) begin
-        if (install_here)
-          victim_bits[set_index] <= ~commit_way;
-        else if (victim_update & update_here)
-          victim_bits[set_index] <= ~tag_way;
-      end
-
-      always @(posedge clk) begin
-        if (install_ways[0])
-          length_bits[12*set_index +: 6] <= ins_length_m1;
-        if (install_ways[1])
-          length_bits[12*set_index+6 +: 6] <= ins_length_m1;
-      end
+      assign valid_bits[32*bank +: 32] = valid;
+      assign victim_bits[16*bank +: 16] = victim;
+      assign length_bits[192*bank +: 192] = length;
     end
   endgenerate
 
diff -ruN a/rtl/hkc_regfile_128x64.v b/rtl/hkc_regfile_128x64.v
--- a/rtl/hkc_regfile_128x64.v	2026-12-26 17:24:49.432799677 +0000
+++ b/rtl/hkc_regfile_128x64.v	2026-12-26 17:24:49.437423882 +0000
@@ -1,25 +1,81 @@
-// Two-port 128x64 register file wrapper, one read and one write port on one clock.
+// Two-port 128x64 register file wrapper, one read and one write port on one clock, each port gated.
 module hkc_regfile_128x64 (
   input  wire        clk,
+  input  wire        test_enable,
+  input  wire        read_clock_enable,   // covers every cycle with read_enable set
   input  wire        read_enable,
   input  wire [6:0]  read_address,
   output wire [63:0] read_data,
+  input  wire        write_clock_enable,  // covers every cycle with write_enable set
   input  wire        write_enable,
   input  wire [6:0]  write_address,
   input  wire [63:0] write_data,
   input  wire [63:0] write_mask
 );
 
+  // CLOCK GATES
+  wire read_clk;
+  wire write_clk;
+
+  hkc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  hkc_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  (write_mask)
   );
 
+  // MACRO CLOCK CHECK
+  // The gated clocks rise in the same time step as clk but after it, so the check waits for the
+  // falling edge and then asks whether each port's clock rose since its access was sampled. Its state
+  // is two-state so that it starts known in a four-state simulation, and synthesis drops it unread.
+  bit read_edges;               // flips at every read clock edge
+  bit write_edges;              // flips at every write clock edge
+  bit read_sampled;
+  bit write_sampled;
+  bit read_edges_at_access;
+  bit write_edges_at_access;
+
+  always @(posedge read_clk) begin
+    read_edges <= ~read_edges;
+  end
+
+  always @(posedge write_clk) begin
+    write_edges <= ~write_edges;
+  end
+
+  always @(posedge clk) begin
+    read_sampled <= read_enable;
+    write_sampled <= write_enable;
+    read_edges_at_access <= read_edges;
+    write_edges_at_access <= write_edges;
+  end
+
+  always @(negedge clk) begin
+    if (read_sampled)
+      read_clocked: assert (read_edges != read_edges_at_access)
+        else $error("hkc_regfile_128x64: read without a read clock edge");
+    if (write_sampled)
+      write_clocked: assert (write_edges != write_edges_at_access)
+        else $error("hkc_regfile_128x64: write without a write clock edge");
+  end
+
 endmodule
diff -ruN a/rtl/hkc_regs.v b/rtl/hkc_regs.v
--- a/rtl/hkc_regs.v	2026-12-26 17:24:49.433715401 +0000
+++ b/rtl/hkc_regs.v	2026-12-26 17:24:49.437665114 +0000
@@ -326,9 +326,18 @@
     for (i = 0; i < COUNTERS; i = i + 1) begin : statistic
       wire write_low = write && any_strobe && word == STATISTICS + 2 * i;
       wire write_high = write && any_strobe && word == STATISTICS + 2 * i + 1;
+      wire gated_clk;
       reg [47:0] count;
 
-      always @(posedge clk) begin
+      // Any write opens every counter's gate, which keeps the address decode off the enables.
+      hkc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (event_pulse[i] | write | ~reset_n),
+        .test_enable (scan_en),
+        .gated_clk   (gated_clk)
+      );
+
+      always @(posedge gated_clk) begin
         if (!reset_n || statistics_clear)
           count <= 48'd0;
         else if (write_low)
@@ -360,7 +369,17 @@
         selected_counter = counter_value[k];
   end
 
-  always @(posedge clk) begin
+  // The snapshot and the sampled words below load only at a read's sampling edge.
+  wire sample_clk;
+
+  hkc_clock_gate u_sample_gate (
+    .clk         (clk),
+    .enable      (read | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (sample_clk)
+  );
+
+  always @(posedge sample_clk) begin
     if (!reset_n)
       snapshot <= 16'd0;
     else if (read && mapped_statistic && !word[0])
@@ -398,7 +417,7 @@
   reg        sampled_is_high;
   reg        sampled_error;
 
-  always @(posedge clk) begin
+  always @(posedge sample_clk) begin
     if (read) begin
       sampled_value <= ins_value[32 * word[3:0] +: 32];
       sampled_counter <= selected_counter[31:0];
@@ -416,8 +435,16 @@
   // there, so the flag's state after that edge is report_dropped_flag | report_dropped as the edge saw them,
   // the value that bit 0 is read with; and the address holds until the response is given.
   wire [31:0] late_bits = {26'd0, word == ID, 2'd0, (word == STATUS) & report_dropped_flag, 2'd0};
+  wire        response_clk;
+
+  hkc_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (write | read_waiting | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (response_clk)
+  );
 
-  always @(posedge clk) begin
+  always @(posedge response_clk) begin
     if (write) begin
       core_rdata <= 32'd0;
       core_error <= ~mapped;
diff -ruN a/rtl/hkc_report.v b/rtl/hkc_report.v
--- a/rtl/hkc_report.v	2026-12-26 17:24:49.433113053 +0000
+++ b/rtl/hkc_report.v	2026-12-26 17:24:49.437514702 +0000
@@ -43,7 +43,24 @@
       key_valid <= hash_valid;
   end
 
-  always @(posedge clk) begin
+  wire       read_clock;
+  wire       signature_clock;
+
+  hkc_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (hash_valid || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (read_clock)
+  );
+
+  hkc_clock_gate u_signature_gate (
+    .clk         (clk),
+    .enable      (key_valid || !reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (signature_clock)
+  );
+
+  always @(posedge read_clock) begin
     if (hash_valid) begin
       read_signature <= hash_sig;
       read_set <= hash_set;
@@ -52,7 +69,7 @@
 
   // Loaded at e3 and used in e5. The next request reaches its e3 no earlier than this one's e5, so a single
   // register covers both stages.
-  always @(posedge clk) begin
+  always @(posedge signature_clock) begin
     if (key_valid) begin
       signature <= read_signature;
       report_set <= read_set;
diff -ruN a/rtl/hkc_sketch.v b/rtl/hkc_sketch.v
--- a/rtl/hkc_sketch.v	2026-12-26 17:24:49.432968182 +0000
+++ b/rtl/hkc_sketch.v	2026-12-26 17:24:49.437459078 +0000
@@ -2,6 +2,7 @@
 module hkc_sketch (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        scan_en,
   input  wire        hash_valid,
   input  wire [1:0]  hash_op,
   input  wire [35:0] hash_rows,
@@ -64,6 +65,27 @@
     end
   end
 
+  // ROW GATES
+  // The epoch-0 wrap that sets every stale flag comes out of the 32-bit timer compare, too late for a gate
+  // enable, so the flag banks open for the whole of epoch 15 instead.
+  wire         address_clk;
+  wire         update_clk;
+  wire         last_epoch = epoch == 4'd15;
+
+  hkc_clock_gate u_address_gate (
+    .clk         (clk),
+    .enable      (counted | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (address_clk)
+  );
+
+  hkc_clock_gate u_update_gate (
+    .clk         (clk),
+    .enable      (update_valid | ~reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (update_clk)
+  );
+
   // ROWS
   wire [27:0]  read_address;
   wire [255:0] ram_read_data;
@@ -74,6 +96,7 @@
 
   genvar r;
   genvar k;
+  genvar bank;
   generate
     for (r = 0; r < 4; r = r + 1) begin : g_row
       reg  [6:0]   word_address;
@@ -81,7 +104,7 @@
       reg          bypass;
       reg          stale;
       reg  [63:0]  word;
-      reg  [127:0] stale_flags;
+      wire [127:0] stale_flags;
       wire [6:0]   address;
       wire         bypass_match;
       wire         word_stale;
@@ -99,7 +122,7 @@
       assign bypass_match = update_valid && (word_address == address);
 
       // READ EDGE
-      always @(posedge clk) begin
+      always @(posedge address_clk) begin
         if (counted) begin
           word_address <= address;
           counter_select <= hash_rows[9*r+1:9*r];
@@ -116,16 +139,40 @@
       end
 
       // STALE FLAGS
-      always @(posedge clk) begin
-        if (!reset_n || epoch_wrap)
-          stale_flags <= {128{1'b1}};
-        else if (update_valid)
-          stale_flags[word_address] <= 1'b0;
+      // Four banks of 32 flags, each clocked for a write to one of its words, in epoch 15 and in reset.
+      for (bank = 0; bank < 4; bank = bank + 1) begin : g_flag_bank
+        wire       gated_clk;
+        reg [31:0] flags;
+
+        hkc_clock_gate u_gate (
+          .clk         (clk),
+          .enable      ((update_valid & (word_address[6:5] == bank)) | last_epoch | ~reset_n),
+          .test_enable (scan_en),
+          .gated_clk   (gated_clk)
+        );
+
+        always @(posedge gated_clk) begin
+          if (!reset_n || epoch_wrap)
+            flags <= {32{1'b1}};
+          else if (update_valid && word_address[6:5] == bank)
+            flags[word_address[4:0]] <= 1'b0;
+        end
+
+        assign stale_flags[32*bank +: 32] = flags;
       end
 
       // READ DATA
       // The register keeps the word it wrote back, which is the bypass for a read of that word at the same edge.
-      always @(posedge clk) begin
+      wire word_clk;
+
+      hkc_clock_gate u_word_gate (
+        .clk         (clk),
+        .enable      (update_valid | (read_valid & ~bypass) | ~reset_n),
+        .test_enable (scan_en),
+        .gated_clk   (word_clk)
+      );
+
+      always @(posedge word_clk) begin
         if (update_valid)
           word <= {epoch, counters_after};
         else if (read_valid && !bypass)
@@ -151,7 +198,7 @@
   endgenerate
 
   // UPDATED COUNTERS
-  always @(posedge clk) begin
+  always @(posedge update_clk) begin
     if (update_valid) begin
       update_counters <= counter_result;
       update_minimum_raised <= |counter_raised;
@@ -160,48 +207,61 @@
   end
 
   // SKETCH MACROS
+  // The read ports' gates take hash_valid, which covers counted and comes straight from a flop.
   hkc_regfile_128x64 u_row_ram0 (
-    .clk           (clk),
-    .read_enable   (counted),
-    .read_address  (read_address[6:0]),
-    .read_data     (ram_read_data[63:0]),
-    .write_enable  (update_valid),
-    .write_address (write_address[6:0]),
-    .write_data    (write_data[63:0]),
-    .write_mask    ({64{1'b1}})
+    .clk                (clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (hash_valid),
+    .read_enable        (counted),
+    .read_address       (read_address[6:0]),
+    .read_data          (ram_read_data[63:0]),
+    .write_clock_enable (update_valid),
+    .write_enable       (update_valid),
+    .write_address      (write_address[6:0]),
+    .write_data         (write_data[63:0]),
+    .write_mask         ({64{1'b1}})
   );
 
   hkc_regfile_128x64 u_row_ram1 (
-    .clk           (clk),
-    .read_enable   (counted),
-    .read_address  (read_address[13:7]),
-    .read_data     (ram_read_data[127:64]),
-    .write_enable  (update_valid),
-    .write_address (write_address[13:7]),
-    .write_data    (write_data[127:64]),
-    .write_mask    ({64{1'b1}})
+    .clk                (clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (hash_valid),
+    .read_enable        (counted),
+    .read_address       (read_address[13:7]),
+    .read_data          (ram_read_data[127:64]),
+    .write_clock_enable (update_valid),
+    .write_enable       (update_valid),
+    .write_address      (write_address[13:7]),
+    .write_data         (write_data[127:64]),
+    .write_mask         ({64{1'b1}})
   );
 
   hkc_regfile_128x64 u_row_ram2 (
-    .clk           (clk),
-    .read_enable   (counted),
-    .read_address  (read_address[20:14]),
-    .read_data     (ram_read_data[191:128]),
-    .write_enable  (update_valid),
-    .write_address (write_address[20:14]),
-    .write_data    (write_data[191:128]),
-    .write_mask    ({64{1'b1}})
+    .clk                (clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (hash_valid),
+    .read_enable        (counted),
+    .read_address       (read_address[20:14]),
+    .read_data          (ram_read_data[191:128]),
+    .write_clock_enable (update_valid),
+    .write_enable       (update_valid),
+    .write_address      (write_address[20:14]),
+    .write_data         (write_data[191:128]),
+    .write_mask         ({64{1'b1}})
   );
 
   hkc_regfile_128x64 u_row_ram3 (
-    .clk           (clk),
-    .read_enable   (counted),
-    .read_address  (read_address[27:21]),
-    .read_data     (ram_read_data[255:192]),
-    .write_enable  (update_valid),
-    .write_address (write_address[27:21]),
-    .write_data    (write_data[255:192]),
-    .write_mask    ({64{1'b1}})
+    .clk                (clk),
+    .test_enable        (scan_en),
+    .read_clock_enable  (hash_valid),
+    .read_enable        (counted),
+    .read_address       (read_address[27:21]),
+    .read_data          (ram_read_data[255:192]),
+    .write_clock_enable (update_valid),
+    .write_enable       (update_valid),
+    .write_address      (write_address[27:21]),
+    .write_data         (write_data[255:192]),
+    .write_mask         ({64{1'b1}})
   );
 
 endmodule
diff -ruN a/rtl/hkc_sram_256x128.v b/rtl/hkc_sram_256x128.v
--- a/rtl/hkc_sram_256x128.v	2026-12-26 17:24:49.433240412 +0000
+++ b/rtl/hkc_sram_256x128.v	2026-12-26 17:24:49.437555448 +0000
@@ -1,15 +1,28 @@
-// Single-port 256x128 SRAM wrapper around the kit macro.
+// Single-port 256x128 SRAM wrapper around the kit macro, with its own clock gate.
 module hkc_sram_256x128 (
   input  wire         clk,
-  input  wire         enable,   // read or write this cycle
+  input  wire         clock_enable,  // covers every cycle with enable set
+  input  wire         test_enable,
+  input  wire         enable,        // read or write this cycle
   input  wire         write,
   input  wire [7:0]   address,
   input  wire [127:0] write_data,
   output wire [127:0] read_data
 );
 
+  // CLOCK GATE
+  // The gate takes the place of the macro's own clock buffer, so its clock arrives ahead of the registers'.
+  wire macro_clk;
+
+  hkc_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (clock_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
@@ -17,4 +30,27 @@
     .rd_out  (read_data)
   );
 
+  // MACRO CLOCK CHECK
+  // The gated clock rises in the same time step as clk but after it, so the check waits for the
+  // falling edge and then asks whether the macro clock rose since the access was sampled. Its state
+  // is two-state so that it starts known in a four-state simulation, and synthesis drops it unread.
+  bit macro_edges;              // flips at every macro clock edge
+  bit access_sampled;
+  bit edges_at_access;
+
+  always @(posedge macro_clk) begin
+    macro_edges <= ~macro_edges;
+  end
+
+  always @(posedge clk) begin
+    access_sampled <= enable;
+    edges_at_access <= macro_edges;
+  end
+
+  always @(negedge clk) begin
+    if (access_sampled)
+      macro_clocked: assert (macro_edges != edges_at_access)
+        else $error("hkc_sram_256x128: access without a macro clock edge");
+  end
+
 endmodule
diff -ruN a/rtl/hkc_valstore.v b/rtl/hkc_valstore.v
--- a/rtl/hkc_valstore.v	2026-12-26 17:24:49.433351459 +0000
+++ b/rtl/hkc_valstore.v	2026-12-26 17:24:49.437590494 +0000
@@ -1,22 +1,46 @@
 // Cache value store with one SRAM per way and 16-byte stripe, and the value register.
 module hkc_valstore (
   input  wire         clk,
+  input  wire         rst_n,
+  input  wire         scan_en,
 
   // GET READ
+  input  wire         value_read_next,   // in e2
   input  wire         value_read,        // in e3
   input  wire [7:0]   value_set,         // in e3
   input  wire [1:0]   value_select,      // GET hit way, in e4
+  input  wire         cache_get_hit,     // GET hit, after e4
 
   // COMMIT WRITE
+  input  wire         commit_install,    // in t
   input  wire         commit_value_write, // in t+1
   input  wire [7:0]   commit_set,
   input  wire         commit_way,
   input  wire [511:0] ins_value,
 
   // VALUE AFTER E4
-  output reg  [511:0] cache_value        // zero unless GET hit
+  output wire [511:0] cache_value        // zero unless GET hit
 );
 
+  // LOCAL RESET
+  reg           reset_n;
+
+  always @(posedge clk) begin
+    reset_n <= rst_n;
+  end
+
+  // CLOCK ENABLES
+  // Each way's gate enable is its port access registered one edge early: a GET at READ reads both ways at
+  // TAG, and a commit install at t writes its way's stripes at t+1.
+  reg  [1:0]    way_clock_enable;
+
+  always @(posedge clk) begin
+    if (!reset_n)
+      way_clock_enable <= 2'b00;
+    else
+      way_clock_enable <= {2{value_read_next}} | ({2{commit_install}} & {commit_way, ~commit_way});
+  end
+
   // PORT CONTROL
   // The write at t+1 never meets a GET read, because no request is at READ on t.
   wire          enable0 = value_read | (commit_value_write & ~commit_way);
@@ -34,75 +58,91 @@
   wire [127:0]  stripe_w1_s3;
 
   hkc_sram_256x128 u_value_ram_w0_s0 (
-    .clk        (clk),
-    .enable     (enable0),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[127:0]),
-    .read_data  (stripe_w0_s0)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[0]),
+    .test_enable  (scan_en),
+    .enable       (enable0),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[127:0]),
+    .read_data    (stripe_w0_s0)
   );
 
   hkc_sram_256x128 u_value_ram_w0_s1 (
-    .clk        (clk),
-    .enable     (enable0),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[255:128]),
-    .read_data  (stripe_w0_s1)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[0]),
+    .test_enable  (scan_en),
+    .enable       (enable0),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[255:128]),
+    .read_data    (stripe_w0_s1)
   );
 
   hkc_sram_256x128 u_value_ram_w0_s2 (
-    .clk        (clk),
-    .enable     (enable0),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[383:256]),
-    .read_data  (stripe_w0_s2)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[0]),
+    .test_enable  (scan_en),
+    .enable       (enable0),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[383:256]),
+    .read_data    (stripe_w0_s2)
   );
 
   hkc_sram_256x128 u_value_ram_w0_s3 (
-    .clk        (clk),
-    .enable     (enable0),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[511:384]),
-    .read_data  (stripe_w0_s3)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[0]),
+    .test_enable  (scan_en),
+    .enable       (enable0),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[511:384]),
+    .read_data    (stripe_w0_s3)
   );
 
   hkc_sram_256x128 u_value_ram_w1_s0 (
-    .clk        (clk),
-    .enable     (enable1),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[127:0]),
-    .read_data  (stripe_w1_s0)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[1]),
+    .test_enable  (scan_en),
+    .enable       (enable1),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[127:0]),
+    .read_data    (stripe_w1_s0)
   );
 
   hkc_sram_256x128 u_value_ram_w1_s1 (
-    .clk        (clk),
-    .enable     (enable1),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[255:128]),
-    .read_data  (stripe_w1_s1)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[1]),
+    .test_enable  (scan_en),
+    .enable       (enable1),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[255:128]),
+    .read_data    (stripe_w1_s1)
   );
 
   hkc_sram_256x128 u_value_ram_w1_s2 (
-    .clk        (clk),
-    .enable     (enable1),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[383:256]),
-    .read_data  (stripe_w1_s2)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[1]),
+    .test_enable  (scan_en),
+    .enable       (enable1),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[383:256]),
+    .read_data    (stripe_w1_s2)
   );
 
   hkc_sram_256x128 u_value_ram_w1_s3 (
-    .clk        (clk),
-    .enable     (enable1),
-    .write      (commit_value_write),
-    .address    (address),
-    .write_data (ins_value[511:384]),
-    .read_data  (stripe_w1_s3)
+    .clk          (clk),
+    .clock_enable (way_clock_enable[1]),
+    .test_enable  (scan_en),
+    .enable       (enable1),
+    .write        (commit_value_write),
+    .address      (address),
+    .write_data   (ins_value[511:384]),
+    .read_data    (stripe_w1_s3)
   );
 
   // STRIPE SELECT
@@ -110,11 +150,32 @@
   wire [127:0]  select0 = {128{value_select[0]}};
   wire [127:0]  select1 = {128{value_select[1]}};
 
-  always @(posedge clk) begin
-    cache_value[127:0] <= (select0 & stripe_w0_s0) | (select1 & stripe_w1_s0);
-    cache_value[255:128] <= (select0 & stripe_w0_s1) | (select1 & stripe_w1_s1);
-    cache_value[383:256] <= (select0 & stripe_w0_s2) | (select1 & stripe_w1_s2);
-    cache_value[511:384] <= (select0 & stripe_w0_s3) | (select1 & stripe_w1_s3);
-  end
+  // VALUE REGISTER
+  // The register loads a GET hit's value and returns to zero at the next edge, so it holds only zeros
+  // between hits. One gate a stripe, beside that stripe's SRAM pair.
+  wire [511:0]  way0_data = {stripe_w0_s3, stripe_w0_s2, stripe_w0_s1, stripe_w0_s0};
+  wire [511:0]  way1_data = {stripe_w1_s3, stripe_w1_s2, stripe_w1_s1, stripe_w1_s0};
+
+  genvar stripe;
+
+  generate
+    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : value_register
+      wire        gated_clk;
+      reg [127:0] value;
+
+      hkc_clock_gate u_gate (
+        .clk         (clk),
+        .enable      ((|value_select) | cache_get_hit | ~reset_n),
+        .test_enable (scan_en),
+        .gated_clk   (gated_clk)
+      );
+
+      always @(posedge gated_clk) begin
+        value <= (select0 & way0_data[128*stripe +: 128]) | (select1 & way1_data[128*stripe +: 128]);
+      end
+
+      assign cache_value[128*stripe +: 128] = value;
+    end
+  endgenerate
 
 endmodule
