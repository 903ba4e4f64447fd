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
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,7 +20,9 @@
 - no unknown value on ``rsp_valid``, ``rpt_valid`` or the AXI control outputs after the first two edges.
 
 Statistics counters may count a request anywhere between its sampling edge and the edge after its reply, so the
-model gives each counter read a range and the low word read fixes the snapshot of the high word. Directed tests also
+model gives each counter read a range and the low word read fixes the snapshot of the high word. Bit 0 of
+``STATUS`` follows ``DROPPED`` and gets the same range. Bit 2 (``REPORT_DROPPED``) has exact edges in the interface,
+so the model compares it on every read. Directed tests also
 check that the model itself reached the case that they aim at, with messages that name the case.
 
 Clocks and timing
@@ -79,8 +81,9 @@
      - 20,000
      - Random requests at random spacing (spacing errors included) against 34 keys, three to a set in six sets and
        three pairs that share all counters, random
-       CPU insertions, commands, counter reads and writes and unmapped accesses, random ``rpt_ready`` and
-       ``bready``
+       CPU insertions, commands, counter reads and writes, ``STATUS`` writes that clear either flag or both, and
+       unmapped accesses, random ``rpt_ready`` with spells at 5% that fill the queue and drop candidates, and
+       random ``bready``
    * - ``+test=workload``
      - 15,100
      - One request every two cycles for 5,000 requests (78% GET, 12% PUT, 6% DELETE, 4% ``op`` 0) with the CPU
@@ -103,17 +106,20 @@
        victim values as left by GET hits and by installs, an invalid way taken whatever the victim, PUT clears of
        each way while the other stays valid, and a last pass that reads every victim bit and both keys of every
        set after all other sets were used
-   * - ``+test=delete``
-     - 7,100
+   * - ``+test=delete,dropped``
+     - 9,400
      - DELETE requests (``op`` 3) of release 1.1, one case after each core reset: a DELETE miss
        (``delete_miss``), a DELETE hit followed by GETs of its key and of the set's other way at +2 and +4
        (``delete_hit_then_get``), a DELETE of the armed key with its READ edge swept around the commit slot
        (``delete_armed_key``), a DELETE hit entering the filter and refusing a later commit
        (``delete_filter_refusal``), DELETEs with the filter full (``delete_filter_full``), and the status byte
-       for every op class, ``PUTS``, ``PUT_HITS``, ``OTHERS`` and ``ID`` (``delete_status_counters_id``)
+       for every op class, ``PUTS``, ``PUT_HITS``, ``OTHERS`` and ``ID`` (``delete_status_counters_id``). Then
+       ``STATUS.REPORT_DROPPED`` and ``ID`` of release 1.3, one case after each core reset (below)
 
 The workload run gives the activity for power. All twelve runs take about 10 s in Verilator, after a build of
-about two minutes. Each directed DELETE case prints ``CASE <name> PASS`` or ``CASE <name> FAIL``.
+about two minutes. Each directed case of the last run prints ``CASE <name> PASS`` or ``CASE <name> FAIL``.
+Sign-off takes twelve runs at most, so a run may list several tests, which run one after the other:
+``+test=delete,dropped`` is ``+test=delete`` followed by ``+test=dropped``, and each also runs alone.
 
 Advance to epoch 0 over words of epoch 0
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -187,6 +193,57 @@
      - PUT A reads at ``c+1`` (``t = c+4``) and at ``c+2`` (``t = c+3``)
      - ARMED_PUT both times
 
