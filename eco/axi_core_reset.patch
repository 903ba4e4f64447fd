--- a/rtl/hkc.v
+++ b/rtl/hkc.v
@@ -366,7 +366,8 @@
     .core_acknowledge (core_acknowledge),
     .core_rdata       (core_rdata),
     .core_error       (core_error),
-    .core_ready       (core_ready)
+    .core_ready       (core_ready),
+    .rst_n            (rst_n)
   );
 
   hkc_egress u_egress (
--- a/rtl/hkc_axi.v
+++ b/rtl/hkc_axi.v
@@ -33,7 +33,8 @@
   input  wire        core_acknowledge,
   input  wire [31:0] core_rdata,
   input  wire        core_error,
-  input  wire        core_ready
+  input  wire        core_ready,
+  input  wire        rst_n
 );
 
   localparam [1:0] OKAY = 2'b00;
@@ -49,19 +50,22 @@
 
   // ARBITRATION
   // Ready is raised one edge ahead of the transfer, so a new access starts only from an idle slave and
-  // an idle core. A write and a read that wait together take turns.
+  // an idle core. A write and a read that wait together take turns. The core reset is taken straight from
+  // its port as well as from core_ready, one clk edge later, so that a reset sampled at the edge that
+  // would raise ready keeps it low.
   wire write_waiting = s_axi_awvalid & s_axi_wvalid;
   wire read_waiting = s_axi_arvalid;
   wire idle = ~axi_request & ~s_axi_bvalid & ~s_axi_rvalid & ~write_ready & ~read_ready;
-  wire start = idle & ~core_acknowledge & core_ready;
+  wire start = idle & ~core_acknowledge & core_ready & rst_n;
   wire start_write = start & write_waiting & (~read_waiting | ~last_write);
   wire start_read = start & read_waiting & ~start_write;
   wire take_write = write_ready & write_waiting;
   wire take_read = read_ready & read_waiting;
 
   // COMPLETION
-  // A core in reset will never acknowledge, so the access ends with SLVERR. Ready is registered, so a
-  // transfer can still be taken just after rst_n falls; it is refused at once and never reaches the core.
+  // A core in reset will never acknowledge, so the access ends with SLVERR. Ready is registered and must
+  // be settled half an s_axi_aclk period before the transfer, so a core reset that starts at the transfer's
+  // edge or the clk edge before it is not seen in time, and the transfer is answered SLVERR.
   wire refuse = (take_write | take_read) & ~core_ready;
   wire complete = axi_request & (core_acknowledge | ~core_ready);
   wire [1:0] response = (core_acknowledge & ~core_error) ? OKAY : SLVERR;
