diff -ruN a/rtl/hkc_egress.v b/rtl/hkc_egress.v
--- a/rtl/hkc_egress.v
+++ b/rtl/hkc_egress.v
@@ -17,9 +17,6 @@
   output reg  [719:0] rsp_data
 );
 
-  localparam [1:0] OP_GET = 2'd1;
-  localparam [1:0] OP_PUT = 2'd2;
-
   // XFER REGISTER
   // The cache units give a zero value and way unless the request hit, so only the length needs a select.
   reg         xfer_valid;
@@ -44,7 +41,7 @@
     xfer_value <= cache_value;
     xfer_hit <= cache_get_hit;
     xfer_len_m1 <= cache_len_m1;
-    xfer_class <= (cache_op == OP_GET || cache_op == OP_PUT) ? cache_op : 2'd0;
+    xfer_class <= cache_op;
     xfer_put_hit <= cache_put_hit;
     xfer_way <= cache_way;
     xfer_armed_match <= cache_armed_match;
diff -ruN a/rtl/hkc_insert.v b/rtl/hkc_insert.v
--- a/rtl/hkc_insert.v
+++ b/rtl/hkc_insert.v
@@ -48,6 +48,7 @@
   end
 
   localparam [1:0] OP_PUT = 2'd2;
+  localparam [1:0] OP_DELETE = 2'd3;
 
   localparam [2:0] IDLE = 3'd0;
   localparam [2:0] LOOKUP = 3'd1;        // waiting for slot s
@@ -142,7 +143,7 @@
   end
 
   // A PUT at READ in the cycle of an ARM does not count, because the ARM clears the flag on that edge.
-  wire        put_match = hash_valid & (hash_op == OP_PUT) & ins_armed & (hash_sig == armed_sig);
+  wire        put_match = hash_valid & ((hash_op == OP_PUT) | (hash_op == OP_DELETE)) & ins_armed & (hash_sig == armed_sig);
 
   always @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/hkc_keystore.v b/rtl/hkc_keystore.v
--- a/rtl/hkc_keystore.v
+++ b/rtl/hkc_keystore.v
@@ -46,6 +46,7 @@
 
   localparam [1:0] OP_GET = 2'd1;
   localparam [1:0] OP_PUT = 2'd2;
+  localparam [1:0] OP_DELETE = 2'd3;
 
   integer i;
   genvar set_index;
@@ -86,7 +87,7 @@
 
   // SET ADDRESS
   // Slots s and t never carry a request at READ, so the commit takes the address then.
-  wire          request_lookup = hash_valid & ((hash_op == OP_GET) | (hash_op == OP_PUT));
+  wire          request_lookup = hash_valid & ((hash_op == OP_GET) | (hash_op == OP_PUT) | (hash_op == OP_DELETE));
   wire [7:0]    set_address = hash_valid ? hash_set : commit_set;
   wire          key_read = request_lookup | commit_lookup;
 
@@ -155,7 +156,7 @@
   wire          match1 = read_valid[1] & (stored_key1 == read_key);
   wire          hit = match0 | match1;
   wire          read_get = read_request & (read_op == OP_GET);
-  wire          read_put = read_request & (read_op == OP_PUT);
+  wire          read_put = read_request & ((read_op == OP_PUT) | (read_op == OP_DELETE));
 
   assign value_read = read_get;
   assign value_set = read_set;
diff -ruN a/rtl/hkc_regs.v b/rtl/hkc_regs.v
--- a/rtl/hkc_regs.v
+++ b/rtl/hkc_regs.v
@@ -61,6 +61,7 @@
 
   localparam [1:0] OP_GET = 2'd1;
   localparam [1:0] OP_PUT = 2'd2;
+  localparam [1:0] OP_DELETE = 2'd3;
 
   localparam [2:0] RESULT_INSTALLED = 3'd1;
 
@@ -82,7 +83,7 @@
   localparam integer COUNTERS = 11;
   localparam [5:0] STATISTIC_WORDS = 6'd22;
 
-  localparam [31:0] ID_VALUE = 32'h484B4301;
+  localparam [31:0] ID_VALUE = 32'h484B4311;
   localparam [7:0] FILTER_SIZE = FILTER_ENTRIES;
   localparam [31:0] PARAMS_VALUE = {4'd0, 8'd32, 8'd8, 4'd6, FILTER_SIZE};
 
@@ -294,9 +295,9 @@
   assign event_pulse[0] = cache_valid;
   assign event_pulse[1] = cache_get_hit;
   assign event_pulse[2] = cache_miss & (cache_op == OP_GET);
-  assign event_pulse[3] = cache_valid & (cache_op == OP_PUT);
+  assign event_pulse[3] = cache_valid & ((cache_op == OP_PUT) | (cache_op == OP_DELETE));
   assign event_pulse[4] = cache_put_hit;