+Report drop cases
+~~~~~~~~~~~~~~~~~
+
+Each case but the last starts with nine reports waiting, ``rpt_ready`` low and ``THRESHOLD`` at 1, so that a GET
+of a new key sampled at ``n`` is dropped at ``e5 = n+5`` and sets the flag for a read at ``e6 = n+6``. The bench
+places register accesses at chosen edges ``c`` and ``w`` as for the commands above, and fails with "bench
+placement" when an access, a push or a drop misses its edge. Reads and writes are performed on even edges only,
+since the slave takes transfers on ``s_axi_aclk``, so the drop's edge is moved around the access instead.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Placement in the bench
+     - Expected bit 2
+   * - ``dropped_set_edge``
+     - A read at ``c``, with the drop's ``e6`` at ``c+2`` down to ``c-2``
+     - 0 for a read at ``e6-2`` and ``e6-1`` (that is ``e5``), 1 at ``e6``, ``e6+1`` and ``e6+2``, then 1 on a
+       later read
+   * - ``dropped_clear_edges``
+     - A clearing write at ``w`` with no drop near it, then with the drop's ``e6`` at ``w-2`` to ``w+2``, from a
+       clear and from a set flag (review G1)
+     - 0 with no drop, 0 for ``e6`` at ``w-2`` and ``w-1``, 1 for ``e6`` at ``w`` (the set wins), ``w+1`` and
+       ``w+2``, on a read after ``w``
+   * - ``dropped_held_read``
+     - A read at ``c`` with ``rready`` low until ``c+24``, drops flagged at ``c+1``, ``c+3`` up to ``c+15``, and
+       a write to ``ID`` waiting beside the response (review G2)
+     - 0 in the held response, which must not change while it waits, then 1
+   * - ``dropped_clear_bits``
+     - Writes to ``STATUS`` with both flags set: 1 to bit 0 alone, 1 to bit 2 with byte strobe 0 off and with no
+       strobe, 0, 1 to every bit but bit 2, 1 to bit 2 alone, 1 to bit 2 with strobe 0 alone, 1 to both
+     - Each flag cleared only by a 1 in its own bit with strobe 0 set
+   * - ``dropped_after_reset``
+     - The flag set, then ``rst_n`` low for four edges and high from edge ``r``, ``THRESHOLD`` written at
+       ``r+4`` at the latest and a GET of a new key at ``r``, ``r+2`` up to ``r+18``, with reads at ``r+12``
+       and ``r+24``
+     - 0 at ``r+12``, 1 at ``r+24``, where the tenth GET has its ``e6``
+   * - ``dropped_reset_traffic``
+     - One request every two edges with the queue full, ``STATUS`` read back to back, and ``rst_n`` for four or
+       five edges at four phases
+     - 1 before the reset, 0 after it while ``THRESHOLD`` is 0
+   * - ``dropped_id``
+     - ``ID`` and every other readable register read with the flag set
+     - ``ID`` 0x484B4331, no other register shows the flag
+
+No request can be dropped in the first cycle after ``rst_n``, because the reset clears ``THRESHOLD`` and the report
+queue. A candidate needs ``THRESHOLD`` written, at ``r+2`` at the earliest and at ``r+4`` at the latest for a GET
+sampled at ``r``, and a drop needs nine reports waiting. At one request every two edges from ``r`` on, the tenth
+GET (sampled at ``r+18``) gives the earliest drop the ports can make, at ``e5 = r+23``, which
+``dropped_after_reset`` reads at ``r+24``.
+
 Commit guard
 ------------
 
@@ -217,9 +274,10 @@
 Running
 -------
 
-``make eco-bench`` applies this release's patch to a copy of the sources in ``build/hkc_delete/src`` and runs all
-twelve runs of ``eco/hkc_delete.json`` there, and ``make bench`` runs release 1.0's eleven. For release 1.0 the
-build is::
+``make drop-bench`` applies the DELETE patch and then release 1.3's patch to a copy of the sources in
+``build/hkc_fast_drop/src`` and runs all twelve runs of ``eco/hkc_fast_drop.json`` there. ``make eco-bench`` does
+the same for release 1.1 in ``build/hkc_delete/src`` with ``eco/hkc_delete.json``, and ``make bench`` runs release
+1.0's eleven. For release 1.0 the build is::
 
     verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -j 4 --Mdir build/tb-verilator/obj \
       --top-module hkc_tb tb/hkc_ref.sv tb/hkc_tb.sv \
