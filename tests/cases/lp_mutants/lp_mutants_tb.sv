`timescale 1ns/1ps

module hkc_lp_mutants_tb;
  import hkc_ref_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic req_valid = 1'b0;
  logic [191:0] req_data = '0;
  wire rsp_valid;
  wire [719:0] rsp_data;
  wire rpt_valid;
  wire [159:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic wvalid = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  wire awready;
  wire wready;
  wire bvalid;
  wire [1:0] bresp;
  wire arready;
  wire rvalid;
  wire [31:0] rdata;
  wire [1:0] rresp;
  wire [15:0] scan_out;

  hkc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .req_valid(req_valid),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // RUN STATE
  hkc_ref model;
  string test_name;
  realtime high_time;
  realtime low_time;
  longint cycle = 0;                       // last rising edge of clk
  longint edge_limit = 40000;
  int errors = 0;
  bit finished = 0;

  // REQUESTS AND PORT RECORDS
  bit [191:0] schedule [longint];
  longint last_scheduled = -100;
  bit [719:0] port_replies [longint];      // by launch edge
  bit [159:0] port_reports [$];

  // AXI STATE
  hkc_access write_access;
  hkc_access read_access;
  longint write_taken = -1;
  longint write_answered = -1;
  longint read_taken = -1;
  longint read_answered = -1;
  bit [1:0] last_bresp;
  bit [1:0] last_rresp;
  bit [31:0] last_rdata;

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at edge %0d: %s", cycle, text);
  endfunction

  function automatic void case_result(string name, int errors_before);
    if (errors == errors_before)
      $display("CASE %s PASS", name);
    else
      $display("CASE %s FAIL", name);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("hkc_lp_mutants_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // CLOCKS
  // s_axi_aclk rises with every odd edge of clk.
  task automatic clock_process();
    forever begin
      #(low_time);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = cycle[0];
      #(high_time);
      clk = 1'b0;
    end
  endtask

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic idle(int n);
    repeat (n) tick();
  endtask

  task automatic wait_until(longint x);
    while (cycle < x)
      tick();
  endtask

  // REQUESTS
  function automatic bit [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void put_request(longint x, bit [1:0] op, bit [127:0] key);
    if (x <= cycle || x - last_scheduled < 2)
      fail($sformatf("bench placed a request at edge %0d", x));
    schedule[x] = {op, key, $urandom(), 30'($urandom())};
    if (x > last_scheduled)
      last_scheduled = x;
  endfunction

  task automatic send(bit [1:0] op, bit [127:0] key, int spacing, output longint n);
    n = cycle + 1;
    if (last_scheduled + spacing > n)
      n = last_scheduled + spacing;
    put_request(n, op, key);
    wait_until(n);
  endtask

  task automatic send_only(bit [1:0] op, bit [127:0] key);
    longint n;
    send(op, key, 8, n);
  endtask

  task automatic drain();
    wait_until(last_scheduled + LATENCY + 4);
  endtask

  // AXI MASTER
  task automatic align_aclk();
    tick();
    while (!cycle[0])
      tick();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    longint start;
    align_aclk();
    start = cycle;
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    while (write_taken <= start) begin
      tick();
      if (cycle - start > 400) begin
        fail($sformatf("write to 0x%03h not taken", address));
        break;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (write_answered <= write_taken && cycle - start <= 800)
      tick();
    if (write_answered <= write_taken)
      fail($sformatf("no response to the write to 0x%03h", address));
    else if (last_bresp != RESP_OKAY)
      fail($sformatf("write to 0x%03h answered %0d", address, last_bresp));
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    longint start;
    align_aclk();
    start = cycle;
    araddr = address;
    arvalid = 1'b1;
    while (read_taken <= start) begin
      tick();
      if (cycle - start > 400) begin
        fail($sformatf("read of 0x%03h not taken", address));
        break;
      end
    end
    arvalid = 1'b0;
    while (read_answered <= read_taken && cycle - start <= 800)
      tick();
    if (read_answered <= read_taken)
      fail($sformatf("no response to the read of 0x%03h", address));
    data = last_rdata;
  endtask

  // MONITOR
  task automatic drive_inputs(longint x);
    if (schedule.exists(x)) begin
      req_valid = 1'b1;
      req_data = schedule[x];
      schedule.delete(x);
    end else begin
      req_valid = 1'b0;
      req_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
  endtask

  // The model takes the inputs that edge x samples, then the AXI transfers and responses of that edge.
  task automatic capture(longint x);
    model.step(x, rst_n, req_valid, req_data, rpt_ready);
    if (rst_n && rpt_valid === 1'b1 && rpt_ready)
      port_reports.push_back(rpt_data);
    if (!x[0] || !s_axi_aresetn)
      return;

    // RESPONSES
    if (bvalid === 1'b1) begin
      if (write_access == null)
        fail("write response with no write outstanding");
      else begin
        if (bresp !== write_access.resp)
          fail($sformatf("write to 0x%03h answered %0d, the model gives %0d", write_access.address, bresp,
                         write_access.resp));
        last_bresp = bresp;
        write_answered = x;
        model.retire(write_access);
        write_access = null;
      end
    end
    if (rvalid === 1'b1) begin
      if (read_access == null)
        fail("read response with no read outstanding");
      else begin
        if (rresp !== read_access.resp || (rdata & read_access.rmask) !== (read_access.rdata & read_access.rmask))
          fail($sformatf("read of 0x%03h gave %08h resp %0d, the model gives %08h resp %0d (mask %08h)",
                         read_access.address, rdata, rresp, read_access.rdata, read_access.resp, read_access.rmask));
        last_rresp = rresp;
        last_rdata = rdata;
        read_answered = x;
        model.retire(read_access);
        read_access = null;
      end
    end

    // TRANSFERS
    if (awvalid && wvalid && awready === 1'b1 && wready === 1'b1) begin
      write_access = model.accept(x, 1, awaddr, wdata, wstrb);
      write_taken = x;
    end
    if (arvalid && arready === 1'b1) begin
      read_access = model.accept(x, 0, araddr, 0, 0);
      read_taken = x;
    end
  endtask

  task automatic check_outputs(longint x);
    if (x < 2)
      return;
    if (rsp_valid !== model.rsp_valid)
      fail($sformatf("rsp_valid is %b, the model gives %b", rsp_valid, model.rsp_valid));
    else if (model.rsp_valid && rsp_data !== model.rsp_data)
      fail($sformatf("reply to the request sampled at %0d differs: status %08b hit %b value[31:0] %08h, model status %08b hit %b value[31:0] %08h",
                     model.rsp_n, rsp_data[527:520], rsp_data[7], rsp_data[39:8], model.rsp_data[527:520],
                     model.rsp_data[7], model.rsp_data[39:8]));
    if (rsp_valid === 1'b1)
      port_replies[x] = rsp_data;
    if (rpt_valid !== model.out_valid)
      fail($sformatf("rpt_valid is %b, the model gives %b", rpt_valid, model.out_valid));
    else if (model.out_valid && rpt_data !== model.out_data)
      fail($sformatf("report differs: key %032h est %0d, model key %032h est %0d", rpt_data[159:32],
                     rpt_data[31:17], model.out_data[159:32], model.out_data[31:17]));
  endtask

  task automatic monitor_process();
    #(low_time / 4);
    drive_inputs(1);
    #(low_time / 4);
    forever begin
      capture(cycle + 1);
      @(posedge clk);
      #(high_time / 2);
      check_outputs(cycle);
      @(negedge clk);
      #(low_time / 4);
      drive_inputs(cycle + 1);
      #(low_time / 4);
    end
  endtask

  task automatic watchdog_process();
    while (cycle < edge_limit)
      tick();
    fail($sformatf("watchdog: the run passed %0d edges", edge_limit));
    finish_run();
  endtask

  // RESETS
  localparam int RESET_EDGES = 4;

  // RESET GATES
  // Case reset_gates checks that every register clock gate is open at each edge at which its unit's registered
  // reset is low, with the check bound into every hkc_clock_gate (reset_gate_check.sv), in two windows. At
  // power-up both resets are held low to edge 16, and the check looks at edges 6 to 16. After power-up a core
  // reset drives rst_n low for RESET_EDGES edges; each unit registers it once, so the units' resets are low
  // from the edge after the first reset edge to the edge that samples rst_n high again, and the check looks
  // at all of those edges.
  localparam longint POWER_UP_GATE_FIRST = 6;
  localparam longint POWER_UP_GATE_LAST = 16;
  localparam int SRAM_GATES = 18;
  bit reset_gates_armed = 0;
  longint reset_gate_first = POWER_UP_GATE_FIRST;
  longint reset_gate_last = POWER_UP_GATE_LAST;
  int register_gate_instances = 0;
  int sram_gate_instances = 0;
  longint reset_gate_samples = 0;
  int reset_gate_errors_before;

  task automatic case_reset_gates_power_up();
    reset_gate_errors_before = errors;
    if (cycle != 0)
      fail("reset_gates: the case must run first, from power-up");
    reset_gates_armed = 1;
    wait_until(POWER_UP_GATE_LAST);
    reset_gates_armed = 0;
  endtask

  task automatic case_reset_gates_core();
    longint expected;
    idle(8);
    reset_gate_first = cycle + 2;
    reset_gate_last = cycle + 1 + RESET_EDGES;
    reset_gates_armed = 1;
    core_reset();
    reset_gates_armed = 0;
    expected = register_gate_instances * (POWER_UP_GATE_LAST - POWER_UP_GATE_FIRST + 1 + RESET_EDGES);
    $display("reset_gates: %0d register gates sampled %0d times, for power-up reset edges %0d to %0d and core reset edges %0d to %0d; %0d SRAM gates apart",
             register_gate_instances, reset_gate_samples, POWER_UP_GATE_FIRST, POWER_UP_GATE_LAST, reset_gate_first,
             reset_gate_last, sram_gate_instances);
    if (register_gate_instances == 0 || reset_gate_samples != expected)
      fail($sformatf("reset_gates: %0d samples of %0d register gates, %0d expected", reset_gate_samples,
                     register_gate_instances, expected));
    if (sram_gate_instances != SRAM_GATES)
      fail($sformatf("reset_gates: %0d SRAM gates found, %0d expected", sram_gate_instances, SRAM_GATES));
    case_result("reset_gates", reset_gate_errors_before);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    idle(RESET_EDGES);
    rst_n = 1'b1;
    idle(4);
  endtask

  task automatic power_up();
    bit [31:0] data;
    wait_until(3);
    s_axi_aresetn = 1'b1;
    wait_until(4);
    rst_n = 1'b1;
    idle(4);
    reg_read(ADDR_PARAMS, data);
    model.filter_entries = data[7:0];
    model.filter_entries_known = 1;
  endtask

  // INSERTION
  task automatic arm(bit [127:0] key);
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_KEY0 + 4 * i, key[32 * i +: 32]);
    reg_write(ADDR_COMMAND, 32'h1);
  endtask

  task automatic insert(bit [127:0] key, bit [31:0] tag);
    arm(key);
    reg_write(ADDR_VALUE0, tag);
    reg_write(ADDR_VALUE0 + 4, key[31:0]);
    reg_write(ADDR_COMMAND, 32'h2);
  endtask

  task automatic insert_status_expect(string name, bit [7:0] set, bit way);
    bit [31:0] data;
    bit [31:0] expected;
    reg_read(ADDR_INSERT_STATUS, data);
    expected = {8'd0, set, 7'd0, way, 1'b0, RESULT_INSTALLED, 4'd0};
    if (data !== expected)
      fail($sformatf("%s: INSERT_STATUS reads %08h, an install into set %0d way %0d gives %08h", name, data, set,
                     way, expected));
  endtask

  // The reply to a request sampled at n leaves at the fixed latency.
  function automatic bit [719:0] reply_at(string name, longint n);
    if (!port_replies.exists(n + LATENCY)) begin
      fail($sformatf("%s: no reply at edge %0d for the request sampled at %0d", name, n + LATENCY, n));
      return '0;
    end
    return port_replies[n + LATENCY];
  endfunction

  // =====================================================================================================
  // STALE FLAG OF A SKETCH WORD AFTER A CORE RESET
  // =====================================================================================================

  // Key A has its row 0 counter in word 8 of row 0. Each key B[r] shares A's counter in row r alone and has
  // its row 0 word elsewhere in words 0 to 31, the first flag bank of row 0.
  function automatic bit [127:0] row_sharer(bit [127:0] a, int row);
    bit [127:0] key;
    bit [8:0] index;
    bit [8:0] other;
    bit good;
    good = 0;
    while (!good) begin
      key = random_key();
      good = 1;
      for (int r = 0; r < 4; r++) begin
        index = key_index(a, r);
        other = key_index(key, r);
        if (r == row && other != index)
          good = 0;
        if (r != row && other[8:2] == index[8:2])
          good = 0;
      end
      other = key_index(key, 0);
      if (other[8:7] != 2'd0)
        good = 0;
    end
    return key;
  endfunction

  // A's words hold counts of epoch 0 from before the reset, in the epoch that the reset starts again, so only
  // the stale flags clear them. After the reset each B[r] is counted twice and A once. A's minimum must be its
  // row 0 count of 1, below THRESHOLD 3, while rows 1 to 3 hold 3.
  task automatic case_stale_flag();
    int errors_before;
    bit [127:0] a;
    bit [127:0] b [1:3];
    bit [8:0] index;
    longint n;
    bit [719:0] reply;
    request_t r;

    errors_before = errors;
    a = random_key();
    index = key_index(a, 0);
    while (index[8:2] != 7'd8) begin
      a = random_key();
      index = key_index(a, 0);
    end
    for (int row = 1; row < 4; row++)
      b[row] = row_sharer(a, row);

    core_reset();
    repeat (4)
      send(OP_GET, a, 8, n);
    drain();
    r = model.history.exists(n) ? model.history[n] : '0;
    if (r.n != n || r.updated[0] != 15'd4 || r.reported)
      fail($sformatf("stale_flag: the model gives A the row 0 count %0d before the core reset, the case needs 4",
                     r.updated[0]));

    core_reset();
    reg_write(ADDR_THRESHOLD, 32'd3);
    for (int row = 1; row < 4; row++)
      repeat (2)
        send_only(OP_GET, b[row]);
    send(OP_GET, a, 8, n);
    drain();
    idle(8);

    // MODEL REACHED THE CASE
    r = model.history.exists(n) ? model.history[n] : '0;
    if (r.n != n || r.updated[0] != 15'd1 || r.updated[1] != 15'd3 || r.updated[2] != 15'd3 ||
        r.updated[3] != 15'd3 || r.reported)
      fail($sformatf("stale_flag: the model gives A the counts %0d %0d %0d %0d, the case needs 1 3 3 3", r.updated[0],
                     r.updated[1], r.updated[2], r.updated[3]));

    // PORTS
    reply = reply_at("stale_flag", n);
    if (reply[527:520] !== 8'h01 || reply[7] !== 1'b0)
      fail($sformatf("stale_flag: the GET of A after the core reset has status %08b hit %b, a forwarded GET with no report gives 00000001 hit 0",
                     reply[527:520], reply[7]));
    foreach (port_reports[i])
      if (port_reports[i][159:32] == a)
        fail($sformatf("stale_flag: A was reported with estimate %0d, its row 0 count from before the core reset was kept",
                       port_reports[i][31:17]));
    case_result("stale_flag", errors_before);
  endtask

  // =====================================================================================================
  // INSTALL INTO A SET THAT DIFFERS FROM A CACHED SET IN ONE BIT
  // =====================================================================================================

  function automatic bit [127:0] key_in_set(bit [7:0] set);
    bit [127:0] key;
    key = random_key();
    while (key_set(key) != set)
      key = random_key();
    return key;
  endfunction

  // Key K is installed in set 166 way 0 and a PUT clears it. Key J goes into way 0 of set 230, which differs
  // from 166 in bit 6 alone, while GETs of key L, cached in set 170 of the same state bank as 166, hit around
  // each commit at spacings 2 and 3 and at every start phase. K must miss after every commit. Note that no
  // hit can be at VALUE on a commit's write slot t, so the bank's clock gate stays closed on every install
  // into set 230 and a wrong compare for set 166 does not reach the valid bits.
  task automatic case_install_alias();
    int errors_before;
    bit [127:0] k;
    bit [127:0] j;
    bit [127:0] l;
    longint n;
    longint start;
    bit [719:0] reply;

    errors_before = errors;
    k = key_in_set(8'd166);
    l = key_in_set(8'd170);
    j = key_in_set(8'd230);
    while (key_sig(j) == key_sig(k))
      j = key_in_set(8'd230);

    core_reset();
    insert(k, 32'h0000_0166);
    insert_status_expect("install_alias", 8'd166, 1'b0);
    insert(l, 32'h0000_0170);
    insert_status_expect("install_alias", 8'd170, 1'b0);
    send(OP_GET, k, 8, n);
    drain();
    reply = reply_at("install_alias", n);
    if (reply[7] !== 1'b1 || reply[39:8] !== 32'h0000_0166)
      fail("install_alias: K does not hit in set 166 after its install");
    send_only(OP_PUT, k);
    drain();

    for (int spacing = 2; spacing <= 3; spacing++)
      for (int phase = 0; phase < spacing; phase++) begin
        arm(j);
        reg_write(ADDR_VALUE0, 32'h0000_0230);
        align_aclk();
        start = cycle + 1 + phase;
        for (int i = 0; i < 40; i++)
          put_request(start + spacing * i, OP_GET, l);
        reg_write(ADDR_COMMAND, 32'h2);
        drain();
        insert_status_expect("install_alias", 8'd230, 1'b0);
        if (model.last_commit_result != RESULT_INSTALLED || model.last_commit_t < start ||
            model.last_commit_t > last_scheduled)
          fail($sformatf("install_alias: the commit at spacing %0d phase %0d had t at %0d outside the traffic",
                         spacing, phase, model.last_commit_t));
        for (int i = 0; i < 40; i++)
          if (!model.history.exists(start + spacing * i) || !model.history[start + spacing * i].hit)
            fail($sformatf("install_alias: the model gives no hit for the GET of L sampled at %0d",
                           start + spacing * i));
        send(OP_GET, k, 8, n);
        drain();
        reply = reply_at("install_alias", n);
        if (reply[7] !== 1'b0 || reply[527:520] !== 8'h01)
          fail($sformatf("install_alias: GET of K in set 166 has status %08b hit %b after the install into set 230 (spacing %0d, phase %0d), a miss gives 00000001 hit 0",
                         reply[527:520], reply[7], spacing, phase));
      end
    case_result("install_alias", errors_before);
  endtask

  // =====================================================================================================
  // RUN
  // =====================================================================================================

  task automatic run_test();
    string names [$];
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    if (names.size() > 0 && names[0] == "reset_gates")
      case_reset_gates_power_up();
    power_up();
    if (names.size() > 0 && names[0] == "reset_gates") begin
      case_reset_gates_core();
      names.delete(0);
    end
    foreach (names[i])
      case (names[i])
        "reset_gates": fail("reset_gates: the case must run first, from power-up");
        "stale_flag": case_stale_flag();
        "install_alias": case_install_alias();
        default: fail($sformatf("unknown test '%s'", names[i]));
      endcase
    drain();
    idle(8);
    $display("%s: %0d edges, %0d replies, %0d reports", test_name, cycle, model.count_replies, model.count_transfers);
    finish_run();
  endtask

  initial begin
    real period_ns;
    int period_ps;
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset_gates,stale_flag,install_alias";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) * 1ps;
    low_time = (period_ps - period_ps / 2) * 1ps;
    model = new();
    fork
      clock_process();
      monitor_process();
      watchdog_process();
      run_test();
    join_none
  end

endmodule