-  assign event_pulse[5] = cache_valid & (cache_op != OP_GET) & (cache_op != OP_PUT);
+  assign event_pulse[5] = cache_valid & (cache_op == 2'd0);
   assign event_pulse[6] = spacing_drop;
   assign event_pulse[7] = report_reported;
   assign event_pulse[8] = report_dropped;
diff -ruN a/rtl/hkc_sketch.v b/rtl/hkc_sketch.v
--- a/rtl/hkc_sketch.v
+++ b/rtl/hkc_sketch.v
@@ -52,7 +52,7 @@
   reg  read_valid;    // after e2
   reg  update_valid;  // after e3
 
-  assign counted = hash_valid && (hash_op == 2'd1 || hash_op == 2'd2);
+  assign counted = hash_valid && (hash_op == 2'd1 || hash_op == 2'd2 || hash_op == 2'd3);
 
   always @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,9 +83,11 @@
        ``bready``
    * - ``+test=workload``
      - 15,100
-     - One request every two cycles for 5,000 requests with the CPU inserting reported keys, printing
-       ``FIGURE reply_interval_cycles`` and ``FIGURE reply_latency_cycles``; every GET hit is checked against a
-       server that counts the PUTs of each key (the guarantee)
+     - One request every two cycles for 5,000 requests (78% GET, 12% PUT, 6% DELETE, 4% ``op`` 0) with the CPU
+       inserting reported keys, printing ``FIGURE reply_interval_cycles`` and ``FIGURE reply_latency_cycles``;
+       every GET hit is checked against a server that counts the PUTs and DELETEs of each key (the guarantee), and
+       the run needs at least 100 DELETEs, 10 DELETE hits and one DELETE of the armed key (case
+       ``workload_deletes``)
    * - ``+test=protocol``
      - 1,300
      - The six counterexamples of the protocol models as directed cases, below
@@ -101,9 +103,17 @@
        victim values as left by GET hits and by installs, an invalid way taken whatever the victim, PUT clears of
        each way while the other stays valid, and a last pass that reads every victim bit and both keys of every
        set after all other sets were used
+   * - ``+test=delete``
+     - 7,100
+     - DELETE requests (``op`` 3) of release 1.1, one case after each core reset: a DELETE miss
+       (``delete_miss``), a DELETE hit followed by GETs of its key and of the set's other way at +2 and +4
+       (``delete_hit_then_get``), a DELETE of the armed key with its READ edge swept around the commit slot
+       (``delete_armed_key``), a DELETE hit entering the filter and refusing a later commit
+       (``delete_filter_refusal``), DELETEs with the filter full (``delete_filter_full``), and the status byte
+       for every op class, ``PUTS``, ``PUT_HITS``, ``OTHERS`` and ``ID`` (``delete_status_counters_id``)
 
-The workload run gives the activity for power. All eleven runs take about 10 s in Verilator, after a build of
-about two minutes.
+The workload run gives the activity for power. All twelve runs take about 10 s in Verilator, after a build of
+about two minutes. Each directed DELETE case prints ``CASE <name> PASS`` or ``CASE <name> FAIL``.
 
 Advance to epoch 0 over words of epoch 0
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -207,7 +217,9 @@
 Running
 -------
 
-``make bench`` builds the bench with Verilator and runs all eleven runs from the repository root. The build is::
+``make eco-bench`` applies this release's patch to a copy of the sources in ``build/hkc_delete/src`` and runs all
+twelve runs of ``eco/hkc_delete.json`` there, and ``make bench`` runs release 1.0's eleven. For release 1.0 the
+build is::
 
     verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -j 4 --Mdir build/tb-verilator/obj \
       --top-module hkc_tb tb/hkc_ref.sv tb/hkc_tb.sv \
diff -ruN a/tb/hkc_ref.sv b/tb/hkc_ref.sv
--- a/tb/hkc_ref.sv
+++ b/tb/hkc_ref.sv
@@ -9,6 +9,7 @@
 
   localparam bit [1:0] OP_GET = 2'd1;
   localparam bit [1:0] OP_PUT = 2'd2;
+  localparam bit [1:0] OP_DELETE = 2'd3;
 
   localparam bit [1:0] RESP_OKAY = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -36,7 +37,17 @@
   localparam bit [11:0] ADDR_VALUE0 = 12'h040;
   localparam bit [11:0] ADDR_STATS = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h484B4301;
+  localparam bit [31:0] ID_VALUE = 32'h484B4311;
+
+  // OP CLASSES
+  // A DELETE is looked up, filtered, armed and counted exactly as a PUT, and only op 0 passes untouched.
+  function automatic bit looked_up(bit [1:0] op);
+    return op != 2'd0;
+  endfunction
+
+  function automatic bit writes_key(bit [1:0] op);
+    return op == OP_PUT || op == OP_DELETE;
+  endfunction
 
   function automatic bit [31:0] params_value(int filter_entries);
     return {4'd0, 8'd32, 8'd8, 4'd6, 8'(filter_entries)};
@@ -439,7 +450,7 @@
       bit [7:0] status;
       bit [719:0] word;
       status = 0;
-      status[1:0] = (r.op == OP_GET) ? 2'd1 : (r.op == OP_PUT) ? 2'd2 : 2'd0;
+      status[1:0] = r.op;
       status[2] = r.put_hit;
       status[3] = r.reported;
       status[4] = r.report_dropped;
@@ -799,7 +810,7 @@
       if (request_at(x - 4)) begin
         request_t r;
         r = ring[(x - 4) & 7];
-        if (r.op == OP_GET || r.op == OP_PUT) begin
+        if (looked_up(r.op)) begin
           for (int row = 0; row < 4; row++) begin
             int w;
             int k;
@@ -887,7 +898,7 @@
             if (r.prior[row] < minimum_before)
               minimum_before = r.prior[row];
           end
-          r.candidate = (r.op == OP_GET || r.op == OP_PUT) && !r.hit && !r.put_hit && r.threshold != 0 &&
+          r.candidate = looked_up(r.op) && !r.hit && !r.put_hit && r.threshold != 0 &&
                         estimate >= r.threshold && !table_has(r.sig) &&
                         (reported_table.size() < TABLE_ENTRIES || minimum_before < r.threshold);
           if (r.candidate) begin
@@ -949,7 +960,7 @@
       if (request_at(x - 2)) begin
         request_t r;
         r = ring[(x - 2) & 7];
-        if (r.op == OP_GET || r.op == OP_PUT) begin
+        if (looked_up(r.op)) begin
           for (int w = 0; w < 2; w++)
             if (cache_valid[r.set][w] && cache_key[r.set][w] == r.key) begin
               r.way = w;
@@ -964,7 +975,7 @@
             count(r.hit ? STAT_GET_HITS : STAT_GET_MISSES, r.n, r.n + COUNT_WINDOW);
           if (r.put_hit)
             count(STAT_PUT_HITS, r.n, r.n + COUNT_WINDOW);
-          if (r.op == OP_PUT && armed && arm_edge < x && r.sig == armed_sig) begin
+          if (writes_key(r.op) && armed && arm_edge < x && r.sig == armed_sig) begin
             armed_put = 1;
             r.armed_match = 1;
           end
@@ -1029,9 +1040,9 @@
           ring[x & 7] = r;
           last_accepted = x;
           count(STAT_REQUESTS, x, x + COUNT_WINDOW);
-          if (r.op == OP_PUT)
+          if (writes_key(r.op))
             count(STAT_PUTS, x, x + COUNT_WINDOW);
-          if (r.op != OP_GET && r.op != OP_PUT)
+          if (!looked_up(r.op))
             count(STAT_OTHERS, x, x + COUNT_WINDOW);
         end
       end
diff -ruN a/tb/hkc_tb.sv b/tb/hkc_tb.sv
--- a/tb/hkc_tb.sv
+++ b/tb/hkc_tb.sv
@@ -90,6 +90,7 @@
   longint cycle = 0;                       // index of the last rising edge of clk
   longint watchdog_limit = 200000;
   int errors = 0;
+  int errors_before_case = 0;              // the message limit counts from here
   bit verbose = 0;
   bit finished = 0;
 
@@ -134,11 +135,13 @@
   bit [159:0] port_reports [$];            // as taken from rpt_data
   longint port_report_edges [$];
   bit wrap_edges [longint];                // edges of an advance to epoch 0 in the model
+  bit keep_replies = 0;
+  bit [719:0] port_replies [longint];      // by sampling edge, as taken from rsp_data
 
   // SERVER VERSIONS FOR THE GUARANTEE
-  // Each PUT raises its key's version at the server in READ order. A GET hit must return the version
-  // counted from every PUT sampled before it, when the CPU writes that version into VALUE0 and the
-  // key's low word into VALUE1.
+  // Each PUT or DELETE raises its key's version at the server in READ order. A GET hit must return the
+  // version counted from every PUT and DELETE sampled before it, when the CPU writes that version into
+  // VALUE0 and the key's low word into VALUE1.
   bit check_guarantee = 0;
   int server_version [bit [127:0]];
   int expected_version [longint];
@@ -148,9 +151,9 @@
   // MESSAGES
   function automatic void fail(string text);
     errors++;
-    if (errors <= 60)
+    if (errors - errors_before_case <= 60)
       $display("ERROR at edge %0d: %s", cycle, text);
-    else if (errors == 61)
+    else if (errors - errors_before_case == 61)
       $display("ERROR: further errors are counted only");
   endfunction
 
@@ -661,7 +664,7 @@
       server_last = x;
       if (req_data[191:190] == OP_GET)
         expected_version[x] = server_version.exists(key) ? server_version[key] : 0;
-      else if (req_data[191:190] == OP_PUT)
+      else if (req_data[191:190] == OP_PUT || req_data[191:190] == OP_DELETE)
         server_version[key] = server_version.exists(key) ? server_version[key] + 1 : 1;
     end
 
@@ -811,6 +814,8 @@
       else begin
         n = accepted_edges.pop_front();
         reply_edges.push_back(x);
+        if (keep_replies)
+          port_replies[n] = rsp_data;
         if (check_guarantee && rsp_data[7] === 1'b1) begin
           bit [127:0] key;
           key = rsp_data[717:590];
@@ -1022,7 +1027,7 @@
     $display("registers: reset values");
     core_reset(4);
     idle(2);
-    read_expect(ADDR_ID, 32'h484B4301);
+    read_expect(ADDR_ID, 32'h484B4311);
     read_expect(ADDR_PARAMS, params_value(model.filter_entries));
     read_expect(ADDR_STATUS, 0);
     read_expect(ADDR_CONTROL, 0);
@@ -1045,9 +1050,9 @@
       read_expect(unmapped[i], 0, 32'hFFFFFFFF, RESP_SLVERR);
       write_expect(unmapped[i], 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
     end
-    read_expect(12'h001, 32'h484B4301);
-    read_expect(12'h002, 32'h484B4301);
-    read_expect(12'h003, 32'h484B4301);
+    read_expect(12'h001, 32'h484B4311);
+    read_expect(12'h002, 32'h484B4311);
+    read_expect(12'h003, 32'h484B4311);
     write_expect(12'h013, 32'h0000_0ABC, 4'hF, RESP_OKAY);
     read_expect(ADDR_THRESHOLD, 32'h0ABC);
     read_expect(12'h031, 63);
@@ -1058,7 +1063,7 @@
     write_expect(ADDR_EPOCH, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
     write_expect(ADDR_INSERT_STATUS, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
     write_expect(ADDR_STATUS, 32'hFFFFFFFE, 4'hF, RESP_OKAY);
-    read_expect(ADDR_ID, 32'h484B4301);
+    read_expect(ADDR_ID, 32'h484B4311);
     read_expect(ADDR_PARAMS, params_value(model.filter_entries));
     read_expect(ADDR_EPOCH, 0);
     read_expect(ADDR_INSERT_STATUS, 0);
@@ -1173,12 +1178,12 @@
     send_only(OP_GET, random_key());
     send_only(OP_PUT, random_key());
     send_only(2'd0, random_key());
-    send_only(2'd3, random_key());
+    send_only(OP_DELETE, random_key());
     drain();
     counter_expect(STAT_REQUESTS, 4);
     counter_expect(STAT_GET_MISSES, 1);
-    counter_expect(STAT_PUTS, 1);
-    counter_expect(STAT_OTHERS, 2);
+    counter_expect(STAT_PUTS, 2);
+    counter_expect(STAT_OTHERS, 1);
 
     // EVERY COUNTER WORD AND STROBE
     $display("registers: counter words");
@@ -2771,9 +2776,9 @@
       gap = choice < 60 ? 2 : choice < 85 ? $urandom_range(5, 3) : choice < 92 ? 1 : $urandom_range(20, 6);
       x = x + gap;
       choice = $urandom_range(99, 0);
-      op = choice < 50 ? OP_GET : choice < 85 ? OP_PUT : choice < 92 ? 2'd0 : 2'd3;
+      op = choice < 50 ? OP_GET : choice < 85 ? OP_PUT : choice < 92 ? 2'd0 : OP_DELETE;
       wait_until(x - 1);
-      if (quiet_puts && op == OP_PUT)
+      if (quiet_puts && writes_key(op))
         op = OP_GET;
       put_request(x, make_word(op, random_keys[$urandom_range(random_keys.size() - 1, 0)]));
     end
@@ -2924,8 +2929,8 @@
         fetch_edges.push_back(x);
       end else begin
         choice = $urandom_range(99, 0);
-        op = choice < 80 ? OP_GET : choice < 95 ? OP_PUT : 2'd0;
-        if (quiet_puts && op == OP_PUT)
+        op = choice < 78 ? OP_GET : choice < 90 ? OP_PUT : choice < 96 ? OP_DELETE : 2'd0;
+        if (quiet_puts && writes_key(op))
           op = OP_GET;
         word = make_word(op, workload_key(i >= count));
       end
@@ -3037,11 +3042,459 @@
       if (guarantee_hits < 100)
         fail("the workload must check at least 100 GET hits against the server");
     end
+    begin
+      int deletes;
+      int delete_hits;
+      int delete_matches;
+      deletes = 0;
+      delete_hits = 0;
+      delete_matches = 0;
+      foreach (model.history[k])
+        if (k >= stream_first && model.history[k].op == OP_DELETE) begin
+          deletes++;
+          delete_hits += model.history[k].put_hit;
+          delete_matches += model.history[k].armed_match;
+        end
+      $display("workload: %0d DELETEs, %0d of them hits, %0d matching the armed key", deletes, delete_hits,
+               delete_matches);
+      if (deletes < 100 || delete_hits < 10 || delete_matches < 1)
+        fail("the workload must mix in at least 100 DELETEs, 10 DELETE hits and one DELETE of the armed key");
+    end
     $display("FIGURE reply_interval_cycles %0.3f", interval);
     $display("FIGURE reply_latency_cycles %0d", latency_value);
     if (latency_errors != 0)
       fail($sformatf("%0d replies left at another latency", latency_errors));
     settle();
+    if (errors == 0)
+      $display("CASE workload_deletes PASS");
+    else
+      $display("CASE workload_deletes FAIL (%0d errors)", errors);
+  endtask
+
+  // =====================================================================================================
+  // DELETE
+  // =====================================================================================================
+
+  string case_name;
+  string case_lines [$];
+
+  // Every case starts from a core reset, so a case that fails leaves nothing behind for the next one.
+  task automatic case_begin(string name);
+    core_reset(4);
+    idle(4);
+    foreach (used_sets[s])
+      used_sets[s] = 0;
+    port_replies.delete();
+    port_reports.delete();
+    port_report_edges.delete();
+    case_name = name;
+    errors_before_case = errors;
+    $display("delete: %s from edge %0d", name, cycle);
+  endtask
+
+  task automatic case_end();
+    string line;
+    settle();
+    if (errors == errors_before_case)
+      line = $sformatf("CASE %s PASS", case_name);
+    else
+      line = $sformatf("CASE %s FAIL (%0d errors)", case_name, errors - errors_before_case);
+    case_lines.push_back(line);
+    $display("%s", line);
+  endtask
+
+  function automatic bit [7:0] status_of(bit [1:0] op_class, bit put_hit = 0, bit way = 0, bit armed_match = 0,
+                                         bit reported = 0);
+    return {1'b0, armed_match, way, 1'b0, reported, put_hit, op_class};
+  endfunction
+
+  function automatic bit [511:0] with_tag(bit [511:0] value, bit [31:0] tag);
+    return {value[511:32], tag};
+  endfunction
+
+  // Compares one reply, as taken from rsp_data, with the fields that the specification gives.
+  function automatic void reply_expect(string what, longint n, bit [7:0] status, bit hit = 0, bit [511:0] value = 0,
+                                       bit [6:0] len = 0);
+    bit [719:0] word;
+    if (!port_replies.exists(n)) begin
+      fail($sformatf("%s: no reply to the request sampled at %0d", what, n));
+      return;
+    end
+    word = port_replies[n];
+    if (!model.history.exists(n) || word[719:528] !== model.history[n].word)
+      fail($sformatf("%s: the reply to %0d does not carry the request word unchanged", what, n));
+    if (word[527:520] !== status)
+      fail($sformatf("%s: status %08b, the specification gives %08b", what, word[527:520], status));
+    if (word[7] !== hit || word[6:0] !== len || word[519:8] !== value)
+      fail($sformatf("%s: hit %b len %0d value[31:0] %08h, the specification gives hit %b len %0d value[31:0] %08h",
+                     what, word[7], word[6:0], word[39:8], hit, len, value[31:0]));
+  endfunction
+
+  function automatic void report_expect(string what, int index, bit [127:0] key, bit [14:0] estimate, bit [4:0] seq);
+    bit [159:0] report;
+    if (index >= port_reports.size()) begin
+      fail($sformatf("%s: report %0d never left rpt_data", what, index));
+      return;
+    end
+    report = port_reports[index];
+    if (report[159:32] !== key || report[31:17] !== estimate || report[16:13] !== 4'd0 ||
+        report[12:5] !== key_set(key) || report[4:0] !== seq)
+      fail($sformatf("%s: report %0d gives key %032h estimate %0d seq %0d, expected %032h estimate %0d seq %0d",
+                     what, index, report[159:32], report[31:17], report[4:0], key, estimate, seq));
+  endfunction
+
+  // A miss is forwarded, clears nothing, and is counted in the sketch and reported like a PUT.
+  task automatic delete_miss();
+    bit [127:0] key_k;
+    bit [127:0] key_a;
+    bit [127:0] key_b;
+    bit [511:0] value;
+    longint n [3];
+    longint m;
+    case_begin("delete_miss");
+    value = {16{$urandom()}};
+    set_value(value, 6'd19);
+    key_a = fresh_key();
+    key_b = key_like(key_a, MASK_SET);
+    insert_expect(key_a, 32'hDE1E_0A00);
+    reg_write(ADDR_THRESHOLD, 2);
+
+    // empty set: counts 1, 2 (reported) and 3 (already in the table)
+    key_k = fresh_key();
+    send(OP_GET, key_k, n[0]);
+    send(OP_DELETE, key_k, n[1]);
+    send(OP_DELETE, key_k, n[2]);
+
+    // the other key of a cached set
+    m = next_slot() + 2;
+    put_request(m, make_word(OP_DELETE, key_b));
+    put_request(m + 2, make_word(OP_GET, key_a));
+    settle();
+
+    reply_expect("GET before the DELETE miss", n[0], status_of(OP_GET));
+    reply_expect("DELETE miss at the threshold", n[1], status_of(OP_DELETE, 0, 0, 0, 1));
+    reply_expect("DELETE miss of a reported key", n[2], status_of(OP_DELETE));
+    reply_expect("DELETE miss in a cached set", m, status_of(OP_DELETE));
+    reply_expect("GET of the cached key after the DELETE miss", m + 2, status_of(OP_GET), 1,
+                 with_tag(value, 32'hDE1E_0A00), 7'd20);
+    expect_true(port_reports.size() == 1, $sformatf("one report expected, %0d left rpt_data", port_reports.size()));
+    report_expect("DELETE miss", 0, key_k, 2, 0);
+    read_expect(ADDR_STATUS, 32'h0);
+    case_end();
+  endtask
+
+  // A DELETE hit clears its way before the next request reads the set, and leaves the other way alone.
+  task automatic delete_hit_then_get();
+    bit [127:0] key_a;
+    bit [127:0] key_b;
+    bit [127:0] target;
+    bit [127:0] other;
+    bit [511:0] value;
+    bit [31:0] other_tag;
+    bit [5:0] length_m1;
+    longint n;
+    longint target_get;
+    longint other_get;
+    case_begin("delete_hit_then_get");
+    for (int way = 0; way < 2; way++)
+      for (int order = 0; order < 2; order++) begin
+        key_a = fresh_key();
+        key_b = key_like(key_a, MASK_SET);
+        value = {16{$urandom()}};
+        length_m1 = 6'(17 * (2 * way + order) + 5);
+        set_value(value, length_m1);
+        insert_expect(key_a, 32'hA000_0000 + 2 * way + order);
+        expect_true(model.result_way == 0, "bench placement: the first key must take way 0");
+        insert_expect(key_b, 32'hB000_0000 + 2 * way + order);
+        expect_true(model.result_way == 1, "bench placement: the second key must take way 1");
+        target = way ? key_b : key_a;
+        other = way ? key_a : key_b;
+        other_tag = way ? 32'hA000_0000 + 2 * way + order : 32'hB000_0000 + 2 * way + order;
+
+        // the GET two cycles behind reads the set on the clear's edge
+        n = next_slot() + 2;
+        target_get = order ? n + 4 : n + 2;
+        other_get = order ? n + 2 : n + 4;
+        put_request(n, make_word(OP_DELETE, target));
+        put_request(target_get, make_word(OP_GET, target));
+        put_request(other_get, make_word(OP_GET, other));
+        drain();
+        $display("delete: DELETE hit in way %0d at %0d, GET of the key at %0d, of the other way at %0d", way, n,
+                 target_get, other_get);
+        reply_expect($sformatf("DELETE hit in way %0d", way), n, status_of(OP_DELETE, 1, way));
+        reply_expect($sformatf("GET %0d cycles behind a DELETE hit in way %0d", target_get - n, way), target_get,
+                     status_of(OP_GET));
+        reply_expect($sformatf("GET of way %0d %0d cycles behind a DELETE hit in way %0d", !way, other_get - n, way),
+                     other_get, status_of(OP_GET, 0, !way), 1, with_tag(value, other_tag), {1'b0, length_m1} + 7'd1);
+        reg_write(ADDR_COMMAND, 32'h4);
+      end
+    case_end();
+  endtask
+
+  // A DELETE of the armed key sets the armed-PUT flag, cached or not, and is swept around the write slot.
+  task automatic delete_armed_key();
+    bit [127:0] key_k;
+    bit [511:0] value;
+    bit [2:0] result;
+    longint n;
+    longint m;
+    longint start;
+    int seen [int];
+    case_begin("delete_armed_key");
+    value = {16{$urandom()}};
+    set_value(value, 6'd63);
+
+    // uncached key
+    key_k = fresh_key();
+    arm_key(key_k);
+    send_only(OP_GET, key_k);
+    send(OP_DELETE, key_k, n);
+    drain();
+    commit_now(result);
+    send(OP_GET, key_k, m);
+    drain();
+    expect_true(result == RESULT_ARMED_PUT, "bench placement: the model must refuse the commit with ARMED_PUT");
+    reply_expect("DELETE miss of the armed key", n, status_of(OP_DELETE, 0, 0, 1));
+    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_ARMED_PUT), 32'h73);
+    reply_expect("GET after the refused commit", m, status_of(OP_GET));
+
+    // cached key, armed for an update
+    key_k = fresh_key();
+    insert_expect(key_k, 32'hA4ED_0001);
+    arm_key(key_k);
+    read_expect(ADDR_INSERT_STATUS, insert_status(1, 0, RESULT_INSTALLED), 32'h73);
+    send_only(OP_GET, key_k);
+    send(OP_DELETE, key_k, n);
+    drain();
+    commit_now(result);
+    send(OP_GET, key_k, m);
+    drain();
+    expect_true(result == RESULT_ARMED_PUT, "bench placement: the model must refuse the update with ARMED_PUT");
+    reply_expect("DELETE hit of the armed key", n, status_of(OP_DELETE, 1, 0, 1));
+    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_ARMED_PUT), 32'h73);
+    reply_expect("GET after the DELETE hit of the armed key", m, status_of(OP_GET));
+
+    // DELETE READ edge from t-4 to t+2
+    key_k = fresh_key();
+    set_key(key_k);
+    for (int offset = -4; offset <= 8; offset++)
+      for (int filler = 0; filler < 2; filler++) begin
+        int d;
+        reg_write(ADDR_COMMAND, 32'h4);
+        reg_write(ADDR_COMMAND, 32'h1);
+        send_only(OP_GET, key_k);
+        start = cycle + 12;
+        if (!start[0])
+          start++;
+        if (filler)
+          put_request(start + offset - 2, make_word(OP_GET, random_key()));
+        commit_with_request(start, offset, make_word(OP_DELETE, key_k), n, result);
+        send(OP_GET, key_k, m);
+        drain();
+        d = n + 2 - model.last_commit_t;
+        seen[d] = 1;
+        if (d < 0) begin
+          expect_true(result == RESULT_ARMED_PUT, $sformatf("bench placement: ARMED_PUT expected at t%0d", d));
+          reply_expect($sformatf("DELETE with READ at t%0d", d), n, status_of(OP_DELETE, 0, 0, 1));
+        end else begin
+          expect_true(result == RESULT_INSTALLED && model.result_way == 0,
+                      $sformatf("bench placement: an install in way 0 expected with the DELETE at t+%0d", d));
+          reply_expect($sformatf("DELETE with READ at t+%0d", d), n, status_of(OP_DELETE, 1, 0));
+        end
+        reply_expect($sformatf("GET after a DELETE with READ at t%s%0d", d < 0 ? "" : "+", d), m, status_of(OP_GET));
+        read_expect(ADDR_INSERT_STATUS, insert_status(0, d < 0, d < 0 ? RESULT_ARMED_PUT : RESULT_INSTALLED),
+                    32'h73);
+      end
+    foreach (seen[d])
+      $display("delete: DELETE READ edge at t%s%0d covered", d < 0 ? "" : "+", d);
+    for (int d = -4; d <= 2; d++)
+      if (d != 0 && d != -2 && !seen.exists(d))
+        fail($sformatf("the sweep did not place the DELETE's READ edge at t%0d", d));
+    case_end();
+  endtask
+
+  // A DELETE hit enters the filter, which refuses a commit of the key and of its signature.
+  task automatic delete_filter_refusal();
+    bit [127:0] key_k;
+    bit [127:0] key_j;
+    bit [511:0] value;
+    bit [2:0] result;
+    longint n;
+    longint m;
+    case_begin("delete_filter_refusal");
+    value = {16{$urandom()}};
+    set_value(value, 6'd31);
+    key_k = fresh_key();
+    insert_expect(key_k, 32'hF117_0001);
+    send(OP_DELETE, key_k, n);
+    drain();
+    reply_expect("DELETE hit", n, status_of(OP_DELETE, 1, 0));
+    read_expect(ADDR_STATUS, 32'h0000_0100);
+
+    insert_key(key_k, 32'hF117_0002, result);
+    expect_true(result == RESULT_FILTER, "bench placement: the model must refuse the commit with FILTER");
+    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_FILTER), 32'h73);
+    key_j = key_like(key_k, MASK_CRC32);
+    insert_key(key_j, 32'hF117_0003, result);
+    expect_true(result == RESULT_FILTER, "bench placement: the model must refuse the signature twin with FILTER");
+    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_FILTER), 32'h73);
+    send(OP_GET, key_k, m);
+    drain();
+    reply_expect("GET after the refused commit", m, status_of(OP_GET));
+
+    // installed again after a clear
+    reg_write(ADDR_COMMAND, 32'h4);
+    read_expect(ADDR_STATUS, 32'h0);
+    insert_expect(key_k, 32'hF117_0004);
+    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_INSTALLED), 32'h73);
+    send(OP_GET, key_k, m);
+    drain();
+    reply_expect("GET after the install that follows the clear", m, status_of(OP_GET), 1,
+                 with_tag(value, 32'hF117_0004), 7'd32);
+    case_end();
+  endtask
+
+  // DELETE hits fill the filter, and with it full a new signature sets the overflow flag.
+  task automatic delete_filter_full();
+    bit [127:0] keys [$];
+    bit [127:0] key_twin;
+    bit [127:0] key_k;
+    bit [127:0] key_u;
+    bit [511:0] value;
+    bit [2:0] result;
+    bit [31:0] full;
+    longint n;
+    longint m;
+    case_begin("delete_filter_full");
+    value = {16{$urandom()}};
+    set_value(value, 6'd7);
+    for (int i = 0; i < model.filter_entries; i++) begin
+      keys.push_back(fresh_key());
+      insert_expect(keys[i], 32'hFF00_0000 + i);
+    end
+    key_twin = key_like(keys[0], MASK_CRC32);
+    insert_expect(key_twin, 32'hFF10_0000);
+    expect_true(model.result_way == 1, "bench placement: the signature twin must take way 1");
+    key_k = fresh_key();
+    insert_expect(key_k, 32'hFF20_0000);
+    key_u = fresh_key();
+    full = {17'd0, 7'(model.filter_entries), 8'h00};
+
+    foreach (keys[i])
+      send_only(OP_DELETE, keys[i]);
+    drain();
+    read_expect(ADDR_STATUS, full);
+
+    // a miss and a hit of a signature already held leave the overflow flag clear
+    send(OP_DELETE, key_u, n);
+    send(OP_DELETE, key_twin, m);
+    drain();
+    reply_expect("DELETE miss with the filter full", n, status_of(OP_DELETE));
+    reply_expect("DELETE hit of a held signature with the filter full", m, status_of(OP_DELETE, 1, 1));
+    read_expect(ADDR_STATUS, full);
+
+    // a hit of a new signature overflows and still clears its key
+    n = next_slot() + 2;
+    put_request(n, make_word(OP_DELETE, key_k));
+    put_request(n + 2, make_word(OP_GET, key_k));
+    drain();
+    reply_expect("DELETE hit that overflows the filter", n, status_of(OP_DELETE, 1, 0));
+    reply_expect("GET two cycles behind the overflowing DELETE", n + 2, status_of(OP_GET));
+    read_expect(ADDR_STATUS, full | 32'h2);
+
+    insert_key(key_u, 32'hFF30_0000, result);
+    expect_true(result == RESULT_OVERFLOW, "bench placement: the model must refuse the commit with OVERFLOW");
+    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_OVERFLOW), 32'h73);
+    reg_write(ADDR_COMMAND, 32'h4);
+    read_expect(ADDR_STATUS, 32'h0);
+    insert_expect(key_u, 32'hFF30_0001);
+    send(OP_GET, key_u, m);
+    drain();
+    reply_expect("GET after the install that follows the clear", m, status_of(OP_GET), 1,
+                 with_tag(value, 32'hFF30_0001), 7'd8);
+    case_end();
+  endtask
+
+  // Status byte of every op class, the counters that DELETE joins, and the release in ID.
+  task automatic delete_status_counters_id();
+    bit [127:0] key_a;
+    bit [127:0] key_b;
+    bit [127:0] key_c;
+    bit [127:0] key_d;
+    bit [127:0] key_e;
+    bit [127:0] key_f;
+    bit [511:0] value;
+    bit [1:0] ops [11];
+    bit [127:0] keys [11];
+    longint n;
+    case_begin("delete_status_counters_id");
+    read_expect(ADDR_ID, 32'h484B4311);
+    read_expect(12'h003, 32'h484B4311);
+
+    value = {16{$urandom()}};
+    set_value(value, 6'd47);
+    key_a = fresh_key();
+    key_b = key_like(key_a, MASK_SET);
+    insert_expect(key_a, 32'h5A7A_0000);
+    insert_expect(key_b, 32'h5A7B_0000);
+    key_c = fresh_key();
+    key_d = fresh_key();
+    key_e = fresh_key();
+    key_f = fresh_key();
+    arm_key(key_f);
+    reg_write(ADDR_THRESHOLD, 1);
+    settle();
+    reg_write(ADDR_CONTROL, 32'h1);
+
+    ops = '{OP_GET, 2'd0, OP_GET, OP_PUT, OP_DELETE, 2'd0, OP_DELETE, OP_GET, 2'd0, OP_DELETE, OP_GET};
+    keys = '{key_a, key_a, key_a, key_c, key_d, key_e, key_b, key_b, key_f, key_f, key_e};
+    n = next_slot() + 2;
+    foreach (ops[i])
+      put_request(n + 2 * i, make_word(ops[i], keys[i]));
+    settle();
+
+    reply_expect("GET hit in way 0", n, status_of(OP_GET), 1, with_tag(value, 32'h5A7A_0000), 7'd48);
+    reply_expect("op 0 of a cached key", n + 2, status_of(2'd0));
+    reply_expect("GET hit after op 0 of its key", n + 4, status_of(OP_GET), 1, with_tag(value, 32'h5A7A_0000), 7'd48);
+    reply_expect("PUT miss", n + 6, status_of(OP_PUT, 0, 0, 0, 1));
+    reply_expect("DELETE miss", n + 8, status_of(OP_DELETE, 0, 0, 0, 1));
+    reply_expect("op 0 of an uncached key", n + 10, status_of(2'd0));
+    reply_expect("DELETE hit in way 1", n + 12, status_of(OP_DELETE, 1, 1));
+    reply_expect("GET two cycles behind the DELETE hit", n + 14, status_of(OP_GET, 0, 0, 0, 1));
+    reply_expect("op 0 of the armed key", n + 16, status_of(2'd0));
+    reply_expect("DELETE of the armed key", n + 18, status_of(OP_DELETE, 0, 0, 1, 1));
+    reply_expect("GET miss after op 0 of its key", n + 20, status_of(OP_GET, 0, 0, 0, 1));
+
+    // reports in order: PUT C, DELETE D, GET B, DELETE F, GET E, where op 0 added nothing to E's count
+    expect_true(port_reports.size() == 5, $sformatf("five reports expected, %0d left rpt_data", port_reports.size()));
+    report_expect("PUT miss", 0, key_c, 1, 0);
+    report_expect("DELETE miss", 1, key_d, 1, 1);
+    report_expect("GET behind the DELETE hit", 2, key_b, 3, 2);
+    report_expect("DELETE of the armed key", 3, key_f, 1, 3);
+    report_expect("GET after op 0", 4, key_e, 1, 4);
+
+    read_expect(ADDR_STATUS, 32'h0000_0100);
+    read_expect(ADDR_INSERT_STATUS, insert_status(1, 1, RESULT_INSTALLED), 32'h73);
+    counter_expect(STAT_REQUESTS, 11);
+    counter_expect(STAT_GET_HITS, 2);
+    counter_expect(STAT_GET_MISSES, 2);
+    counter_expect(STAT_PUTS, 4);
+    counter_expect(STAT_PUT_HITS, 1);
+    counter_expect(STAT_OTHERS, 3);
+    counter_expect(STAT_REPORTS, 5);
+    case_end();
+  endtask
+
+  task automatic test_delete();
+    keep_replies = 1;
+    delete_miss();
+    delete_hit_then_get();
+    delete_armed_key();
+    delete_filter_refusal();
+    delete_filter_full();
+    delete_status_counters_id();
+    foreach (case_lines[i])
+      $display("delete: %s", case_lines[i]);
   endtask
 
   // =====================================================================================================
@@ -3061,6 +3514,7 @@
       "protocol": test_protocol();
       "contract": test_contract();
       "sets": test_sets();
+      "delete": test_delete();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     settle();