diff -ruN a/tb/hkc_ref.sv b/tb/hkc_ref.sv
--- a/tb/hkc_ref.sv
+++ b/tb/hkc_ref.sv
@@ -37,7 +37,7 @@
   localparam bit [11:0] ADDR_VALUE0 = 12'h040;
   localparam bit [11:0] ADDR_STATS = 12'h100;
 
-  localparam bit [31:0] ID_VALUE = 32'h484B4311;
+  localparam bit [31:0] ID_VALUE = 32'h484B4331;
 
   // OP CLASSES
   // A DELETE is looked up, filtered, armed and counted exactly as a PUT, and only op 0 passes untouched.
@@ -241,6 +241,8 @@
     bit [511:0] value_register;
     bit [15:0] snapshot;
     bit snapshot_known;
+    bit report_flag;                       // STATUS.REPORT_DROPPED as a read after this edge sees it
+    longint last_report_drop;              // e5 of the latest dropped candidate
 
     // STATISTICS
     bit [47:0] stat_base [STAT_COUNT];
@@ -343,6 +345,8 @@
       value_register = 0;
       snapshot = 0;
       snapshot_known = 1;
+      report_flag = 0;
+      last_report_drop = -100;
       for (int i = 0; i < STAT_COUNT; i++) begin
         stat_base[i] = 0;
         stat_written[i] = x;
@@ -489,6 +493,7 @@
         if (low == 0 && high > 0)
           acc.rmask[0] = 0;
         acc.rdata[1] = overflow;
+        acc.rdata[2] = report_flag;
         acc.rdata[14:8] = filter.size();
       end else if (a == ADDR_CONTROL || a == ADDR_COMMAND)
         acc.rdata = 0;
@@ -580,6 +585,10 @@
       end else if (a == ADDR_STATUS) begin
         if (s[0] && d[0])
           stat_write(STAT_SPACING, c, 0);
+        // A drop at e5 = c - 1 sets the flag on the clearing edge and wins, and one at e5 = c sets it an
+        // edge later, so only older drops are cleared.
+        if (s[0] && d[2] && last_report_drop < c - 1)
+          report_flag = 0;
       end else if (a == ADDR_CONTROL) begin
         if (s[0] && d[0])
           for (int k = 0; k < 11; k++)
@@ -920,6 +929,8 @@
               push_sig = r.sig;
             end else begin
               r.report_dropped = 1;
+              report_flag = 1;
+              last_report_drop = x;
               count(STAT_REPORT_DROPS, r.n, r.n + COUNT_WINDOW);
               count_report_drops++;
             end
diff -ruN a/tb/hkc_tb.sv b/tb/hkc_tb.sv
--- a/tb/hkc_tb.sv
+++ b/tb/hkc_tb.sv
@@ -101,6 +101,7 @@
   int ready_percent = 70;
   bit ready_override [longint];
   int bready_mode = 0;                     // 0 ready, 2 random
+  bit hold_read = 0;                       // rready low while set
   bit quiet_puts = 0;
 
   // MONITOR STATE
@@ -638,6 +639,8 @@
         m_rready = ($urandom_range(2, 0) != 0);
       end
     end
+    if (hold_read)
+      m_rready = 1'b0;
   endtask
 
   // Everything that the edge x will sample is stable here, half a low phase before it.
@@ -1027,7 +1030,7 @@
     $display("registers: reset values");
     core_reset(4);
     idle(2);
-    read_expect(ADDR_ID, 32'h484B4311);
+    read_expect(ADDR_ID, ID_VALUE);
     read_expect(ADDR_PARAMS, params_value(model.filter_entries));
     read_expect(ADDR_STATUS, 0);
     read_expect(ADDR_CONTROL, 0);
@@ -1050,9 +1053,9 @@
       read_expect(unmapped[i], 0, 32'hFFFFFFFF, RESP_SLVERR);
       write_expect(unmapped[i], 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
     end
-    read_expect(12'h001, 32'h484B4311);
-    read_expect(12'h002, 32'h484B4311);
-    read_expect(12'h003, 32'h484B4311);
+    read_expect(12'h001, ID_VALUE);
+    read_expect(12'h002, ID_VALUE);
+    read_expect(12'h003, ID_VALUE);
     write_expect(12'h013, 32'h0000_0ABC, 4'hF, RESP_OKAY);
     read_expect(ADDR_THRESHOLD, 32'h0ABC);
     read_expect(12'h031, 63);
@@ -1063,7 +1066,7 @@
     write_expect(ADDR_EPOCH, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
     write_expect(ADDR_INSERT_STATUS, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
     write_expect(ADDR_STATUS, 32'hFFFFFFFE, 4'hF, RESP_OKAY);
-    read_expect(ADDR_ID, 32'h484B4311);
+    read_expect(ADDR_ID, ID_VALUE);
     read_expect(ADDR_PARAMS, params_value(model.filter_entries));
     read_expect(ADDR_EPOCH, 0);
     read_expect(ADDR_INSERT_STATUS, 0);
@@ -2825,7 +2828,7 @@
       end else if (choice < 53)
         reg_write(ADDR_CONTROL, 32'h1);
       else if (choice < 56)
-        reg_write(ADDR_STATUS, 32'h1);
+        reg_write(ADDR_STATUS, choice == 53 ? 32'h1 : choice == 54 ? 32'h4 : 32'h5);
       else if (choice < 58)
         reg_write(ADDR_STATS + 8 * $urandom_range(10, 0), $urandom());
       else if (choice < 60)
@@ -2836,6 +2839,15 @@
     end
   endtask
 
+  // Spells of rpt_ready mostly low fill the queue, so that candidates are dropped beside the STATUS reads
+  // and clearing writes.
+  task automatic random_readiness();
+    while (!random_stop) begin
+      ready_percent = $urandom_range(3, 0) == 0 ? 5 : 60;
+      idle(400);
+    end
+  endtask
+
   task automatic random_reader();
     bit [31:0] data;
     bit [11:0] addresses [] = '{ADDR_STATUS, ADDR_INSERT_STATUS, ADDR_EPOCH, ADDR_THRESHOLD, ADDR_STATS + 0,
@@ -2875,6 +2887,7 @@
       end
       random_cpu();
       random_reader();
+      random_readiness();
     join
     ready_mode = 0;
     bready_mode = 0;
@@ -2885,8 +2898,8 @@
     end
     $display("random: %0d replies, %0d reports, %0d dropped, %0d installs, %0d refusals", model.count_replies,
              model.count_pushed, model.count_report_drops, model.count_installs, model.count_refusals);
-    expect_true(model.count_installs > 5 && model.count_refusals > 5 && model.count_pushed > 20,
-                "the random run must install, refuse and report");
+    expect_true(model.count_installs > 5 && model.count_refusals > 5 && model.count_pushed > 20 &&
+                model.count_report_drops > 20, "the random run must install, refuse, report and drop reports");
   endtask
 
   // =====================================================================================================
@@ -3075,6 +3088,7 @@
   // DELETE
   // =====================================================================================================
 
+  string case_group = "delete";
   string case_name;
   string case_lines [$];
 
@@ -3089,7 +3103,7 @@
     port_report_edges.delete();
     case_name = name;
     errors_before_case = errors;
-    $display("delete: %s from edge %0d", name, cycle);
+    $display("%s: %s from edge %0d", case_group, name, cycle);
   endtask
 
   task automatic case_end();
@@ -3428,8 +3442,8 @@
     bit [127:0] keys [11];
     longint n;
     case_begin("delete_status_counters_id");
-    read_expect(ADDR_ID, 32'h484B4311);
-    read_expect(12'h003, 32'h484B4311);
+    read_expect(ADDR_ID, ID_VALUE);
+    read_expect(12'h003, ID_VALUE);
 
     value = {16{$urandom()}};
     set_value(value, 6'd47);
@@ -3486,6 +3500,8 @@
   endtask
 
   task automatic test_delete();
+    case_group = "delete";
+    case_lines.delete();
     keep_replies = 1;
     delete_miss();
     delete_hit_then_get();
@@ -3498,25 +3514,412 @@
   endtask
 
   // =====================================================================================================
+  // REPORT_DROPPED
+  // =====================================================================================================
+
+  int read_latency = -1;
+
+  // Edges from the start edge of axi_read_at to the edge that takes the read, on an idle slave.
+  task automatic measure_read_latency();
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit dropped;
+    longint accepted;
+    longint start;
+    start = cycle + 6;
+    if (!start[0])
+      start++;
+    axi_read_at(start, ADDR_ID, data, resp, dropped, accepted);
+    read_latency = accepted - start;
+  endtask
+
+  // The first edge from the given one on at which a read can be performed.
+  function automatic longint plan_read(longint earliest);
+    longint start;
+    start = earliest - 1 - read_latency;
+    if (start < cycle + 6)
+      start = cycle + 6;
+    if (!start[0])
+      start++;
+    return start + 1 + read_latency;
+  endfunction
+
+  task automatic read_at(longint c, bit [11:0] address, output bit [31:0] data);
+    bit [1:0] resp;
+    bit dropped;
+    longint accepted;
+    axi_read_at(c - 1 - read_latency, address, data, resp, dropped, accepted);
+    if (dropped || accepted + 1 != c)
+      fail($sformatf("bench placement: read of 0x%03h performed at %0d, planned for %0d", address, accepted + 1, c));
+  endtask
+
+  function automatic void status_expect(string what, bit [31:0] data, bit [31:0] expected,
+                                        bit [31:0] mask = 32'hFFFFFFFF);
+    if ((data & mask) != (expected & mask))
+      fail($sformatf("%s: STATUS reads %08h, the specification gives %08h (mask %08h)", what, data, expected, mask));
+  endfunction
+
+  task automatic status_check(string what, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
+    bit [31:0] data;
+    reg_read(ADDR_STATUS, data);
+    status_expect(what, data, expected, mask);
+  endtask
+
+  // Nine reports wait with rpt_ready low and THRESHOLD at 1, so that every GET of a new key from here on is
+  // a candidate that finds the queue full.
+  task automatic fill_report_queue();
+    int drops;
+    drops = model.count_report_drops;
+    ready_mode = 1;
+    reg_write(ADDR_THRESHOLD, 1);
+    for (int i = 0; i < 9; i++)
+      send_only(OP_GET, random_key());
+    drain();
+    expect_true(model.waiting_reports() == 9 && model.count_report_drops == drops,
+                "bench placement: nine reports must wait and none be dropped");
+  endtask
+
+  // A GET of a new key, sampled so that its candidate is dropped at e5 and flagged at the given e6.
+  function automatic longint drop_at(longint e6);
+    put_request(e6 - 6, make_word(OP_GET, random_key()));
+    return e6 - 6;
+  endfunction
+
+  function automatic void expect_dropped(string what, longint n);
+    if (!model.history.exists(n) || !model.history[n].report_dropped)
+      fail($sformatf("bench placement for %s: the request sampled at %0d was not dropped", what, n));
+  endfunction
+
+  task automatic drop_now();
+    longint n;
+    send(OP_GET, random_key(), n);
+    drain();
+    expect_dropped("a drop", n);
+  endtask
+
+  function automatic string edge_name(string base, int offset);
+    if (offset == 0)
+      return base;
+    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  // A read performed at c returns bit 2 as 1 exactly when c >= e6, swept from c = e6-2 to e6+2.
+  task automatic dropped_set_edge();
+    bit [31:0] data;
+    longint c;
+    longint n;
+    string what;
+    case_begin("dropped_set_edge");
+    fill_report_queue();
+    status_check("after reset", 32'h0);
+    for (int offset = -2; offset <= 2; offset++) begin
+      what = $sformatf("read at %s", edge_name("e6", offset));
+      c = plan_read(cycle + 16);
+      n = drop_at(c - offset);
+      read_at(c, ADDR_STATUS, data);
+      status_expect(what, data, offset >= 0 ? 32'h4 : 32'h0);
+      drain();
+      expect_dropped(what, n);
+      status_check({what, ", then a later read"}, 32'h4);
+      reg_write(ADDR_STATUS, 32'h4);
+      status_check({what, ", then a clearing write"}, 32'h0);
+    end
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  // A clearing write at w with the drop's e6 swept from w-2 to w+2, from a clear and from a set flag. A drop
+  // with e6 = w sets the flag on the clearing edge and wins, and one with e6 = w-1 is cleared.
+  task automatic dropped_clear_edges();
+    longint w;
+    longint n;
+    string what;
+    string state;
+    case_begin("dropped_clear_edges");
+    measure_axi_latency();
+    fill_report_queue();
+
+    // no drop near the clearing write
+    drop_now();
+    w = plan_command(cycle + 16);
+    write_at(w, ADDR_STATUS, 32'h4);
+    status_check("clearing write with no drop in flight", 32'h0);
+
+    for (int set_before = 0; set_before < 2; set_before++)
+      for (int offset = -2; offset <= 2; offset++) begin
+        state = "clear";
+        if (set_before)
+          state = "set";
+        what = $sformatf("clearing write at w with a drop at e6 = %s, flag %s before", edge_name("w", offset),
+                         state);
+        if (set_before)
+          drop_now();
+        status_check({what, ", read before w"}, set_before ? 32'h4 : 32'h0);
+        w = plan_command(cycle + 16);
+        n = drop_at(w + offset);
+        write_at(w, ADDR_STATUS, 32'h4);
+        drain();
+        expect_dropped(what, n);
+        status_check(what, offset >= 0 ? 32'h4 : 32'h0);
+        reg_write(ADDR_STATUS, 32'h4);
+      end
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  // A STATUS read sampled at c, with its response held by rready while drops flag at c+1 to c+15, returns
+  // the value sampled at c. A write to ID waits beside it, so that the read selects see another address.
+  task automatic dropped_held_read();
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit dropped;
+    longint accepted;
+    longint c;
+    longint n [8];
+    longint rvalid_edge;
+    case_begin("dropped_held_read");
+    fill_report_queue();
+    c = plan_read(cycle + 16);
+    foreach (n[i])
+      n[i] = drop_at(c + 1 + 2 * i);
+    rvalid_edge = -1;
+    hold_read = 1;
+    fork
+      read_at(c, ADDR_STATUS, data);
+      begin
+        while (cycle < c + 16) begin
+          tick();
+          if (rvalid_edge < 0 && s_axi_rvalid === 1'b1)
+            rvalid_edge = cycle;
+        end
+        expect_true(s_axi_rvalid === 1'b1 && rvalid_edge > 0 && rvalid_edge < c + 15,
+                    $sformatf("bench placement: the response must wait from before the last drop (rvalid from %0d)",
+                              rvalid_edge));
+        idle(8);
+        hold_read = 0;
+      end
+      begin
+        wait_until(c + 16);
+        axi_write_at(0, ADDR_ID, 32'hFFFF_FFFF, 4'hF, resp, dropped, accepted);
+      end
+    join
+    $display("dropped: STATUS read performed at %0d, response valid from %0d, drops flagged at %0d to %0d", c,
+             rvalid_edge, c + 1, c + 15);
+    status_expect("read sampled one edge before eight drops and held over them", data, 32'h0);
+    foreach (n[i])
+      expect_dropped("held read", n[i]);
+    status_check("read after the held one", 32'h4);
+    read_expect(ADDR_ID, 32'h484B4331);
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  // Each flag is cleared only by a 1 in its own bit with byte strobe 0 set.
+  task automatic dropped_clear_bits();
+    longint n;
+    case_begin("dropped_clear_bits");
+    fill_report_queue();
+    drop_now();
+
+    // op 0 requests are no candidates, so the spacing drop sets bit 0 alone
+    n = next_slot() + 2;
+    put_request(n, make_word(2'd0, random_key()));
+    put_request(n + 1, make_word(2'd0, random_key()));
+    drain();
+    status_check("both flags set", 32'h5);
+    reg_write(ADDR_STATUS, 32'h1);
+    status_check("a write of 1 to bit 0 alone", 32'h4);
+    reg_write(ADDR_STATUS, 32'h4, 4'b1110);
+    status_check("a write of 1 to bit 2 with byte strobe 0 off", 32'h4);
+    reg_write(ADDR_STATUS, 32'h4, 4'b0000);
+    status_check("a write of 1 to bit 2 with no strobe", 32'h4);
+    reg_write(ADDR_STATUS, 32'h0);
+    status_check("a write of 0", 32'h4);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    status_check("a write of 1 to every bit but bit 2", 32'h4);
+
+    n = next_slot() + 2;
+    put_request(n, make_word(2'd0, random_key()));
+    put_request(n + 1, make_word(2'd0, random_key()));
+    drain();
+    status_check("both flags set again", 32'h5);
+    reg_write(ADDR_STATUS, 32'h4);
+    status_check("a write of 1 to bit 2 alone", 32'h1);
+    drop_now();
+    status_check("bit 2 set beside bit 0", 32'h5);
+    reg_write(ADDR_STATUS, 32'h0000_0004, 4'b0001);
+    status_check("a write of 1 to bit 2 with byte strobe 0 alone", 32'h1);
+    drop_now();
+    reg_write(ADDR_STATUS, 32'h5);
+    status_check("a write of 1 to both bits", 32'h0);
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  // rst_n clears THRESHOLD and the report queue, so no request can be dropped in the first cycle after the
+  // reset (r, the first edge with rst_n high). A candidate needs THRESHOLD written, which is performed at r+2
+  // at the earliest and must be by r+4 for a request sampled at r, and nine reports waiting. With a request
+  // every two edges from r on, the tenth (sampled at r+18) gives the earliest drop, at e5 = r+23, and a read
+  // sees it from r+24 on.
+  task automatic dropped_after_reset();
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit dropped;
+    longint accepted;
+    longint r;
+    int drops;
+    case_begin("dropped_after_reset");
+    fill_report_queue();
+    drop_now();
+    status_check("before the reset", 32'h4);
+
+    // r is even, so that e6 of the tenth request falls on an edge that can perform a read
+    if (!cycle[0])
+      tick();
+    rst_n = 1'b0;
+    fork
+      begin
+        idle(2);
+        axi_write_at(0, ADDR_THRESHOLD, 32'h1, 4'hF, resp, dropped, accepted);
+      end
+      begin
+        idle(4);
+        r = cycle + 1;
+        for (int i = 0; i < 10; i++)
+          put_request(r + 2 * i, make_word(OP_GET, random_key()));
+        rst_n = 1'b1;
+      end
+    join
+    drops = model.count_report_drops;
+    if (dropped || accepted + 1 > r + 4)
+      fail($sformatf("bench placement: THRESHOLD written at %0d, after r+4 = %0d", accepted + 1, r + 4));
+    read_at(r + 12, ADDR_STATUS, data);
+    status_expect("read at r+12, before the first drop after the reset", data, 32'h0);
+    read_at(r + 24, ADDR_STATUS, data);
+    status_expect("read at r+24, e6 of the earliest drop after the reset", data, 32'h4);
+    drain();
+    for (int i = 0; i < 9; i++)
+      expect_true(model.history.exists(r + 2 * i) && model.history[r + 2 * i].reported,
+                  $sformatf("bench placement: the request sampled at r+%0d must push a report", 2 * i));
+    expect_dropped("the tenth request after the reset", r + 18);
+    expect_true(model.count_report_drops == drops + 1, "bench placement: exactly one drop after the reset");
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  task automatic status_loop(ref bit stop);
+    bit [31:0] data;
+    while (!stop) begin
+      reg_read(ADDR_STATUS, data);
+      idle($urandom_range(3, 0));
+    end
+  endtask
+
+  // Requests at full rate with the queue full and STATUS read back to back, and rst_n at four phases.
+  // THRESHOLD is 0 after the reset, so the flag must stay clear until it is written again.
+  task automatic dropped_reset_traffic();
+    bit stop;
+    case_begin("dropped_reset_traffic");
+    ready_mode = 1;
+    for (int phase = 0; phase < 4; phase++) begin
+      reg_write(ADDR_THRESHOLD, 1);
+      stop = 0;
+      stream_stop = 0;
+      fork
+        stream_process();
+        status_loop(stop);
+        begin
+          idle(40 + phase);
+          status_check($sformatf("phase %0d, before the reset", phase), 32'h4, 32'h4);
+          expect_true(model.count_report_drops > 0 && model.report_flag,
+                      "bench placement: the flag must be set before the reset");
+          core_reset(4 + phase % 2);
+          idle(40);
+          stop = 1;
+          stream_stop = 1;
+        end
+      join
+      drain();
+      status_check($sformatf("phase %0d, after rst_n in mid-traffic", phase), 32'h0, 32'h4);
+    end
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  // ID gives release 1.3, and no register but STATUS shows the flag.
+  task automatic dropped_id();
+    case_begin("dropped_id");
+    read_expect(ADDR_ID, 32'h484B4331);
+    read_expect(12'h002, 32'h484B4331);
+    write_expect(ADDR_ID, 32'h0000_0000, 4'hF, RESP_OKAY);
+    read_expect(ADDR_ID, 32'h484B4331);
+    fill_report_queue();
+    drop_now();
+    read_expect(ADDR_ID, 32'h484B4331);
+    read_expect(ADDR_PARAMS, params_value(model.filter_entries));
+    read_expect(ADDR_THRESHOLD, 32'h1);
+    read_expect(ADDR_EPOCH, 32'h0);
+    read_expect(ADDR_LENGTH, 32'd63);
+    read_expect(ADDR_INSERT_STATUS, 32'h0);
+    read_expect(ADDR_CONTROL, 32'h0);
+    read_expect(ADDR_COMMAND, 32'h0);
+    read_expect(ADDR_KEY0, 32'h0);
+    read_expect(ADDR_STATUS, 32'h4);
+    ready_mode = 0;
+    case_end();
+  endtask
+
+  task automatic test_dropped();
+    case_group = "dropped";
+    case_lines.delete();
+    measure_read_latency();
+    dropped_set_edge();
+    dropped_clear_edges();
+    dropped_held_read();
+    dropped_clear_bits();
+    dropped_after_reset();
+    dropped_reset_traffic();
+    dropped_id();
+    foreach (case_lines[i])
+      $display("dropped: %s", case_lines[i]);
+  endtask
+
+  // =====================================================================================================
   // RUN
   // =====================================================================================================
 
+  // Sign-off takes twelve runs at most, so one run may list several tests (+test=delete,dropped), which then
+  // run one after the other.
+  function automatic void split_names(string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   task automatic run_test();
+    string names [$];
+    split_names(test_name, names);
     power_up();
-    case (test_name)
-      "registers": test_registers();
-      "cache": test_cache();
-      "sketch": test_sketch();
-      "reports": test_reports();
-      "resets": test_resets();
-      "random": test_random();
-      "workload": test_workload();
-      "protocol": test_protocol();
-      "contract": test_contract();
-      "sets": test_sets();
-      "delete": test_delete();
-      default: fail($sformatf("unknown test '%s'", test_name));
-    endcase
+    foreach (names[i])
+      case (names[i])
+        "registers": test_registers();
+        "cache": test_cache();
+        "sketch": test_sketch();
+        "reports": test_reports();
+        "resets": test_resets();
+        "random": test_random();
+        "workload": test_workload();
+        "protocol": test_protocol();
+        "contract": test_contract();
+        "sets": test_sets();
+        "delete": test_delete();
+        "dropped": test_dropped();
+        default: fail($sformatf("unknown test '%s'", names[i]));
+      endcase
     settle();
     $display("%s: %0d edges, %0d replies, %0d reports", test_name, cycle, model.count_replies, model.count_transfers);
     finish_run();
