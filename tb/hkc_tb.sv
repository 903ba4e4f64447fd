`timescale 1ns/1ps

module hkc_tb;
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
  logic rpt_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // AXI master side, gated by the AXI reset as a master must be
  logic [11:0] m_awaddr = '0;
  logic m_awvalid = 1'b0;
  logic [31:0] m_wdata = '0;
  logic [3:0] m_wstrb = '0;
  logic m_wvalid = 1'b0;
  logic m_bready = 1'b0;
  logic [11:0] m_araddr = '0;
  logic m_arvalid = 1'b0;
  logic m_rready = 1'b0;
  wire s_axi_awvalid = m_awvalid & s_axi_aresetn;
  wire s_axi_wvalid = m_wvalid & s_axi_aresetn;
  wire s_axi_arvalid = m_arvalid & s_axi_aresetn;
  wire s_axi_bready = m_bready;
  wire s_axi_rready = m_rready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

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
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(m_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(m_wdata),
    .s_axi_wstrb(m_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(m_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  hkc_ref model;
  string test_name;
  int seed;
  real period_ns;
  realtime high_time;
  realtime low_time;
  realtime drive_delay;
  realtime capture_delay;
  realtime check_delay;
  longint cycle = 0;                       // index of the last rising edge of clk
  longint watchdog_limit = 200000;
  int errors = 0;
  bit verbose = 0;
  bit finished = 0;

  // REQUEST SCHEDULE AND REPORT READINESS
  bit [191:0] schedule_words [longint];
  longint last_scheduled = -100;
  int ready_mode = 0;                      // 0 ready, 1 not ready, 2 random
  int ready_percent = 70;
  bit ready_override [longint];
  int bready_mode = 0;                     // 0 ready, 2 random
  bit quiet_puts = 0;

  // MONITOR STATE
  longint last_rst_low = 0;
  longint reset_start = 0;     // first edge of the latest rst_n low run
  logic model_rst_n = 1'b0;
  int axi_resets = 0;
  hkc_access write_access;
  hkc_access read_access;
  longint write_accept_edge = -1;
  longint read_accept_edge = -1;
  longint write_response_edge = -1;
  longint read_response_edge = -1;
  bit [1:0] write_response;
  bit [1:0] read_response;
  bit [31:0] read_data;
  bit b_waiting = 0;
  bit [1:0] b_waiting_resp;
  bit r_waiting = 0;
  bit [1:0] r_waiting_resp;
  bit [31:0] r_waiting_data;
  bit b_seen = 0;
  bit r_seen = 0;
  bit write_busy = 0;
  bit read_busy = 0;
  longint accepted_edges [$];
  longint reply_edges [$];
  int latency_errors = 0;
  longint latency_value = -1;
  bit [159:0] received_reports [$];
  longint received_edges [$];
  bit [159:0] port_reports [$];            // as taken from rpt_data
  longint port_report_edges [$];
  bit wrap_edges [longint];                // edges of an advance to epoch 0 in the model

  // SERVER VERSIONS FOR THE GUARANTEE
  // Each PUT raises its key's version at the server in READ order. A GET hit must return the version
  // counted from every PUT sampled before it, when the CPU writes that version into VALUE0 and the
  // key's low word into VALUE1.
  bit check_guarantee = 0;
  int server_version [bit [127:0]];
  int expected_version [longint];
  longint server_last = -100;
  int guarantee_hits = 0;

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR at edge %0d: %s", cycle, text);
    else if (errors == 61)
      $display("ERROR: further errors are counted only");
  endfunction

  function automatic void expect_true(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.count_notes != 0)
      $display("note: %0d same-edge cases that the specification leaves open were met", model.count_notes);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("hkc_tb: %0d errors", errors);
    end
    $finish;
  endtask

  // CLOCKS
  // Both clocks change in this one process, so every rising edge of s_axi_aclk is a rising edge of clk.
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

  function automatic bit aclk_edge(longint x);
    return x[0];
  endfunction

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

  // Waits for the falling edge that follows a rising edge of s_axi_aclk.
  task automatic align_aclk();
    tick();
    while (!cycle[0])
      tick();
  endtask

  // REQUESTS
  function automatic bit [61:0] random_meta();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic bit [191:0] make_word(bit [1:0] op, bit [127:0] key);
    return {op, key, random_meta()};
  endfunction

  function automatic void put_request(longint x, bit [191:0] word);
    if (x <= cycle)
      fail($sformatf("bench scheduled a request at edge %0d in the past", x));
    schedule_words[x] = word;
    if (x > last_scheduled)
      last_scheduled = x;
  endfunction

  function automatic longint next_slot();
    longint x;
    x = cycle + 1;
    if (last_scheduled + 2 > x)
      x = last_scheduled + 2;
    return x;
  endfunction

  task automatic send(bit [1:0] op, bit [127:0] key, output longint n);
    n = next_slot();
    put_request(n, make_word(op, key));
    wait_until(n);
  endtask

  task automatic send_only(bit [1:0] op, bit [127:0] key);
    longint n;
    send(op, key, n);
  endtask

  task automatic drain();
    wait_until(last_scheduled + LATENCY + 4);
  endtask

  // KEYS CHOSEN BY THEIR HASHES
  bit [127:0] null_space [$];

  // Bits 35:0 hold the four sketch indexes, 43:36 the set and 67:44 the signature.
  function automatic bit [67:0] hash_image(bit [127:0] key);
    return {key_sig(key), key_set(key), key_index(key, 3), key_index(key, 2), key_index(key, 1), key_index(key, 0)};
  endfunction

  // The hashes are CRCs with a zero start, so they are linear in the key: any key plus a
  // vector of this null space has the same hash bits under the mask.
  function automatic void find_null_space(bit [67:0] mask);
    bit [67:0] pivot_image [68];
    bit [127:0] pivot_combination [68];
    bit have [68];
    null_space.delete();
    for (int b = 0; b < 68; b++)
      have[b] = 0;
    for (int i = 0; i < 128; i++) begin
      bit [67:0] image;
      bit [127:0] combination;
      bit placed;
      combination = 128'd1 << i;
      image = hash_image(combination) & mask;
      placed = 0;
      for (int b = 67; b >= 0; b--)
        if (!placed && image[b]) begin
          if (have[b]) begin
            image = image ^ pivot_image[b];
            combination = combination ^ pivot_combination[b];
          end else begin
            have[b] = 1;
            pivot_image[b] = image;
            pivot_combination[b] = combination;
            placed = 1;
          end
        end
      if (!placed)
        null_space.push_back(combination);
    end
  endfunction

  function automatic bit [127:0] null_combination();
    bit [127:0] v;
    v = 0;
    while (v == 0)
      foreach (null_space[i])
        if ($urandom_range(1, 0))
          v = v ^ null_space[i];
    return v;
  endfunction

  // Another key with the same hash bits under the mask.
  // Whether the key's counter in the row holds a count of the current epoch.
  function automatic bit counter_in_use(bit [127:0] key, int row);
    bit [8:0] index;
    index = key_index(key, row);
    return model.sketch_count[row][index[8:2]][index[1:0]] != 0 && model.sketch_epoch[row][index[8:2]] == model.epoch &&
           model.zero_event < model.sketch_written[row][index[8:2]];
  endfunction

  function automatic bit [127:0] key_like(bit [127:0] key, bit [67:0] mask);
    bit [127:0] other;
    find_null_space(mask);
    other = key ^ null_combination();
    if ((hash_image(other) & mask) != (hash_image(key) & mask))
      fail("bench key search broke the hash mask");
    return other;
  endfunction

  localparam bit [67:0] MASK_SKETCH = 68'h0_0000_000F_FFFF_FFFF;

  // A key whose hash bits under the mask equal the target, plus a random vector that keeps them.
  function automatic bit [127:0] key_with_image(bit [67:0] target, bit [67:0] mask);
    bit [67:0] pivot_image [68];
    bit [127:0] pivot_key [68];
    bit have [68];
    bit [127:0] key;
    foreach (have[b])
      have[b] = 0;
    for (int i = 0; i < 128; i++) begin
      bit [67:0] image;
      bit [127:0] combination;
      bit placed;
      combination = 128'd1 << i;
      image = hash_image(combination) & mask;
      placed = 0;
      for (int b = 67; b >= 0; b--)
        if (!placed && image[b]) begin
          if (have[b]) begin
            image = image ^ pivot_image[b];
            combination = combination ^ pivot_key[b];
          end else begin
            have[b] = 1;
            pivot_image[b] = image;
            pivot_key[b] = combination;
            placed = 1;
          end
        end
    end
    target = target & mask;
    key = 0;
    for (int b = 67; b >= 0; b--)
      if (target[b]) begin
        if (!have[b])
          fail("the hashes do not reach the target");
        target = target ^ pivot_image[b];
        key = key ^ pivot_key[b];
      end
    find_null_space(mask);
    return key ^ null_combination();
  endfunction
  localparam bit [67:0] MASK_ROW0 = 68'h0_0000_0000_0000_01FF;
  localparam bit [67:0] MASK_SET = 68'h0_0000_0FF0_0000_0000;
  localparam bit [67:0] MASK_CRC32 = 68'hF_FFFF_FFF0_0000_0000;

  bit used_sets [256];

  // A key in a set that no earlier key of the run was installed in.
  function automatic bit [127:0] fresh_key();
    bit [127:0] key;
    key = random_key();
    while (used_sets[key_set(key)])
      key = random_key();
    used_sets[key_set(key)] = 1;
    return key;
  endfunction

  function automatic bit [127:0] key_in_set(bit [7:0] set);
    bit [127:0] key;
    key = random_key();
    while (key_set(key) != set)
      key = random_key();
    return key;
  endfunction

  // AXI MASTER
  // One write and one read may be in progress from the bench at a time, on their own channels.
  task automatic axi_write_at(longint start, bit [11:0] address, bit [31:0] data, bit [3:0] strb,
                              output bit [1:0] resp, output bit dropped, output longint accepted);
    int resets;
    longint begin_edge;
    dropped = 0;
    resp = 2'b11;
    accepted = -1;
    while (write_busy)
      tick();
    write_busy = 1;
    if (start > cycle)
      wait_until(start);
    if (!cycle[0])
      align_aclk();
    while (!s_axi_aresetn)
      align_aclk();
    resets = axi_resets;
    m_awaddr = address;
    m_wdata = data;
    m_wstrb = strb;
    m_awvalid = 1'b1;
    m_wvalid = 1'b1;
    begin_edge = cycle;
    while (1) begin
      tick();
      if (axi_resets != resets) begin
        dropped = 1;
        break;
      end
      if (write_accept_edge > begin_edge) begin
        accepted = write_accept_edge;
        break;
      end
      if (cycle - begin_edge > 400) begin
        fail($sformatf("write to 0x%03h not accepted", address));
        dropped = 1;
        break;
      end
    end
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    if (!dropped) begin
      while (1) begin
        tick();
        if (axi_resets != resets) begin
          dropped = 1;
          break;
        end
        if (write_response_edge > accepted) begin
          resp = write_response;
          break;
        end
        if (cycle - accepted > 400) begin
          fail($sformatf("no response to the write to 0x%03h", address));
          dropped = 1;
          break;
        end
      end
    end
    write_busy = 0;
  endtask

  task automatic axi_read_at(longint start, bit [11:0] address, output bit [31:0] data, output bit [1:0] resp,
                             output bit dropped, output longint accepted);
    int resets;
    longint begin_edge;
    dropped = 0;
    resp = 2'b11;
    data = 0;
    accepted = -1;
    while (read_busy)
      tick();
    read_busy = 1;
    if (start > cycle)
      wait_until(start);
    if (!cycle[0])
      align_aclk();
    while (!s_axi_aresetn)
      align_aclk();
    resets = axi_resets;
    m_araddr = address;
    m_arvalid = 1'b1;
    begin_edge = cycle;
    while (1) begin
      tick();
      if (axi_resets != resets) begin
        dropped = 1;
        break;
      end
      if (read_accept_edge > begin_edge) begin
        accepted = read_accept_edge;
        break;
      end
      if (cycle - begin_edge > 400) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        dropped = 1;
        break;
      end
    end
    m_arvalid = 1'b0;
    if (!dropped) begin
      while (1) begin
        tick();
        if (axi_resets != resets) begin
          dropped = 1;
          break;
        end
        if (read_response_edge > accepted) begin
          resp = read_response;
          data = read_data;
          break;
        end
        if (cycle - accepted > 400) begin
          fail($sformatf("no response to the read of 0x%03h", address));
          dropped = 1;
          break;
        end
      end
    end
    read_busy = 0;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    axi_write_at(0, address, data, strb, resp, dropped, accepted);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    axi_read_at(0, address, data, resp, dropped, accepted);
  endtask

  // Reads and compares with the value that the specification gives, beside the model's own check.
  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF,
                             bit [1:0] expected_resp = RESP_OKAY);
    bit [31:0] data;
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    axi_read_at(0, address, data, resp, dropped, accepted);
    if (dropped)
      fail($sformatf("read of 0x%03h dropped", address));
    else if (resp != expected_resp || (data & mask) != (expected & mask))
      fail($sformatf("read of 0x%03h gave %08h resp %0d, the specification gives %08h resp %0d", address, data,
                     resp, expected, expected_resp));
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit [3:0] strb, bit [1:0] expected_resp);
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    axi_write_at(0, address, data, strb, resp, dropped, accepted);
    if (dropped)
      fail($sformatf("write to 0x%03h dropped", address));
    else if (resp != expected_resp)
      fail($sformatf("write to 0x%03h answered %0d, the specification gives %0d", address, resp, expected_resp));
  endtask

  task automatic read_counter(int k, output bit [47:0] value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(ADDR_STATS + 8 * k, low);
    reg_read(ADDR_STATS + 8 * k + 4, high);
    value = {high[15:0], low};
  endtask

  task automatic counter_expect(int k, bit [47:0] expected);
    bit [47:0] value;
    read_counter(k, value);
    if (value != expected)
      fail($sformatf("counter at 0x%03h reads %0d, expected %0d", ADDR_STATS + 8 * k, value, expected));
  endtask

  // INSERTION
  task automatic set_key(bit [127:0] key);
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_KEY0 + 4 * i, key[32 * i +: 32]);
  endtask

  task automatic set_value(bit [511:0] value, bit [5:0] length_m1);
    for (int i = 0; i < 16; i++)
      reg_write(ADDR_VALUE0 + 4 * i, value[32 * i +: 32]);
    reg_write(ADDR_LENGTH, {26'd0, length_m1});
  endtask

  task automatic arm_key(bit [127:0] key);
    set_key(key);
    reg_write(ADDR_COMMAND, 32'h1);
  endtask

  task automatic commit_now(output bit [2:0] result);
    reg_write(ADDR_COMMAND, 32'h2);
    result = model.last_commit_result;
  endtask

  // ARM, fetch through the pipeline, COMMIT; the value registers are left as they are except word 0.
  task automatic insert_key(bit [127:0] key, bit [31:0] tag, output bit [2:0] result);
    used_sets[key_set(key)] = 1;
    arm_key(key);
    reg_write(ADDR_VALUE0, tag);
    send_only(OP_GET, key);
    commit_now(result);
  endtask

  task automatic insert_expect(bit [127:0] key, bit [31:0] tag);
    bit [2:0] result;
    insert_key(key, tag, result);
    if (result != RESULT_INSTALLED)
      fail($sformatf("insertion of %032h gave result %0d in the model, the test needs it installed", key, result));
  endtask

  // MONITOR
  task automatic drive_inputs(longint x);
    if (schedule_words.exists(x)) begin
      req_valid = 1'b1;
      req_data = schedule_words[x];
      schedule_words.delete(x);
    end else begin
      req_valid = 1'b0;
      req_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end
    if (ready_override.exists(x)) begin
      rpt_ready = ready_override[x];
      ready_override.delete(x);
    end else if (ready_mode == 0)
      rpt_ready = 1'b1;
    else if (ready_mode == 1)
      rpt_ready = 1'b0;
    else
      rpt_ready = ($urandom_range(99, 0) < ready_percent);
    if (x[0] == 0) begin
      if (bready_mode == 0) begin
        m_bready = 1'b1;
        m_rready = 1'b1;
      end else begin
        m_bready = ($urandom_range(2, 0) != 0);
        m_rready = ($urandom_range(2, 0) != 0);
      end
    end
  endtask

  // Everything that the edge x will sample is stable here, half a low phase before it.
  task automatic capture(longint x);
    bit write_taken;
    bit read_taken;
    if (!rst_n && model_rst_n)
      reset_start = x;
    if (!rst_n)
      last_rst_low = x;
    if (verbose && rst_n !== model_rst_n)
      $display("trace %0d: rst_n %b", x, rst_n);
    model_rst_n = rst_n;
    if ($isunknown({rst_n, req_valid, rpt_ready}))
      fail("bench drives an unknown input");
    model.step(x, rst_n, req_valid, req_data, rpt_ready);

    // SERVER VERSIONS
    if (!rst_n)
      server_last = -100;
    else if (req_valid && x - server_last != 1) begin
      bit [127:0] key;
      key = req_data[189:62];
      server_last = x;
      if (req_data[191:190] == OP_GET)
        expected_version[x] = server_version.exists(key) ? server_version[key] : 0;
      else if (req_data[191:190] == OP_PUT)
        server_version[key] = server_version.exists(key) ? server_version[key] + 1 : 1;
    end

    if (!rst_n)
      accepted_edges.delete();
    else if (req_valid && model.last_accepted == x)
      accepted_edges.push_back(x);
    if (model.transferred) begin
      received_reports.push_back(model.transferred_data);
      received_edges.push_back(x);
    end
    if (rst_n && model.zero_event == x)
      wrap_edges[x] = 1;
    if (rst_n && rpt_valid === 1'b1 && rpt_ready) begin
      port_reports.push_back(rpt_data);
      port_report_edges.push_back(x);
    end

    if (!aclk_edge(x))
      return;
    if (!s_axi_aresetn) begin
      model.axi_reset();
      write_access = null;
      read_access = null;
      b_waiting = 0;
      r_waiting = 0;
      axi_resets++;
      return;
    end

    // RESPONSES
    if (b_waiting && !(s_axi_bvalid === 1'b1 && s_axi_bresp === b_waiting_resp))
      fail("bvalid or bresp changed before the response was taken");
    if (r_waiting && !(s_axi_rvalid === 1'b1 && s_axi_rresp === r_waiting_resp && s_axi_rdata === r_waiting_data))
      fail("rvalid, rresp or rdata changed before the response was taken");
    b_waiting = 0;
    r_waiting = 0;
    if (s_axi_bvalid === 1'b1) begin
      if (write_access == null)
        fail("write response with no write outstanding");
      else if (s_axi_bready) begin
        if (s_axi_bresp !== write_access.resp)
          fail($sformatf("write to 0x%03h answered %0d, the model gives %0d", write_access.address, s_axi_bresp,
                         write_access.resp));
        write_response = s_axi_bresp;
        write_response_edge = x;
        model.retire(write_access);
        write_access = null;
      end else begin
        b_waiting = 1;
        b_waiting_resp = s_axi_bresp;
      end
    end
    if (s_axi_rvalid === 1'b1) begin
      if (read_access == null)
        fail("read response with no read outstanding");
      else if (s_axi_rready) begin
        if (s_axi_rresp !== read_access.resp)
          fail($sformatf("read of 0x%03h answered %0d, the model gives %0d", read_access.address, s_axi_rresp,
                         read_access.resp));
        else if ((s_axi_rdata & read_access.rmask) !== (read_access.rdata & read_access.rmask))
          fail($sformatf("read of 0x%03h returned %08h, the model gives %08h (mask %08h)", read_access.address,
                         s_axi_rdata, read_access.rdata, read_access.rmask));
        else if (read_access.counter_low && !model.resolve_low(read_access, s_axi_rdata))
          fail($sformatf("counter read of 0x%03h returned %08h, outside %0d to %0d", read_access.address,
                         s_axi_rdata, read_access.range_low, read_access.range_high));
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        read_response_edge = x;
        model.retire(read_access);
        read_access = null;
      end else begin
        r_waiting = 1;
        r_waiting_resp = s_axi_rresp;
        r_waiting_data = s_axi_rdata;
      end
    end

    // TRANSFERS
    if (s_axi_awready !== s_axi_wready)
      fail("awready and wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
      fail("awready without both valid signals");
    if (s_axi_arready === 1'b1 && !s_axi_arvalid)
      fail("arready without arvalid");
    write_taken = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
    read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    if (write_taken || read_taken) begin
      // No port accepts a transfer while the logic behind it is in reset. Ready at x is registered at x - 2 under
      // the AXI output budget, so a reset first sampled at x - 1 or x cannot stop the transfer, and the model
      // answers it SLVERR. From x - 2 on none is taken, up to the first edge with rst_n high again.
      if (x < last_rst_low + 2 && x >= reset_start + 2)
        fail($sformatf("AXI %s of 0x%03h taken at %0d, but rst_n was low at %0d", write_taken ? "write" : "read ",
                       write_taken ? m_awaddr : m_araddr, x, last_rst_low));
      if (write_taken && read_taken)
        fail("a write and a read taken at one edge");
      if (write_access != null || read_access != null)
        fail("AXI transfer taken while another access is outstanding");

      // COMMIT GUARD
      // A transfer taken at x reaches the register map at x + 1. Only an AXI reset frees the slave from a COMMIT
      // before its response, and the reset outlasts the commit's write slot, so no access may meet a COMMIT
      // still in progress there.
      commit_guard: assert (!model.commit_active)
        else begin
          fail($sformatf("commit guard: access to 0x%03h taken at %0d, the COMMIT performed at %0d is in progress",
                         write_taken ? m_awaddr : m_araddr, x, model.commit_c));
          $error("commit guard: a new access reached the register map while a COMMIT waits for its result");
        end
    end
    if (verbose && (write_taken || read_taken))
      $display("trace %0d: %s 0x%03h taken", x, write_taken ? "write" : "read", write_taken ? m_awaddr : m_araddr);
    if (verbose && s_axi_bvalid === 1'b1 && s_axi_bready)
      $display("trace %0d: write response %0d", x, s_axi_bresp);
    if (verbose && s_axi_rvalid === 1'b1 && s_axi_rready)
      $display("trace %0d: read response %0d data %08h", x, s_axi_rresp, s_axi_rdata);
    if (write_taken) begin
      write_access = model.accept(x, 1, m_awaddr, m_wdata, m_wstrb);
      write_accept_edge = x;
    end
    if (read_taken) begin
      read_access = model.accept(x, 0, m_araddr, 0, 0);
      read_accept_edge = x;
    end
  endtask

  task automatic check_outputs(longint x);
    if (x < 2)
      return;
    if (rsp_valid !== model.rsp_valid) begin
      if (model.rsp_valid)
        fail($sformatf("rsp_valid is %b, the model gives 1 for the request sampled at %0d", rsp_valid, model.rsp_n));
      else
        fail($sformatf("rsp_valid is %b, the model gives 0", rsp_valid));
    end else if (model.rsp_valid && rsp_data !== model.rsp_data) begin
      string word_note;
      word_note = "";
      if (rsp_data[719:528] !== model.rsp_data[719:528])
        word_note = ", request word differs";
      fail($sformatf("reply to the request sampled at %0d differs: status %08b hit %b len %0d value[31:0] %08h, model status %08b hit %b len %0d value[31:0] %08h%s",
                     model.rsp_n, rsp_data[527:520], rsp_data[7], rsp_data[6:0], rsp_data[39:8],
                     model.rsp_data[527:520], model.rsp_data[7], model.rsp_data[6:0], model.rsp_data[39:8],
                     word_note));
    end
    if (rsp_valid === 1'b1) begin
      longint n;
      if (accepted_edges.size() == 0)
        fail("reply with no accepted request");
      else begin
        n = accepted_edges.pop_front();
        reply_edges.push_back(x);
        if (check_guarantee && rsp_data[7] === 1'b1) begin
          bit [127:0] key;
          key = rsp_data[717:590];
          guarantee_hits++;
          if (rsp_data[71:40] !== key[31:0] || !expected_version.exists(n) || rsp_data[39:8] !== expected_version[n])
            fail($sformatf("GET %032h sampled at %0d hit with version %0d of key word %08h, the server holds version %0d",
                           key, n, rsp_data[39:8], rsp_data[71:40],
                           expected_version.exists(n) ? expected_version[n] : -1));
        end
        if (latency_value < 0)
          latency_value = x - n;
        if (x - n != LATENCY) begin
          latency_errors++;
          fail($sformatf("reply launched %0d edges after its sampling edge %0d", x - n, n));
        end
      end
    end
    if (rpt_valid !== model.out_valid)
      fail($sformatf("rpt_valid is %b, the model gives %b", rpt_valid, model.out_valid));
    else if (model.out_valid && rpt_data !== model.out_data)
      fail($sformatf("report differs: key %032h est %0d epoch %0d set %02h seq %0d, model key %032h est %0d epoch %0d set %02h seq %0d",
                     rpt_data[159:32], rpt_data[31:17], rpt_data[16:13], rpt_data[12:5], rpt_data[4:0],
                     model.out_data[159:32], model.out_data[31:17], model.out_data[16:13], model.out_data[12:5],
                     model.out_data[4:0]));
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown AXI control output");
    if (!aclk_edge(x))
      return;
    if (!s_axi_aresetn) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid after an AXI reset edge");
      b_seen = 0;
      r_seen = 0;
      return;
    end
    // A transfer refused at once is answered at the edge that took it.
    if (s_axi_bvalid === 1'b1 && !b_seen) begin
      if (write_access == null)
        fail("write response with no write outstanding");
      else if (!write_access.done || (write_access.done_edge >= x && write_access.done_edge != write_access.accepted))
        fail($sformatf("write response to 0x%03h launched at %0d before the access completed", write_access.address, x));
      else if ($isunknown(s_axi_bresp))
        fail("unknown bresp");
    end
    if (s_axi_rvalid === 1'b1 && !r_seen) begin
      if (read_access == null)
        fail("read response with no read outstanding");
      else if (!read_access.done || (read_access.done_edge >= x && read_access.done_edge != read_access.accepted))
        fail($sformatf("read response of 0x%03h launched at %0d before the access completed", read_access.address, x));
      else if ($isunknown({s_axi_rresp, s_axi_rdata}))
        fail("unknown read response");
    end
    b_seen = s_axi_bvalid === 1'b1 && write_access != null;
    r_seen = s_axi_rvalid === 1'b1 && read_access != null;
  endtask

  task automatic monitor_process();
    #(drive_delay);
    drive_inputs(1);
    #(capture_delay - drive_delay);
    forever begin
      capture(cycle + 1);
      @(posedge clk);
      #(check_delay);
      check_outputs(cycle);
      @(negedge clk);
      #(drive_delay);
      drive_inputs(cycle + 1);
      #(capture_delay - drive_delay);
    end
  endtask

  task automatic watchdog_process();
    while (cycle < watchdog_limit)
      #(1000.0 * (low_time + high_time));
    fail($sformatf("watchdog: the run passed %0d edges", watchdog_limit));
    finish_run();
  endtask

  // RESETS
  // rst_n low for exactly the given number of clk edges, from the next edge on.
  task automatic core_reset(int edges);
    rst_n = 1'b0;
    idle(edges);
    rst_n = 1'b1;
  endtask

  // s_axi_aresetn low for exactly the given number of s_axi_aclk edges.
  task automatic axi_reset(int edges);
    if (!cycle[0])
      tick();
    s_axi_aresetn = 1'b0;
    idle(2 * edges);
    s_axi_aresetn = 1'b1;
  endtask

  // The filter size is a parameter of the design, so the model takes it from PARAMS.
  task automatic power_up();
    bit [31:0] data;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_until(3);
    s_axi_aresetn = 1'b1;
    wait_until(4);
    rst_n = 1'b1;
    idle(4);
    reg_read(ADDR_PARAMS, data);
    if (data[31:8] != params_value(0) >> 8 || data[7:0] < 32 || data[7:0] > 64)
      fail($sformatf("PARAMS reads %08h", data));
    else
      model.filter_entries = data[7:0];
    model.filter_entries_known = 1;
  endtask

  // Waits for the reports to leave and the pipeline to empty.
  task automatic settle();
    drain();
    while (model.waiting_reports() != 0 && ready_mode != 1)
      tick();
    idle(2);
  endtask

  // =====================================================================================================
  // PORTS AND REGISTERS
  // =====================================================================================================

  task automatic test_registers();
    bit [31:0] data;
    bit [47:0] value;
    longint n;
    bit [1:0] resp;
    bit dropped;
    longint write_edge;
    longint read_edge;
    bit [11:0] unmapped [] = '{12'h01C, 12'h03C, 12'h080, 12'h0FC, 12'h158, 12'h15C, 12'h200, 12'h7FC, 12'hFFC};
    bit [127:0] key_p;
    bit [127:0] key_q;
    bit [2:0] result;

    // ARBITRATION RIGHT AFTER RESET: the write goes first
    $display("registers: arbitration");
    fork
      axi_write_at(cycle + 3, ADDR_THRESHOLD, 32'h5, 4'hF, resp, dropped, write_edge);
      axi_read_at(cycle + 3, ADDR_THRESHOLD, data, resp, dropped, read_edge);
    join
    expect_true(write_edge < read_edge, "after reset a waiting write must go before a waiting read");
    expect_true(data == 32'h5, "the read that follows the write must see it");
    reg_write(ADDR_THRESHOLD, 32'h6);
    fork
      axi_write_at(cycle + 3, ADDR_THRESHOLD, 32'h7, 4'hF, resp, dropped, write_edge);
      axi_read_at(cycle + 3, ADDR_THRESHOLD, data, resp, dropped, read_edge);
    join
    expect_true(read_edge < write_edge, "a read must go first when a write was served last");
    expect_true(data == 32'h6, "the read served first must see the older value");
    reg_read(ADDR_ID, data);
    fork
      axi_write_at(cycle + 3, ADDR_THRESHOLD, 32'h0, 4'hF, resp, dropped, write_edge);
      axi_read_at(cycle + 3, ADDR_ID, data, resp, dropped, read_edge);
    join
    expect_true(write_edge < read_edge, "a write must go first when a read was served last");

    // ADDRESS AND DATA ON SEPARATE CYCLES
    align_aclk();
    m_awaddr = ADDR_THRESHOLD;
    m_awvalid = 1'b1;
    begin
      longint start;
      start = cycle;
      idle(10);
      expect_true(write_accept_edge < start, "a write taken without wvalid");
      m_wdata = 32'h11;
      m_wstrb = 4'hF;
      m_wvalid = 1'b1;
      while (write_accept_edge < start)
        tick();
      m_awvalid = 1'b0;
      m_wvalid = 1'b0;
      write_busy = 1;
      while (write_response_edge < write_accept_edge)
        tick();
      write_busy = 0;
      align_aclk();
      start = cycle;
      m_wdata = 32'h12;
      m_wvalid = 1'b1;
      idle(10);
      expect_true(write_accept_edge < start, "a write taken without awvalid");
      m_awvalid = 1'b1;
      while (write_accept_edge < start)
        tick();
      m_awvalid = 1'b0;
      m_wvalid = 1'b0;
      write_busy = 1;
      while (write_response_edge < write_accept_edge)
        tick();
      write_busy = 0;
    end
    read_expect(ADDR_THRESHOLD, 32'h12);

    // RESPONSES HELD WHILE NOT READY
    bready_mode = 2;
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_THRESHOLD, i);
      read_expect(ADDR_THRESHOLD, i);
    end
    bready_mode = 0;

    // RESET VALUES
    $display("registers: reset values");
    core_reset(4);
    idle(2);
    read_expect(ADDR_ID, 32'h484B4301);
    read_expect(ADDR_PARAMS, params_value(model.filter_entries));
    read_expect(ADDR_STATUS, 0);
    read_expect(ADDR_CONTROL, 0);
    read_expect(ADDR_THRESHOLD, 0);
    read_expect(ADDR_EPOCH_PERIOD, 0);
    read_expect(ADDR_EPOCH, 0);
    for (int i = 0; i < 4; i++)
      read_expect(ADDR_KEY0 + 4 * i, 0);
    read_expect(ADDR_LENGTH, 63);
    read_expect(ADDR_COMMAND, 0);
    read_expect(ADDR_INSERT_STATUS, 0);
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_VALUE0 + 4 * i, 0);
    for (int i = 0; i < 22; i++)
      read_expect(ADDR_STATS + 4 * i, 0);

    // UNMAPPED ADDRESSES AND IGNORED LOW BITS
    $display("registers: address map");
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, 32'hFFFFFFFF, RESP_SLVERR);
      write_expect(unmapped[i], 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
    end
    read_expect(12'h001, 32'h484B4301);
    read_expect(12'h002, 32'h484B4301);
    read_expect(12'h003, 32'h484B4301);
    write_expect(12'h013, 32'h0000_0ABC, 4'hF, RESP_OKAY);
    read_expect(ADDR_THRESHOLD, 32'h0ABC);
    read_expect(12'h031, 63);

    // READ-ONLY REGISTERS KEEP THEIR VALUE
    write_expect(ADDR_ID, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_PARAMS, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_EPOCH, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_INSERT_STATUS, 32'hFFFFFFFF, 4'hF, RESP_OKAY);
    write_expect(ADDR_STATUS, 32'hFFFFFFFE, 4'hF, RESP_OKAY);
    read_expect(ADDR_ID, 32'h484B4301);
    read_expect(ADDR_PARAMS, params_value(model.filter_entries));
    read_expect(ADDR_EPOCH, 0);
    read_expect(ADDR_INSERT_STATUS, 0);
    read_expect(ADDR_STATUS, 0);

    // WIDTHS AND BYTE STROBES
    $display("registers: strobes");
    reg_write(ADDR_THRESHOLD, 32'hFFFFFFFF);
    read_expect(ADDR_THRESHOLD, 32'h7FFF);
    reg_write(ADDR_THRESHOLD, 32'h0000_0000, 4'b0001);
    read_expect(ADDR_THRESHOLD, 32'h7F00);
    reg_write(ADDR_THRESHOLD, 32'h0000_0000, 4'b1110);
    read_expect(ADDR_THRESHOLD, 32'h0000);
    reg_write(ADDR_THRESHOLD, 32'h1234_5678, 4'b0000);
    read_expect(ADDR_THRESHOLD, 32'h0000);
    reg_write(ADDR_LENGTH, 32'hFFFF_FFC5);
    read_expect(ADDR_LENGTH, 32'h05);
    reg_write(ADDR_LENGTH, 32'h0000_003A, 4'b1110);
    read_expect(ADDR_LENGTH, 32'h05);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_KEY0 + 4 * i, 32'hA5A5_A5A5 ^ i);
      reg_write(ADDR_KEY0 + 4 * i, 32'h0000_0000, 4'b0001 << i);
      read_expect(ADDR_KEY0 + 4 * i, (32'hA5A5_A5A5 ^ i) & ~(32'hFF << (8 * i)));
    end
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_VALUE0 + 4 * i, 32'h0101_0101 * (i + 1));
      reg_write(ADDR_VALUE0 + 4 * i, 32'hFFFF_FFFF, 4'b1000 >> (i % 4));
    end
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_VALUE0 + 4 * i, (32'h0101_0101 * (i + 1)) | (32'hFF00_0000 >> (8 * (i % 4))));
    reg_write(ADDR_EPOCH_PERIOD, 32'h8000_0000);
    reg_write(ADDR_EPOCH_PERIOD, 32'h0012_3456, 4'b0111);
    read_expect(ADDR_EPOCH_PERIOD, 32'h8012_3456);
    reg_write(ADDR_EPOCH_PERIOD, 32'h0);
    read_expect(ADDR_EPOCH_PERIOD, 32'h0);
    read_expect(ADDR_EPOCH, 0);

    // SPACING
    $display("registers: spacing");
    n = next_slot() + 2;
    put_request(n, make_word(OP_GET, random_key()));
    put_request(n + 1, make_word(OP_GET, random_key()));
    drain();
    read_expect(ADDR_STATUS, 32'h1);
    counter_expect(STAT_DROPPED, 1);
    counter_expect(STAT_REQUESTS, 1);
    n = next_slot() + 2;
    for (int i = 0; i < 3; i++)
      put_request(n + i, make_word(i == 1 ? OP_PUT : OP_GET, random_key()));
    drain();
    expect_true(model.history.exists(n) && model.history.exists(n + 2) && !model.history.exists(n + 1),
                "requests at n, n+1 and n+2 must give replies for n and n+2");
    n = next_slot() + 2;
    for (int i = 0; i < 6; i++)
      put_request(n + i, make_word(OP_GET, random_key()));
    put_request(n + 8, make_word(OP_GET, random_key()));
    put_request(n + 11, make_word(OP_GET, random_key()));
    drain();
    counter_expect(STAT_DROPPED, 5);
    counter_expect(STAT_REQUESTS, 8);
    reg_write(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h1);
    reg_write(ADDR_STATUS, 32'h1, 4'b0000);
    read_expect(ADDR_STATUS, 32'h1);
    reg_write(ADDR_STATUS, 32'h1, 4'b1110);
    read_expect(ADDR_STATUS, 32'h1);
    reg_write(ADDR_STATUS, 32'h1);
    read_expect(ADDR_STATUS, 32'h0);

    // 48-BIT COUNTERS
    $display("registers: counters");
    reg_write(ADDR_STATS + 8 * STAT_REQUESTS + 4, 32'h0000_0005);
    reg_write(ADDR_STATS + 8 * STAT_REQUESTS, 32'hFFFF_FFFE);
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS, 32'hFFFF_FFFE);
    for (int i = 0; i < 4; i++)
      send_only(OP_GET, random_key());
    drain();
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS + 4, 32'h5);
    read_expect(ADDR_STATS + 8 * STAT_OTHERS + 4, 32'h5);
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS, 32'h0000_0002);
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS + 4, 32'h6);
    reg_write(ADDR_STATS + 8 * STAT_REQUESTS + 4, 32'h0000_0009);
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS + 4, 32'h6);
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS, 32'h0000_0002);
    read_expect(ADDR_STATS + 8 * STAT_REQUESTS + 4, 32'h9);
    reg_write(ADDR_STATS + 8 * STAT_GET_MISSES + 4, 32'hFFFF_FFFF);
    reg_write(ADDR_STATS + 8 * STAT_GET_MISSES, 32'hFFFF_FFFF);
    counter_expect(STAT_GET_MISSES, 48'hFFFF_FFFF_FFFF);
    send_only(OP_GET, random_key());
    send_only(OP_GET, random_key());
    drain();
    counter_expect(STAT_GET_MISSES, 48'h1);
    reg_write(ADDR_STATS + 8 * STAT_PUTS, 32'h1122_3344);
    reg_write(ADDR_STATS + 8 * STAT_PUTS, 32'hFFFF_FFFF, 4'b0100);
    counter_expect(STAT_PUTS, 48'h11FF_3344);
    reg_write(ADDR_STATS + 8 * STAT_PUTS + 4, 32'hFFFF_ABCD, 4'b0001);
    counter_expect(STAT_PUTS, 48'h00CD_11FF_3344);

    // STAT_CLEAR
    for (int k = 0; k < 11; k++) begin
      reg_write(ADDR_STATS + 8 * k, 32'h100 + k);
      reg_write(ADDR_STATS + 8 * k + 4, 32'h0);
    end
    reg_write(ADDR_CONTROL, 32'h1, 4'b0000);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    for (int k = 0; k < 11; k++)
      counter_expect(k, 48'h100 + k);
    reg_write(ADDR_CONTROL, 32'h1);
    read_expect(ADDR_CONTROL, 0);
    for (int k = 0; k < 11; k++)
      counter_expect(k, 0);
    send_only(OP_GET, random_key());
    send_only(OP_PUT, random_key());
    send_only(2'd0, random_key());
    send_only(2'd3, random_key());
    drain();
    counter_expect(STAT_REQUESTS, 4);
    counter_expect(STAT_GET_MISSES, 1);
    counter_expect(STAT_PUTS, 1);
    counter_expect(STAT_OTHERS, 2);

    // EVERY COUNTER WORD AND STROBE
    $display("registers: counter words");
    for (int k = 0; k < 11; k++) begin
      reg_write(ADDR_STATS + 8 * k, 32'hA5A5_5A5A);
      reg_write(ADDR_STATS + 8 * k + 4, 32'h0000_C33C);
      counter_expect(k, 48'hC33C_A5A5_5A5A);
      for (int b = 0; b < 4; b++)
        reg_write(ADDR_STATS + 8 * k, 32'h5A5A_A5A5, 4'b0001 << b);
      for (int b = 0; b < 2; b++)
        reg_write(ADDR_STATS + 8 * k + 4, 32'hFFFF_3CC3, 4'b0001 << b);
      reg_write(ADDR_STATS + 8 * k + 4, 32'hFFFF_FFFF, 4'b1100);
      counter_expect(k, 48'h3CC3_5A5A_A5A5);
    end
    reg_write(ADDR_CONTROL, 32'h1);

    // COMMAND PRIORITY
    $display("registers: command priority");
    key_p = random_key();
    key_q = random_key();
    reg_write(ADDR_LENGTH, 32'd7);
    insert_expect(key_p, 32'hC0DE_0001);
    send_only(OP_PUT, key_p);
    drain();
    read_expect(ADDR_STATUS, 32'h0000_0100);
    read_expect(ADDR_INSERT_STATUS, {8'd0, key_set(key_p), 7'd0, 1'b0, 1'b0, RESULT_INSTALLED, 4'b0000});
    arm_key(key_q);
    read_expect(ADDR_INSERT_STATUS, 32'h1, 32'h3);
    reg_write(ADDR_COMMAND, 32'h7);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_INSERT_STATUS, {8'd0, key_set(key_p), 7'd0, 1'b0, 1'b0, RESULT_INSTALLED, 4'b0000});
    reg_write(ADDR_COMMAND, 32'h3);
    read_expect(ADDR_INSERT_STATUS, {8'd0, key_set(key_p), 7'd0, 1'b0, 1'b0, RESULT_INSTALLED, 4'b0001});
    reg_write(ADDR_COMMAND, 32'h5);
    read_expect(ADDR_INSERT_STATUS, {8'd0, key_set(key_p), 7'd0, 1'b0, 1'b0, RESULT_INSTALLED, 4'b0000});
    reg_write(ADDR_COMMAND, 32'h1);
    reg_write(ADDR_COMMAND, 32'h6);
    read_expect(ADDR_INSERT_STATUS, {8'd0, key_set(key_p), 7'd0, 1'b0, 1'b0, RESULT_INSTALLED, 4'b0000});
    reg_write(ADDR_COMMAND, 32'h1);
    reg_write(ADDR_COMMAND, 32'h7, 4'b1110);
    reg_write(ADDR_COMMAND, 32'h0);
    read_expect(ADDR_INSERT_STATUS, 32'h11, 32'h71);
    reg_write(ADDR_KEY0 + 8, 32'hFFFF_FFFF, 4'b0000);
    read_expect(ADDR_INSERT_STATUS, 32'h10, 32'h71);
    read_expect(ADDR_KEY0 + 8, key_q[95:64]);
    reg_write(ADDR_COMMAND, 32'h2);
    read_expect(ADDR_INSERT_STATUS, {8'd0, key_set(key_p), 7'd0, 1'b0, 1'b0, RESULT_NOT_ARMED, 4'b0000});
    counter_expect(STAT_REFUSALS, 1);
    counter_expect(STAT_COMMITS, 1);
    read_expect(ADDR_COMMAND, 0);
    settle();
  endtask

  // =====================================================================================================
  // CACHE AND INSERTION
  // =====================================================================================================

  // Runs a COMMIT whose write starts at edge start, with a request of the given word sampled at start+offset.
  task automatic commit_with_request(longint start, int offset, bit [191:0] word, output longint n,
                                     output bit [2:0] result);
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    n = start + offset;
    put_request(n, word);
    axi_write_at(start, ADDR_COMMAND, 32'h2, 4'hF, resp, dropped, accepted);
    result = model.last_commit_result;
    wait_until(n + LATENCY + 2);
  endtask

  task automatic test_cache();
    bit [127:0] key_k;
    bit [127:0] key_a;
    bit [127:0] key_b;
    bit [127:0] key_c;
    bit [127:0] key_j;
    bit [127:0] others [$];
    bit [511:0] value;
    bit [2:0] result;
    longint n;
    longint m;
    longint start;
    int seen [int];
    bit [31:0] data;

    // O1: PUT then GET at spacings 2, 3 and 4
    $display("cache: put then get");
    key_k = random_key();
    value = {16{$urandom()}};
    set_value(value, 6'd40);
    for (int spacing = 2; spacing <= 4; spacing++) begin
      reg_write(ADDR_COMMAND, 32'h4);
      insert_expect(key_k, 32'h0100 + spacing);
      send(OP_GET, key_k, n);
      send(OP_PUT, key_k, n);
      m = n + spacing;
      put_request(m, make_word(OP_GET, key_k));
      drain();
      expect_true(model.history[n].put_hit, "the PUT must hit the installed key");
      expect_true(!model.history[m].hit, $sformatf("a GET %0d cycles behind a PUT hit must be forwarded", spacing));
    end

    // O6: lengths 1 and 64
    $display("cache: lengths");
    reg_write(ADDR_COMMAND, 32'h4);
    key_a = random_key();
    reg_write(ADDR_LENGTH, 0);
    insert_expect(key_a, 32'hAAAA_0001);
    send(OP_GET, key_a, n);
    key_b = random_key();
    reg_write(ADDR_LENGTH, 63);
    insert_expect(key_b, 32'hBBBB_0040);
    send(OP_GET, key_b, m);
    drain();
    expect_true(model.history[n].hit && model.history[n].length_m1 == 0, "length 1 insertion");
    expect_true(model.history[m].hit && model.history[m].length_m1 == 63, "length 64 insertion");

    // O2: a PUT around the write slot of a commit of its key
    $display("cache: put around the commit slot");
    key_k = random_key();
    set_key(key_k);
    for (int offset = -4; offset <= 10; offset++)
      for (int filler = 0; filler < 2; filler++) begin
        int d;
        reg_write(ADDR_COMMAND, 32'h4);
        reg_write(ADDR_COMMAND, 32'h1);
        send_only(OP_GET, key_k);
        start = cycle + 12;
        if (!start[0])
          start++;
        if (filler)
          put_request(start + offset - 2, make_word(OP_GET, random_key()));
        commit_with_request(start, offset, make_word(OP_PUT, key_k), n, result);
        send(OP_GET, key_k, m);
        drain();
        d = n + 2 - model.last_commit_t;
        seen[d] = 1;
        if (d < 0)
          expect_true(result == RESULT_ARMED_PUT && model.history[n].armed_match,
                      $sformatf("a PUT with READ at t%0d must refuse the commit", d));
        else
          expect_true(result == RESULT_INSTALLED && model.history[n].put_hit && !model.history[m].hit,
                      $sformatf("a PUT with READ at t+%0d must invalidate the new entry", d));
      end
    foreach (seen[d])
      $display("cache: PUT READ edge at t%s%0d covered", d < 0 ? "" : "+", d);
    for (int d = -4; d <= 2; d++)
      if (d != 0 && d != -2 && !seen.exists(d))
        fail($sformatf("the sweep did not place the PUT's READ edge at t%0d", d));

    // A PUT to the key that the commit evicts
    $display("cache: put to the evicted key");
    seen.delete();
    for (int offset = -4; offset <= 8; offset++) begin
      int d;
      key_a = fresh_key();
      key_b = key_like(key_a, MASK_SET);
      key_c = key_like(key_a, MASK_SET);
      reg_write(ADDR_COMMAND, 32'h4);
      insert_expect(key_a, 32'hA000_0000 + offset);
      insert_expect(key_b, 32'hB000_0000 + offset);
      arm_key(key_c);
      reg_write(ADDR_VALUE0, 32'hC000_0000 + offset);
      start = cycle + 12;
      if (!start[0])
        start++;
      commit_with_request(start, offset, make_word(OP_PUT, key_a), n, result);
      send(OP_GET, key_c, m);
      drain();
      d = n + 2 - model.last_commit_t;
      seen[d] = 1;
      expect_true(result == RESULT_INSTALLED && model.result_way == 0, "the commit must take the victim way 0");
      expect_true(model.history[m].hit, $sformatf("the new key must stay valid with the PUT's READ at t%0d", d));
      if (d < 0)
        expect_true(model.history[n].put_hit && model.history[n].way == 0,
                    "the PUT to the evicted key must reply PUT_HIT");
    end
    foreach (seen[d])
      $display("cache: evicted key PUT READ edge at t%s%0d covered", d < 0 ? "" : "+", d);
    if (!seen.exists(-1) || !seen.exists(-3))
      fail("the sweep did not place the evicted key's PUT at t-1 and t-3");

    // O4: a commit over a victim replaces the whole entry
    $display("cache: commit over a victim");
    key_a = fresh_key();
    key_b = key_like(key_a, MASK_SET);
    key_c = key_like(key_a, MASK_SET);
    reg_write(ADDR_COMMAND, 32'h4);
    set_value({16{32'h1111_1111}}, 6'd63);
    insert_expect(key_a, 32'h1111_1111);
    set_value({16{32'h2222_2222}}, 6'd31);
    insert_expect(key_b, 32'h2222_2222);
    send_only(OP_GET, key_a);
    value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
             $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    set_value(value, 6'd2);
    insert_expect(key_c, value[31:0]);
    expect_true(model.result_way == 1, "the commit must take the victim way 1 after a GET hit on way 0");
    send(OP_GET, key_c, n);
    send(OP_GET, key_b, m);
    send_only(OP_GET, key_a);
    drain();
    expect_true(model.history[n].hit && model.history[n].value == value && model.history[n].length_m1 == 2,
                "the new key must read back its own value and length");
    expect_true(!model.history[m].hit, "the old key must be gone");

    // A key with the signature of another refuses its commit through the filter
    $display("cache: signature collision");
    key_a = random_key();
    key_b = key_like(key_a, MASK_CRC32);
    reg_write(ADDR_COMMAND, 32'h4);
    insert_expect(key_b, 32'h5151_5151);
    send_only(OP_PUT, key_b);
    drain();
    insert_key(key_a, 32'h5252_5252, result);
    expect_true(result == RESULT_FILTER, "a key whose signature is in the filter must be refused");
    read_expect(ADDR_INSERT_STATUS, 32'(RESULT_FILTER) << 4, 32'h73);
    // two cached keys of one signature enter the filter once
    key_a = fresh_key();
    key_b = key_like(key_a, MASK_CRC32);
    reg_write(ADDR_COMMAND, 32'h4);
    insert_expect(key_a, 32'h5353_5353);
    insert_expect(key_b, 32'h5454_5454);
    send(OP_PUT, key_a, n);
    send(OP_PUT, key_b, m);
    drain();
    expect_true(model.history[n].put_hit && model.history[m].put_hit, "both keys of one signature must be cached");
    read_expect(ADDR_STATUS, 32'h0000_0100);

    // Every filter entry: PUT hits fill the filter in turn, a second key of each signature finds its entry,
    // and a commit of each key is refused by its entry. The signatures of the two rounds are complements,
    // so every bit of every entry holds both values.
    for (int round = 0; round < 2; round++) begin
      bit [127:0] first_keys [$];
      bit [127:0] second_keys [$];
      $display("cache: every filter entry, round %0d from edge %0d", round, cycle);
      reg_write(ADDR_COMMAND, 32'h4);
      for (int i = 0; i < model.filter_entries; i++) begin
        bit [23:0] sig;
        bit [7:0] set;
        sig = {18'd0, 6'(i)} ^ (round ? 24'hFFFFFF : 24'h000000);
        set = key_set(fresh_key());
        first_keys.push_back(key_with_image({sig, set, 36'd0}, MASK_CRC32));
        second_keys.push_back(key_like(first_keys[i], MASK_CRC32));
        insert_expect(first_keys[i], 32'hE000_0000 + i);
        insert_expect(second_keys[i], 32'hE100_0000 + i);
      end
      for (int i = 0; i < model.filter_entries; i++) begin
        send_only(OP_PUT, first_keys[i]);
        send_only(OP_PUT, second_keys[i]);
      end
      drain();
      read_expect(ADDR_STATUS, {17'd0, 7'(model.filter_entries), 8'h00});
      foreach (first_keys[i]) begin
        arm_key(first_keys[i]);
        commit_now(result);
        expect_true(result == RESULT_FILTER, $sformatf("filter entry %0d must refuse the commit of its key", i));
      end
      reg_write(ADDR_COMMAND, 32'h4);
    end

    // ARM edge: a PUT with READ at or before c does not count
    $display("cache: put around the arm");
    seen.delete();
    key_k = random_key();
    set_key(key_k);
    for (int offset = -2; offset <= 8; offset++) begin
      bit [1:0] resp;
      bit dropped;
      longint accepted;
      int d;
      reg_write(ADDR_COMMAND, 32'h4);
      start = cycle + 12;
      if (!start[0])
        start++;
      n = start + offset;
      put_request(n, make_word(OP_PUT, key_k));
      axi_write_at(start, ADDR_COMMAND, 32'h1, 4'hF, resp, dropped, accepted);
      wait_until(n + LATENCY + 2);
      read_expect(ADDR_INSERT_STATUS, 0, 32'h0);
      d = n + 2 - (accepted + 1);
      seen[d] = 1;
      expect_true(model.history[n].armed_match == (d >= 1), $sformatf("ARMED_MATCH for a PUT at READ c%s%0d",
                  d < 0 ? "" : "+", d));
    end
    for (int d = -1; d <= 2; d++)
      if (!seen.exists(d))
        fail($sformatf("the sweep did not place a PUT's READ edge at c%0d of the ARM", d));

    // L1: a filter clear cancels the arm
    $display("cache: filter overflow and clear");
    reg_write(ADDR_COMMAND, 32'h4);
    set_value({16{32'h3333_3333}}, 6'd15);
    key_k = fresh_key();
    insert_expect(key_k, 32'h3333_0000);
    for (int i = 0; i < model.filter_entries; i++) begin
      others.push_back(fresh_key());
      insert_expect(others[i], 32'h4444_0000 + i);
    end
    arm_key(key_k);
    send_only(OP_GET, key_k);
    foreach (others[i])
      send_only(OP_PUT, others[i]);
    drain();
    read_expect(ADDR_STATUS, {17'd0, 7'(model.filter_entries), 8'h00});
    send(OP_PUT, key_k, n);
    drain();
    expect_true(model.history[n].put_hit && model.history[n].armed_match, "PUT K must hit and match the arm");
    read_expect(ADDR_STATUS, {17'd0, 7'(model.filter_entries), 8'h02});
    read_expect(ADDR_INSERT_STATUS, 32'h3, 32'h3);
    reg_write(ADDR_STATUS, 32'h2);
    read_expect(ADDR_STATUS, {17'd0, 7'(model.filter_entries), 8'h02});
    key_j = fresh_key();
    reg_write(ADDR_COMMAND, 32'h4);
    reg_write(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    set_key(key_k);
    commit_now(result);
    expect_true(result == RESULT_NOT_ARMED, "COMMIT after FILTER_CLEAR without a new ARM must be refused");
    read_expect(ADDR_INSERT_STATUS, 32'(RESULT_NOT_ARMED) << 4 | 32'h2, 32'h73);
    // an overflowing filter refuses every commit
    foreach (others[i])
      insert_expect(others[i], 32'h5555_0000 + i);
    insert_expect(key_j, 32'h6666_0000);
    foreach (others[i])
      send_only(OP_PUT, others[i]);
    send_only(OP_PUT, key_j);
    drain();
    read_expect(ADDR_STATUS, {17'd0, 7'(model.filter_entries), 8'h02});
    insert_key(key_k, 32'h7777_0000, result);
    expect_true(result == RESULT_OVERFLOW, "a commit with the overflow flag set must be refused");
    insert_key(others[3], 32'h7777_0001, result);
    expect_true(result == RESULT_FILTER, "a commit of a key in the filter must be refused with FILTER");
    reg_write(ADDR_COMMAND, 32'h4);
    insert_expect(key_k, 32'h7777_0002);
    send(OP_GET, key_k, n);
    drain();
    expect_true(model.history[n].hit, "the key installed after a clear and a new ARM must hit");
    counter_expect(STAT_COMMITS, model.count_installs);
    counter_expect(STAT_REFUSALS, model.count_refusals);
    settle();
  endtask

  // =====================================================================================================
  // SKETCH
  // =====================================================================================================

  task automatic repeat_key(bit [1:0] op, bit [127:0] key, int count);
    for (int i = 0; i < count; i++)
      send_only(op, key);
  endtask

  // Waits for a write of EPOCH_PERIOD that cannot meet an advance of the old period.
  task automatic set_epoch_period(bit [31:0] period);
    longint next;
    next = model.next_advance(cycle);
    if (next >= 0 && next < cycle + 40)
      wait_until(next + 2);
    reg_write(ADDR_EPOCH_PERIOD, period);
  endtask

  // A key whose word address differs from the given key's in every row, so it never touches that key's words.
  function automatic bit [127:0] key_apart(bit [127:0] key);
    bit [127:0] other;
    bit apart;
    apart = 0;
    while (!apart) begin
      other = random_key();
      apart = 1;
      for (int row = 0; row < 4; row++)
        if (key_index(other, row)[8:2] == key_index(key, row)[8:2])
          apart = 0;
    end
    return other;
  endfunction

  // The first edge at or after x at which the epoch becomes 0 under the current period.
  function automatic longint wrap_edge(longint x);
    longint wrap;
    wrap = model.next_advance(cycle + 1) + model.epoch_period * (15 - model.epoch);
    while (wrap < x)
      wrap = wrap + 16 * model.epoch_period;
    return wrap;
  endfunction

  // Estimate of the first report of the key taken from rpt_data after the given edge, or -1.
  function automatic int port_estimate(bit [127:0] key, longint after);
    foreach (port_reports[i])
      if (port_report_edges[i] > after && port_reports[i][159:32] == key)
        return port_reports[i][31:17];
    return -1;
  endfunction

  // One round of 16 epochs from the advance to epoch 0 at edge zero. K is requested first_count times early in
  // epoch 0 and last_count times late in epoch 15, the two other keys once in each of epochs 1 to 15, and K
  // last at the next advance to 0 less offset.
  localparam int ROLLOVER_PERIOD = 20;

  task automatic rollover_round(bit [127:0] key_k, bit [127:0] key_j, bit [127:0] key_l, longint zero,
                                int first_count, int last_count, int offset, output longint n);
    for (int i = 0; i < first_count; i++)
      put_request(zero + 2 + 2 * i, make_word(OP_GET, key_k));
    for (int j = 1; j < 16; j++) begin
      put_request(zero + ROLLOVER_PERIOD * j + 2, make_word(OP_GET, key_j));
      put_request(zero + ROLLOVER_PERIOD * j + 5, make_word(OP_PUT, key_l));
    end
    for (int i = 0; i < last_count; i++)
      put_request(zero + 15 * ROLLOVER_PERIOD + 7 + 2 * i, make_word(OP_GET, key_k));
    n = zero + 16 * ROLLOVER_PERIOD - offset;
    put_request(n, make_word(OP_PUT, key_k));
  endtask

  // Checks that the model reached the planned counts and that rpt_data carried the estimate.
  task automatic rollover_expect(longint n, longint wrap, bit [127:0] key, bit [14:0] count, bit [3:0] epoch,
                                 string name);
    bit reached;
    int estimate;
    reached = wrap_edges.exists(wrap) && model.history.exists(n) && model.history[n].reported &&
              model.history[n].epoch == epoch;
    for (int row = 0; row < 4; row++)
      reached = reached && model.history[n].updated[row] == count;
    expect_true(reached, $sformatf("bench placement: %s needs a report of estimate %0d in epoch %0d", name, count,
                                   epoch));
    estimate = port_estimate(key, n + 5);
    $display("sketch: %s: request at %0d, estimate %0d on rpt_data, %0d expected", name, n, estimate, count);
    expect_true(estimate == count, $sformatf("%s must report estimate %0d, rpt_data gave %0d", name, count, estimate));
  endtask

  task automatic test_sketch();
    bit [127:0] key_x;
    bit [127:0] key_y;
    bit [127:0] key_z;
    bit [127:0] key_w;
    longint n;
    longint zero;
    int reports_before;
    bit [31:0] data;

    // O3: keys that share counters
    $display("sketch: shared counters");
    reg_write(ADDR_THRESHOLD, 3);
    key_x = random_key();
    key_y = key_like(key_x, MASK_SKETCH);
    repeat_key(OP_GET, key_x, 2);
    send(OP_GET, key_y, n);
    drain();
    expect_true(model.history[n].reported, "the colliding key must be reported when all counters reach T");
    send(OP_PUT, key_x, n);
    drain();
    expect_true(model.history[n].reported && model.history[n].updated[0] == 4,
                "the warm key must be reported although its minimum passed T");
    key_w = random_key();
    key_z = key_like(key_w, MASK_ROW0);
    repeat_key(OP_GET, key_w, 2);
    send_only(OP_PUT, key_z);
    send(OP_GET, key_w, n);
    drain();
    expect_true(model.history[n].reported, "a key whose row-0 counter was raised must be reported at min = T");
    send(OP_GET, key_w, n);
    drain();
    expect_true(!model.history[n].reported, "a reported key must not be reported again in the epoch");

    // Threshold lowered mid-epoch
    $display("sketch: threshold lowered");
    reg_write(ADDR_THRESHOLD, 100);
    key_x = random_key();
    repeat_key(OP_GET, key_x, 10);
    drain();
    reg_write(ADDR_THRESHOLD, 5);
    send(OP_GET, key_x, n);
    drain();
    expect_true(model.history[n].reported, "a key above a lowered threshold must be reported");
    reg_write(ADDR_THRESHOLD, 0);
    key_y = random_key();
    repeat_key(OP_GET, key_y, 3);
    drain();
    reg_write(ADDR_THRESHOLD, 2);
    send(OP_GET, key_y, n);
    send(OP_GET, key_y, n);
    drain();
    reg_write(ADDR_THRESHOLD, 1);
    key_z = random_key();
    repeat_key(OP_PUT, key_z, 2);
    drain();

    // Saturation at 32767
    $display("sketch: saturation");
    reg_write(ADDR_THRESHOLD, 32767);
    reports_before = model.count_pushed;
    key_x = random_key();
    key_y = key_like(key_x, MASK_SKETCH);
    repeat_key(OP_GET, key_x, 32766);
    send(OP_GET, key_y, n);
    drain();
    expect_true(model.history[n].reported && model.history[n].updated[0] == 32767,
                "the request that reaches 32767 must be reported");
    for (int i = 0; i < 20; i++)
      send(OP_GET, key_y, n);
    repeat_key(OP_PUT, key_x, 3);
    drain();
    expect_true(model.count_pushed == reports_before + 2, "a saturated key must be reported once per epoch");
    expect_true(model.history[n].updated[1] == 32767 && !model.history[n].reported, "the counters must hold at 32767");

    // 16 idle epochs: a word left alone must not keep its count
    $display("sketch: idle epochs");
    reg_write(ADDR_THRESHOLD, 1);
    set_epoch_period(40);
    key_x = random_key();
    repeat_key(OP_GET, key_x, 2);
    send(OP_GET, key_x, n);
    drain();
    wait_until(model.epoch_start + 40 * ((n + 3 - model.epoch_start) / 40 + 16) + 20);
    reg_read(ADDR_EPOCH, data);
    expect_true(data[3:0] == model.history[n].epoch, "bench placement after 16 epochs");
    send(OP_GET, key_x, n);
    drain();
    expect_true(model.history[n].reported && model.history[n].updated[0] == 1,
                "a word idle for 16 epochs must start again from zero");
    repeat_key(OP_GET, key_x, 3);
    wait_until(cycle + 16 * 40 + 20);
    send(OP_GET, key_x, n);
    drain();
    expect_true(model.history[n].updated[2] == 1, "a word idle for 16.5 epochs must start again from zero");

    // Advance to epoch 0 at each pipeline edge of a request
    $display("sketch: advance to epoch 0 against the pipeline");
    set_epoch_period(10);
    key_x = random_key();
    key_y = key_like(key_x, MASK_SKETCH);
    for (int k = 0; k <= 6; k++) begin
      zero = model.epoch_start + 160 * ((cycle + 60 - model.epoch_start) / 160 + 1);
      put_request(zero - 30, make_word(OP_GET, key_x));
      put_request(zero - 24, make_word(OP_GET, key_x));
      put_request(zero - k, make_word(OP_GET, key_x));
      put_request(zero - k + 2, make_word(OP_GET, key_y));
      put_request(zero + 14, make_word(OP_PUT, key_x));
      drain();
      expect_true(model.history.exists(zero - k + 2), "bench placement around the advance");
      if (k <= 3)
        expect_true(model.history[zero - k + 2].updated[0] == 2,
                    $sformatf("the second of two requests after an advance to 0 at its e%0d must count 2", k));
    end

    // Words of epoch 0 left alone for 15 epochs, so that at the advance to 0 only the advance clears them. The
    // rounds follow each other, and each one starts from the words that the round before left.
    $display("sketch: advance to epoch 0 over words of epoch 0");
    reg_write(ADDR_THRESHOLD, 1);
    set_epoch_period(ROLLOVER_PERIOD);
    key_x = random_key();
    key_y = key_apart(key_x);
    key_z = key_apart(key_x);
    zero = wrap_edge(cycle + 20);
    begin
      longint round_n [4];
      rollover_round(key_x, key_y, key_z, zero, 5, 0, 2, round_n[0]);
      rollover_round(key_x, key_y, key_z, zero + 16 * ROLLOVER_PERIOD, 4, 0, 3, round_n[1]);
      rollover_round(key_x, key_y, key_z, zero + 32 * ROLLOVER_PERIOD, 0, 4, 4, round_n[2]);
      rollover_round(key_x, key_y, key_z, zero + 48 * ROLLOVER_PERIOD, 0, 0, 10, round_n[3]);
      drain();
      expect_true(model.history.exists(zero + 10) && model.history[zero + 10].updated == {4{15'd5}} &&
                  model.history.exists(zero + 16 * ROLLOVER_PERIOD + 8) &&
                  model.history[zero + 16 * ROLLOVER_PERIOD + 8].updated == {4{15'd5}},
                  "bench placement: the words must hold 5 in epoch 0 before the advance to 0");
      rollover_expect(round_n[0], round_n[0] + 2, key_x, 1, 0, "count 5 of epoch 0 at an advance to 0 at e2");
      rollover_expect(round_n[1], round_n[1] + 3, key_x, 1, 0, "count 5 of epoch 0 at an advance to 0 at e3");
      rollover_expect(round_n[2], round_n[2] + 4, key_x, 5, 15, "count 4 of epoch 15 at an advance to 0 at e4");
      rollover_expect(round_n[3], round_n[2] + 4, key_x, 1, 15, "a word written at an advance to 0, 15 epochs later");
    end

    // Report epoch field and repeat per epoch
    $display("sketch: one report per epoch");
    reg_write(ADDR_THRESHOLD, 2);
    set_epoch_period(200);
    key_x = random_key();
    reports_before = model.count_pushed;
    for (int i = 0; i < 60; i++) begin
      send_only(OP_GET, key_x);
      idle(10);
    end
    drain();
    expect_true(model.count_pushed - reports_before >= 3, "a hot key must be reported again in each epoch");
    set_epoch_period(0);

    // Each row and counter as the only low one, so a report shows that counter alone
    $display("sketch: each counter as the minimum");
    reg_write(ADDR_THRESHOLD, 2);
    key_x = random_key();
    repeat_key(OP_GET, key_x, 40);
    for (int row = 0; row < 4; row++)
      for (int k = 0; k < 4; k++) begin
        bit [67:0] mask;
        mask = MASK_SKETCH & ~(68'h1FF << (9 * row));
        key_y = key_like(key_x, mask);
        while (key_index(key_y, row)[1:0] != k || key_index(key_y, row)[8:2] == key_index(key_x, row)[8:2] ||
               counter_in_use(key_y, row))
          key_y = key_like(key_x, mask);
        // the second request reads the written word from the macro, not through the write bypass
        send_only(OP_GET, key_y);
        idle(2 + k % 2);
        send(OP_GET, key_y, n);
        drain();
        expect_true(model.history[n].reported && model.history[n].updated[row] == 2,
                    $sformatf("a key low only in row %0d, counter %0d must be reported with estimate 2", row, k));
      end

    // Keys that share one row with one hot key and the other rows with another, so a collision lost in any
    // row shows in the estimate
    $display("sketch: collisions in every row");
    key_z = random_key();
    repeat_key(OP_GET, key_z, 20);
    for (int row = 0; row < 4; row++)
      for (int i = 0; i < 2; i++) begin
        bit [35:0] target;
        bit [67:0] image_x;
        bit [67:0] image_z;
        bit [14:0] least;
        image_x = hash_image(key_x);
        image_z = hash_image(key_z);
        target = image_x[35:0];
        target[9 * row +: 9] = image_z[9 * row +: 9];
        key_y = key_with_image({32'd0, target}, MASK_SKETCH);
        send(OP_GET, key_y, n);
        drain();
        least = model.history[n].updated[0];
        for (int r = 1; r < 4; r++)
          if (model.history[n].updated[r] < least)
            least = model.history[n].updated[r];
        expect_true(model.history[n].reported && least > 20,
                    $sformatf("a key sharing row %0d with one hot key and the rest with another must be reported above 20",
                              row));
      end
    settle();
  endtask

  // =====================================================================================================
  // REPORT TABLE AND QUEUE
  // =====================================================================================================

  task automatic test_reports();
    bit [127:0] keys [$];
    bit [127:0] key_z;
    bit [127:0] key_v;
    longint n;
    int drops;
    int count_before;
    bit [4:0] last_seq;

    // Table full and a 33rd key that crosses later
    $display("reports: table full");
    reg_write(ADDR_THRESHOLD, 2);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      keys.push_back(random_key());
      repeat_key(OP_GET, keys[i], 2);
    end
    drain();
    expect_true(model.reported_table.size() == TABLE_ENTRIES, "the table must hold 32 keys");
    key_z = random_key();
    count_before = model.count_pushed;
    send_only(OP_GET, key_z);
    send(OP_PUT, key_z, n);
    drain();
    expect_true(model.history[n].reported, "a key crossing T with the table full must be reported");
    repeat_key(OP_GET, key_z, 4);
    repeat_key(OP_GET, keys[5], 2);
    key_v = random_key();
    repeat_key(OP_GET, key_v, 4);
    drain();
    expect_true(model.count_pushed == count_before + 2 && model.count_table_full_reports == 2,
                "keys crossing with the table full must be reported once each");
    counter_expect(STAT_REPORTS, model.count_pushed);

    // With the table full, a key whose counters are above T except one that reaches it
    $display("reports: one counter at the threshold with the table full");
    key_z = random_key();
    repeat_key(OP_GET, key_z, 10);
    for (int row = 0; row < 4; row++) begin
      bit [127:0] key_y;
      bit [67:0] mask;
      mask = MASK_SKETCH & ~(68'h1FF << (9 * row));
      key_y = key_like(key_z, mask);
      while (key_index(key_y, row)[8:2] == key_index(key_z, row)[8:2] || counter_in_use(key_y, row))
        key_y = key_like(key_z, mask);
      send_only(OP_GET, key_y);
      idle(2);
      send(OP_GET, key_y, n);
      drain();
      expect_true(model.history[n].reported && model.history[n].table_full_report,
                  $sformatf("a key that reaches T in row %0d alone must be reported with the table full", row));
    end

    // Queue full with rpt_ready low
    $display("reports: queue full");
    set_epoch_period(60);
    wait_until(model.next_advance(cycle) + 2);
    set_epoch_period(0);
    reg_write(ADDR_THRESHOLD, 1);
    ready_mode = 1;
    count_before = model.count_report_drops;
    last_seq = model.seq;
    for (int i = 0; i < 12; i++)
      send_only(OP_GET, random_key());
    drain();
    idle(4);
    expect_true(model.waiting_reports() == 9 && model.max_waiting == 9, "exactly nine reports must wait");
    expect_true(model.count_report_drops == count_before + 3, "three candidates must be dropped");
    counter_expect(STAT_REPORT_DROPS, model.count_report_drops);
    ready_mode = 0;
    idle(20);
    key_z = random_key();
    send(OP_GET, key_z, n);
    drain();
    expect_true(model.history[n].seq == last_seq + 5'd12, "seq must count the dropped candidates");

    // A pop at the push edge does not make room
    ready_mode = 1;
    for (int i = 0; i < 9; i++)
      send_only(OP_GET, random_key());
    drain();
    key_v = random_key();
    n = next_slot();
    put_request(n, make_word(OP_GET, key_v));
    ready_override[n + 5] = 1'b1;
    drain();
    expect_true(model.history[n].report_dropped, "a report leaving at the push edge must not make room");
    ready_mode = 0;
    idle(20);
    send(OP_GET, key_v, n);
    drain();
    expect_true(model.history[n].reported, "a dropped candidate must not enter the table");

    // Random readiness with seq wrapping
    $display("reports: random readiness");
    ready_mode = 2;
    ready_percent = 30;
    for (int i = 0; i < 80; i++)
      send_only(i % 3 == 0 ? OP_PUT : OP_GET, random_key());
    drain();
    ready_mode = 0;
    settle();
    counter_expect(STAT_REPORTS, model.count_pushed);
    counter_expect(STAT_REPORT_DROPS, model.count_report_drops);
  endtask

  // =====================================================================================================
  // RESETS
  // =====================================================================================================

  // Requests at full rate until stop is set.
  bit stream_stop = 0;
  bit [127:0] stream_keys [$];

  task automatic stream_process();
    while (!stream_stop) begin
      tick();
      if (next_slot() == cycle + 1) begin
        bit [1:0] op;
        bit [127:0] key;
        op = $urandom_range(9, 0) < 7 ? OP_GET : OP_PUT;
        key = stream_keys.size() > 0 && $urandom_range(1, 0) ? stream_keys[$urandom_range(stream_keys.size() - 1, 0)]
                                                              : random_key();
        put_request(cycle + 1, make_word(op, key));
      end
    end
  endtask

  task automatic read_loop(ref bit stop);
    bit [31:0] data;
    bit [11:0] addresses [] = '{ADDR_ID, ADDR_THRESHOLD, ADDR_STATUS, ADDR_INSERT_STATUS, ADDR_EPOCH, 12'h0F0,
                                ADDR_STATS, ADDR_STATS + 4};
    while (!stop) begin
      reg_read(addresses[$urandom_range(addresses.size() - 1, 0)], data);
      idle($urandom_range(3, 0));
    end
  endtask

  task automatic write_loop(ref bit stop);
    while (!stop) begin
      reg_write(ADDR_VALUE0 + 4 * $urandom_range(15, 0), $urandom());
      idle($urandom_range(3, 0));
    end
  endtask

  // One access with a reset started at the given offset from the access's start.
  task automatic reset_during_access(bit write, int offset, int which, bit [11:0] address);
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    bit [31:0] data;
    longint start;
    start = cycle + 6;
    if (!start[0])
      start++;
    fork
      if (write)
        axi_write_at(start, address, 32'h0000_1234 + offset, 4'hF, resp, dropped, accepted);
      else
        axi_read_at(start, address, data, resp, dropped, accepted);
      begin
        wait_until(start + offset);
        if (which == 0)
          core_reset(4);
        else if (which == 1)
          axi_reset(2);
        else
          fork
            core_reset(4);
            axi_reset(2);
          join
      end
    join
    idle(2);
    read_expect(address, 0, 32'h0);
    reg_write(ADDR_THRESHOLD, 32'h55);
    read_expect(ADDR_THRESHOLD, 32'h55);
  endtask

  task automatic test_resets();
    bit stop;
    bit [31:0] data;
    longint n;
    longint r;
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    bit [2:0] result;

    for (int i = 0; i < 8; i++)
      stream_keys.push_back(random_key());
    reg_write(ADDR_THRESHOLD, 2);
    foreach (stream_keys[i])
      if (i < 4)
        insert_expect(stream_keys[i], 32'h5000 + i);

    // Each reset alone in mid-traffic, at several phases
    $display("resets: core reset in mid-traffic");
    for (int phase = 0; phase < 4; phase++) begin
      stop = 0;
      stream_stop = 0;
      ready_mode = 2;
      fork
        stream_process();
        read_loop(stop);
        begin
          idle(40 + phase);
          core_reset(4 + phase % 2);
          idle(40);
          stop = 1;
          stream_stop = 1;
        end
      join
      ready_mode = 0;
      settle();
      reg_write(ADDR_THRESHOLD, 2);
      foreach (stream_keys[i])
        if (i < 2)
          insert_expect(stream_keys[i], 32'h6000 + i);
    end
    $display("resets: AXI reset in mid-traffic");
    for (int phase = 0; phase < 4; phase++) begin
      stop = 0;
      stream_stop = 0;
      fork
        stream_process();
        if (phase % 2)
          read_loop(stop);
        else
          write_loop(stop);
        begin
          idle(30 + 3 * phase);
          axi_reset(2 + phase / 2);
          idle(30);
          stop = 1;
          stream_stop = 1;
        end
      join
      settle();
    end

    // First cycle after each reset
    $display("resets: first cycle after a reset");
    // The first clk edge with rst_n high falls on an s_axi_aclk edge in the second phase.
    for (int both = 0; both < 4; both++) begin
      reg_write(ADDR_LENGTH, 5);
      if (!cycle[0])
        tick();
      if (both >= 2)
        tick();
      rst_n = 1'b0;
      if (both[0])
        s_axi_aresetn = 1'b0;
      fork
        axi_read_at(0, ADDR_LENGTH, data, resp, dropped, accepted);
        begin
          idle(4);
          r = cycle + 1;
          rst_n = 1'b1;
          s_axi_aresetn = 1'b1;
          put_request(r, make_word(OP_GET, random_key()));
        end
      join
      expect_true(!dropped && resp == RESP_OKAY && data == 63 && accepted > r,
                  $sformatf("read in the first cycle after rst_n: dropped %b resp %0d data %0d taken at %0d, rst_n high from %0d",
                            dropped, resp, data, accepted, r));
      drain();
      expect_true(model.history.exists(r), "the first request after rst_n must be accepted");
    end
    // a transfer waiting through a core reset is taken only after it
    fork
      begin
        rst_n = 1'b0;
        idle(6);
        rst_n = 1'b1;
      end
      begin
        tick();
        axi_write_at(0, ADDR_THRESHOLD, 32'h21, 4'hF, resp, dropped, accepted);
      end
    join
    read_expect(ADDR_THRESHOLD, 32'h21);
    axi_reset(2);
    reg_write(ADDR_THRESHOLD, 32'h22);
    read_expect(ADDR_THRESHOLD, 32'h22);
    axi_reset(2);
    fork
      axi_write_at(0, ADDR_THRESHOLD, 32'h23, 4'hF, resp, dropped, accepted);
      axi_read_at(0, ADDR_THRESHOLD, data, resp, dropped, n);
    join
    expect_true(accepted < n && data == 32'h23, "a write must go first after an AXI reset");

    // Reset swept over every cycle of one write and one read
    $display("resets: reset swept over an access");
    for (int which = 0; which < 3; which++)
      for (int offset = -2; offset <= 14; offset++) begin
        reg_write(ADDR_THRESHOLD, 32'h77);
        reset_during_access(1, offset, which, ADDR_THRESHOLD);
        reg_write(ADDR_THRESHOLD, 32'h78);
        reset_during_access(0, offset, which, ADDR_THRESHOLD);
      end

    // A core reset over a COMMIT waiting for its slot
    $display("resets: reset over a commit");
    for (int offset = -2; offset <= 12; offset++) begin
      bit [127:0] key;
      longint start;
      key = random_key();
      reg_write(ADDR_COMMAND, 32'h4);
      arm_key(key);
      start = cycle + 12;
      if (!start[0])
        start++;
      for (int i = 0; i < 6; i++)
        put_request(start + offset - 4 + 2 * i, make_word(OP_GET, random_key()));
      fork
        axi_write_at(start, ADDR_COMMAND, 32'h2, 4'hF, resp, dropped, accepted);
        begin
          wait_until(start + offset);
          core_reset(4);
        end
      join
      drain();
      read_expect(ADDR_INSERT_STATUS, 0, 32'h0);
      send(OP_GET, key, n);
      drain();
    end

    // Both resets together from a busy state
    $display("resets: both resets together");
    for (int i = 0; i < 3; i++) begin
      stop = 0;
      stream_stop = 0;
      ready_mode = 1;
      fork
        stream_process();
        read_loop(stop);
        begin
          idle(50);
          fork
            core_reset(4);
            axi_reset(2);
          join
          stop = 1;
          stream_stop = 1;
        end
      join
      ready_mode = 0;
      settle();
      read_expect(ADDR_EPOCH, 0);
    end
    settle();
  endtask

  // =====================================================================================================
  // PROTOCOL CASES FROM THE MODEL CHECK
  // =====================================================================================================

  int axi_latency = -1;

  // Edges from the start edge of axi_write_at to the edge that takes the write, on an idle slave.
  task automatic measure_axi_latency();
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    longint start;
    start = cycle + 6;
    if (!start[0])
      start++;
    axi_write_at(start, 12'h0F0, 32'h0, 4'hF, resp, dropped, accepted);
    axi_latency = accepted - start;
    $display("protocol: a write started at an idle slave is taken %0d edges later", axi_latency);
  endtask

  // The first edge from the given one on at which a command write can be performed.
  function automatic longint plan_command(longint earliest);
    longint start;
    start = earliest - 1 - axi_latency;
    if (start < cycle + 6)
      start = cycle + 6;
    if (!start[0])
      start++;
    return start + 1 + axi_latency;
  endfunction

  task automatic write_at(longint c, bit [11:0] address, bit [31:0] data);
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    axi_write_at(c - 1 - axi_latency, address, data, 4'hF, resp, dropped, accepted);
    if (dropped || accepted + 1 != c)
      fail($sformatf("bench placement: write to 0x%03h performed at %0d, planned for %0d", address, accepted + 1, c));
  endtask

  task automatic expect_slots(string name, longint c, int s_offset, int t_offset);
    if (model.last_commit_c != c || model.last_commit_s != c + s_offset || model.last_commit_t != c + t_offset)
      fail($sformatf("bench placement for %s: COMMIT at %0d, s %0d, t %0d, planned c+%0d and c+%0d", name,
                     model.last_commit_c, model.last_commit_s, model.last_commit_t, s_offset, t_offset));
  endtask

  function automatic bit [31:0] insert_status(bit armed, bit armed_put, bit [2:0] result);
    return {25'd0, result, 2'b00, armed_put, armed};
  endfunction

  task automatic fetch(bit [127:0] key, output longint n);
    send(OP_GET, key, n);
    drain();
  endtask

  task automatic test_protocol();
    bit [127:0] key_a;
    bit [127:0] key_b;
    bit [127:0] key_c;
    bit [511:0] value;
    bit [2:0] result;
    longint n;
    longint m;
    longint c;
    longint p;

    measure_axi_latency();
    reg_write(ADDR_COMMAND, 32'h4);

    // GET two cycles behind a PUT hit (murphi_read_bypass)
    $display("protocol: read bypass");
    key_a = fresh_key();
    value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
             $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    set_value(value, 6'd63);
    insert_expect(key_a, value[31:0]);
    send(OP_GET, key_a, n);
    drain();
    expect_true(model.history[n].hit && model.history[n].length_m1 == 63, "murphi_read_bypass: A must be cached");
    n = next_slot() + 2;
    put_request(n, make_word(OP_PUT, key_a));
    put_request(n + 2, make_word(OP_GET, key_a));
    drain();
    expect_true(model.history[n].put_hit, "murphi_read_bypass: the PUT must reply PUT_HIT");
    expect_true(!model.history[n + 2].hit, "murphi_read_bypass: the GET must be forwarded, never answered with V0");

    // PUT to an armed key that is not cached (murphi_armed_put_miss)
    $display("protocol: armed PUT that misses");
    key_a = fresh_key();
    arm_key(key_a);
    fetch(key_a, n);
    reg_write(ADDR_VALUE0, 32'hA0A0_0001);
    c = plan_command(cycle + 12);
    p = c - 2;
    put_request(p, make_word(OP_PUT, key_a));
    write_at(c, ADDR_COMMAND, 32'h2);
    expect_slots("murphi_armed_put_miss", c, 1, 3);
    drain();
    expect_true(!model.history[p].put_hit && model.history[p].armed_match,
                "murphi_armed_put_miss: the PUT must miss and set the armed-PUT flag");
    expect_true(model.last_commit_result == RESULT_ARMED_PUT, "murphi_armed_put_miss: the COMMIT must be refused");
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_ARMED_PUT), 32'h73);
    send(OP_GET, key_a, m);
    drain();
    expect_true(!model.history[m].hit, "murphi_armed_put_miss: a later GET A must be forwarded");

    // Filter clear between the fetch and the commit (murphi_clear_cancels_arm)
    $display("protocol: clear cancels the arm");
    key_a = fresh_key();
    arm_key(key_a);
    fetch(key_a, n);
    send(OP_PUT, key_a, p);
    drain();
    expect_true(model.history[p].armed_match, "murphi_clear_cancels_arm: the PUT must set the armed-PUT flag");
    reg_write(ADDR_COMMAND, 32'h4);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, 0), 32'h03);
    reg_write(ADDR_VALUE0, 32'hA0A0_0002);
    commit_now(result);
    expect_true(result == RESULT_NOT_ARMED, "murphi_clear_cancels_arm: the COMMIT must be refused with NOT_ARMED");
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_NOT_ARMED), 32'h73);
    send(OP_GET, key_a, m);
    drain();
    expect_true(!model.history[m].hit, "murphi_clear_cancels_arm: A must not be cached");
    // the same without the PUT, where only the cancelled arm can refuse
    key_b = fresh_key();
    arm_key(key_b);
    fetch(key_b, n);
    reg_write(ADDR_COMMAND, 32'h4);
    commit_now(result);
    expect_true(result == RESULT_NOT_ARMED, "murphi_clear_cancels_arm: a COMMIT after a clear must need a new ARM");
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_NOT_ARMED), 32'h73);
    send(OP_GET, key_b, m);
    drain();
    expect_true(!model.history[m].hit, "murphi_clear_cancels_arm: B must not be cached");

    // Commit evicts a key whose PUT is between TAG and VALUE (murphi_commit_over_put_hit)
    $display("protocol: commit over a PUT hit");
    key_a = fresh_key();
    key_b = key_like(key_a, MASK_SET);
    key_c = key_like(key_a, MASK_SET);
    insert_expect(key_a, 32'hAAAA_0003);
    expect_true(model.result_way == 0, "murphi_commit_over_put_hit: A must take way 0");
    insert_expect(key_b, 32'hBBBB_0003);
    expect_true(model.result_way == 1 && model.victim[key_set(key_a)] == 0,
                "murphi_commit_over_put_hit: B must take way 1 and leave the victim at way 0");
    arm_key(key_c);
    value = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
             $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    set_value(value, 6'd9);
    fetch(key_c, n);
    c = plan_command(cycle + 12);
    p = c;
    put_request(p, make_word(OP_PUT, key_a));
    put_request(p + 2, make_word(OP_GET, key_c));
    put_request(p + 4, make_word(OP_GET, key_a));
    put_request(p + 6, make_word(OP_GET, key_b));
    write_at(c, ADDR_COMMAND, 32'h2);
    expect_slots("murphi_commit_over_put_hit", c, 1, 3);
    drain();
    expect_true(model.last_commit_result == RESULT_INSTALLED && model.result_way == 0,
                "murphi_commit_over_put_hit: C must be installed in way 0");
    expect_true(model.history[p].put_hit && model.history[p].way == 0,
                "murphi_commit_over_put_hit: the PUT to A must reply PUT_HIT on way 0");
    expect_true(model.history[p + 2].hit && model.history[p + 2].value == value && model.history[p + 2].length_m1 == 9,
                "murphi_commit_over_put_hit: a GET C reading at t+1 must hit with the new value");
    expect_true(!model.history[p + 4].hit, "murphi_commit_over_put_hit: GET A must be forwarded");
    expect_true(model.history[p + 6].hit, "murphi_commit_over_put_hit: B must stay cached");
    send(OP_GET, key_c, m);
    drain();
    expect_true(model.history[m].hit, "murphi_commit_over_put_hit: the PUT's clear of way 0 must be suppressed");

    // Armed PUT reading on t-1 behind a GET to the set (murphi_decision_edge)
    $display("protocol: decision edge");
    key_a = fresh_key();
    key_b = key_like(key_a, MASK_SET);
    arm_key(key_a);
    fetch(key_a, n);
    reg_write(ADDR_VALUE0, 32'hA0A0_0004);
    c = plan_command(cycle + 12);
    put_request(c - 3, make_word(OP_GET, key_b));
    put_request(c, make_word(OP_PUT, key_a));
    write_at(c, ADDR_COMMAND, 32'h2);
    expect_slots("murphi_decision_edge", c, 1, 3);
    drain();
    expect_true(model.history[c].armed_match && model.last_commit_result == RESULT_ARMED_PUT,
                "murphi_decision_edge: a PUT reading at t-1 must refuse the COMMIT");
    send(OP_GET, key_a, m);
    drain();
    expect_true(!model.history[m].hit, "murphi_decision_edge: A must not be cached");

    // Arm held from the COMMIT write to t (murphi_disarm_timing), PUT reading at c+1 and at c+2
    $display("protocol: arm held to the write slot");
    for (int offset = 1; offset <= 2; offset++) begin
      key_a = fresh_key();
      arm_key(key_a);
      fetch(key_a, n);
      reg_write(ADDR_VALUE0, 32'hA0A0_0005);
      c = plan_command(cycle + 12);
      p = c + offset - 2;
      put_request(p, make_word(OP_PUT, key_a));
      write_at(c, ADDR_COMMAND, 32'h2);
      expect_slots("murphi_disarm_timing", c, offset == 1 ? 2 : 1, offset == 1 ? 4 : 3);
      drain();
      expect_true(model.history[p].armed_match && model.last_commit_result == RESULT_ARMED_PUT,
                  $sformatf("murphi_disarm_timing: a PUT reading at c+%0d must refuse the COMMIT", offset));
      read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_ARMED_PUT), 32'h73);
      send(OP_GET, key_a, m);
      drain();
      expect_true(!model.history[m].hit, "murphi_disarm_timing: A must not be cached");
    end
    counter_expect(STAT_COMMITS, model.count_installs);
    counter_expect(STAT_REFUSALS, model.count_refusals);
  endtask

  // =====================================================================================================
  // CONTRACT CASES
  // =====================================================================================================

  // Fills the filter with the signatures of count installed keys through PUT hits.
  task automatic fill_filter(int count);
    bit [127:0] keys [$];
    for (int i = 0; i < count; i++) begin
      keys.push_back(fresh_key());
      insert_expect(keys[i], 32'hF111_0000 + i);
    end
    foreach (keys[i])
      send_only(OP_PUT, keys[i]);
    drain();
  endtask

  task automatic clear_against_put(int entries, int offset);
    bit [127:0] key_p;
    bit [2:0] result;
    longint c;
    longint p;
    bit entered;
    reg_write(ADDR_COMMAND, 32'h4);
    key_p = fresh_key();
    insert_expect(key_p, 32'hC1EA_0000 + offset);
    fill_filter(entries);
    c = plan_command(cycle + 14);
    p = c - 4 + offset;
    put_request(p, make_word(OP_PUT, key_p));
    write_at(c, ADDR_COMMAND, 32'h4);
    $display("contract: FILTER_CLEAR at %0d, PUT hit with e4 at c%s%0d, %0d entries before", c, offset < 0 ? "" : "+",
             offset, entries);
    drain();
    entered = offset >= 0;
    expect_true(model.history[p].put_hit, "the PUT against the clear must hit");
    read_expect(ADDR_STATUS, {17'd0, 7'(entered), 6'd0, 1'b0, 1'b0});
    insert_key(key_p, 32'hC1EA_1000 + offset, result);
    expect_true(result == (entered ? RESULT_FILTER : RESULT_INSTALLED),
                $sformatf("a PUT hit at FILTER_CLEAR%s%0d with %0d entries %s", offset < 0 ? "" : "+", offset, entries,
                          entered ? "must stay in the filter" : "must be cleared"));
  endtask

  task automatic epoch_period_at_advance(bit [31:0] period, int offset);
    bit [31:0] data;
    bit [3:0] epoch_before;
    longint due;
    longint c;
    longint earliest;
    bit advanced;
    while (1) begin
      earliest = plan_command(cycle + 12);
      due = model.next_advance(cycle + 1);
      if (due + offset >= earliest && ((due + offset - earliest) % 2) == 0)
        break;
      wait_until(due + 1);
    end
    c = due + offset;
    epoch_before = model.epoch;
    write_at(c, ADDR_EPOCH_PERIOD, period);
    $display("contract: EPOCH_PERIOD = %0d written at %0d, old period due at %0d", period, c, due);
    advanced = offset >= 0;
    read_expect(ADDR_EPOCH, 4'(epoch_before + advanced));
    if (period != 0) begin
      wait_until(c + period + 1);
      read_expect(ADDR_EPOCH, 4'(epoch_before + advanced + 1));
    end else begin
      idle(200);
      read_expect(ADDR_EPOCH, 4'(epoch_before + advanced));
    end
  endtask

  // An AXI reset while the COMMIT waits for its slot, then new accesses right after the reset.
  task automatic axi_reset_over_commit(int reset_offset, int pattern);
    bit [127:0] key;
    bit [31:0] data;
    bit [1:0] resp;
    bit dropped;
    longint accepted;
    longint c;
    longint n;
    key = fresh_key();
    reg_write(ADDR_THRESHOLD, 32'h1200 + 4 * reset_offset + pattern);
    arm_key(key);
    fetch(key, n);
    reg_write(ADDR_VALUE0, 32'hD0D0_0000 + 4 * reset_offset + pattern);
    c = plan_command(cycle + 12);
    if (pattern >= 1)
      put_request(c - 1, make_word(OP_GET, random_key()));
    if (pattern >= 2)
      put_request(c + 2, make_word(OP_GET, random_key()));
    fork
      begin
        bit [1:0] commit_resp;
        bit commit_dropped;
        longint commit_accepted;
        axi_write_at(c - 1 - axi_latency, ADDR_COMMAND, 32'h2, 4'hF, commit_resp, commit_dropped, commit_accepted);
      end
      begin
        wait_until(c - 1 + 2 * reset_offset);
        axi_reset(2);
        axi_read_at(0, ADDR_THRESHOLD, data, resp, dropped, accepted);
        expect_true(!dropped && resp == RESP_OKAY && data == 32'h1200 + 4 * reset_offset + pattern,
                    $sformatf("first read after an AXI reset over a COMMIT: resp %0d data %08h", resp, data));
      end
    join
    $display("contract: COMMIT at %0d with t at %0d, AXI reset from the s_axi_aclk edge %0d", c, model.last_commit_t,
             c + 1 + 2 * reset_offset);
    expect_slots("AXI reset over a COMMIT", c, pattern >= 1 ? 2 : 1, pattern == 0 ? 3 : pattern == 1 ? 4 : 5);
    expect_true(model.last_commit_result == RESULT_INSTALLED, "a COMMIT cut by an AXI reset must still complete");
    write_expect(ADDR_THRESHOLD, 32'h0, 4'hF, RESP_OKAY);
    read_expect(ADDR_THRESHOLD, 32'h0);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_INSTALLED), 32'h73);
    send(OP_GET, key, n);
    drain();
    expect_true(model.history[n].hit, "the key of a COMMIT cut by an AXI reset must be cached");
  endtask

  task automatic test_contract();
    bit [127:0] key_a;
    bit [127:0] key_b;
    bit [2:0] result;
    longint n;

    measure_axi_latency();

    // PUT hit entering the filter on the edge of a FILTER_CLEAR
    $display("contract: filter clear against a PUT entry");
    for (int offset = -2; offset <= 2; offset++)
      clear_against_put(3, offset);
    for (int offset = -1; offset <= 1; offset++)
      clear_against_put(model.filter_entries, offset);

    // EPOCH_PERIOD written where an advance of the old period is due
    $display("contract: epoch period written on an advance");
    reg_write(ADDR_EPOCH_PERIOD, 61);
    for (int offset = -1; offset <= 1; offset++) begin
      epoch_period_at_advance(31, offset);
      reg_write(ADDR_EPOCH_PERIOD, 61);
      epoch_period_at_advance(0, offset);
      reg_write(ADDR_EPOCH_PERIOD, 61);
    end
    // a write with no strobe set changes no register and leaves the timer running
    begin
      bit [3:0] epoch_before;
      longint start;
      reg_write(ADDR_EPOCH_PERIOD, 41);
      start = model.epoch_start;
      epoch_before = model.epoch;
      wait_until(start + 25);
      reg_write(ADDR_EPOCH_PERIOD, 41, 4'b0000);
      wait_until(start + 42);
      read_expect(ADDR_EPOCH, 4'(epoch_before + 1));
    end
    reg_write(ADDR_EPOCH_PERIOD, 0);

    // ARMED_PUT is cleared only by ARM and reset
    $display("contract: armed-PUT flag");
    reg_write(ADDR_COMMAND, 32'h4);
    key_a = fresh_key();
    key_b = fresh_key();
    arm_key(key_a);
    send(OP_PUT, key_a, n);
    drain();
    read_expect(ADDR_INSERT_STATUS, insert_status(1, 1, 0), 32'h03);
    reg_write(ADDR_KEY0, key_a[31:0]);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, 0), 32'h03);
    reg_write(ADDR_COMMAND, 32'h4);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, 0), 32'h03);
    commit_now(result);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_NOT_ARMED), 32'h73);
    send(OP_PUT, key_a, n);
    drain();
    expect_true(!model.history[n].armed_match, "a PUT must not match while nothing is armed");
    arm_key(key_b);
    read_expect(ADDR_INSERT_STATUS, insert_status(1, 0, RESULT_NOT_ARMED), 32'h73);
    send(OP_PUT, key_a, n);
    fetch(key_b, n);
    commit_now(result);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_INSTALLED), 32'h73);
    send(OP_PUT, key_b, n);
    drain();
    expect_true(model.history[n].put_hit && !model.history[n].armed_match,
                "a PUT after the write slot must not set the armed-PUT flag");
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 0, RESULT_INSTALLED), 32'h73);
    arm_key(key_a);
    fetch(key_a, n);
    send(OP_PUT, key_a, n);
    drain();
    commit_now(result);
    read_expect(ADDR_INSERT_STATUS, insert_status(0, 1, RESULT_ARMED_PUT), 32'h73);
    core_reset(4);
    idle(2);
    read_expect(ADDR_INSERT_STATUS, 0);

    // AXI reset while a COMMIT waits for its slot
    $display("contract: AXI reset over a commit");
    for (int reset_offset = 0; reset_offset < 2; reset_offset++)
      for (int pattern = 0; pattern < 3; pattern++)
        axi_reset_over_commit(reset_offset, pattern);
  endtask

  // =====================================================================================================
  // EVERY SET
  // =====================================================================================================

  // Keys that share the upper 96 bits and differ in their low word, so an insertion writes KEY0 alone.
  bit [95:0] sweep_high;
  bit [31:0] set_pivot_image [8];
  bit [31:0] set_pivot_word [8];
  bit set_pivot_have [8];
  bit [31:0] set_null_words [$];

  function automatic void solve_low_words();
    foreach (set_pivot_have[b])
      set_pivot_have[b] = 0;
    set_null_words.delete();
    for (int i = 0; i < 32; i++) begin
      bit [31:0] image;
      bit [31:0] word;
      bit placed;
      word = 32'd1 << i;
      image = {24'd0, key_set({96'd0, word})};
      placed = 0;
      for (int b = 7; b >= 0; b--)
        if (!placed && image[b]) begin
          if (set_pivot_have[b]) begin
            image = image ^ set_pivot_image[b];
            word = word ^ set_pivot_word[b];
          end else begin
            set_pivot_have[b] = 1;
            set_pivot_image[b] = image;
            set_pivot_word[b] = word;
            placed = 1;
          end
        end
      if (!placed)
        set_null_words.push_back(word);
    end
    foreach (set_pivot_have[b])
      if (!set_pivot_have[b])
        fail("the low key word does not reach every set");
  endfunction

  // Variant k of the keys of set s.
  function automatic bit [127:0] sweep_key(bit [7:0] s, int k);
    bit [7:0] target;
    bit [31:0] word;
    target = s ^ key_set({sweep_high, 32'd0});
    word = 0;
    for (int b = 7; b >= 0; b--)
      if (target[b]) begin
        target = target ^ set_pivot_image[b][7:0];
        word = word ^ set_pivot_word[b];
      end
    for (int i = 0; i < 4; i++)
      if (k[i])
        word = word ^ set_null_words[3 * i + 1];
    return {sweep_high, word};
  endfunction

  task automatic sweep_insert(bit [127:0] key, bit [5:0] length_m1, int way);
    bit [2:0] result;
    reg_write(ADDR_KEY0, key[31:0]);
    reg_write(ADDR_COMMAND, 32'h1);
    if (model.length_register != length_m1)
      reg_write(ADDR_LENGTH, {26'd0, length_m1});
    commit_now(result);
    if (result != RESULT_INSTALLED || model.result_way != way)
      fail($sformatf("set %02h: insertion gave result %0d in way %0d, the sweep needs way %0d", key_set(key), result,
                     model.result_way, way));
  endtask

  longint sweep_edges [$];
  bit sweep_hits [$];

  task automatic sweep_request(bit [1:0] op, bit [127:0] key, bit hit);
    longint n;
    send(op, key, n);
    sweep_edges.push_back(n);
    sweep_hits.push_back(hit);
  endtask

  task automatic sweep_check();
    drain();
    foreach (sweep_edges[i]) begin
      request_t r;
      r = model.history[sweep_edges[i]];
      if ((r.op == OP_GET ? r.hit : r.put_hit) != sweep_hits[i])
        fail($sformatf("set %02h: the sweep expected the %s sampled at %0d to %s", r.set, r.op == OP_GET ? "GET" : "PUT",
                       sweep_edges[i], sweep_hits[i] ? "hit" : "miss"));
    end
    sweep_edges.delete();
    sweep_hits.delete();
  endtask

  // Installs into both ways of every set, with complementary lengths in each way and a length in the other way
  // that differs, both victim values read by an insertion, and a PUT clear of each way with the other valid.
  task automatic test_sets();
    bit [127:0] key [9];
    bit [5:0] length_m1;
    sweep_high = {$urandom(), $urandom(), $urandom()};
    for (int i = 1; i < 4; i++)
      reg_write(ADDR_KEY0 + 4 * i, sweep_high[32 * (i - 1) +: 32]);
    solve_low_words();
    for (int s = 0; s < 256; s++) begin
      for (int k = 0; k < 9; k++)
        key[k] = sweep_key(s, k);
      length_m1 = s[5:0];
      if (s % 64 == 0)
        $display("sets: sets %02h to %02h", s, s + 63);

      // victim from GET hits, read by two insertions
      sweep_insert(key[0], length_m1, 0);
      sweep_insert(key[1], ~length_m1, 1);
      sweep_request(OP_GET, key[0], 1);
      sweep_request(OP_GET, key[1], 1);
      sweep_insert(key[2], ~length_m1 ^ 6'd1, 0);
      sweep_request(OP_GET, key[0], 0);
      sweep_request(OP_GET, key[2], 1);
      sweep_request(OP_GET, key[1], 1);
      sweep_request(OP_GET, key[2], 1);
      sweep_insert(key[3], length_m1, 1);
      sweep_request(OP_GET, key[1], 0);
      sweep_request(OP_GET, key[3], 1);

      // an invalid way is taken whatever the victim, and a PUT clear keeps the other way
      sweep_request(OP_PUT, key[3], 1);
      sweep_request(OP_GET, key[3], 0);
      sweep_insert(key[4], ~length_m1, 1);
      sweep_request(OP_GET, key[2], 1);
      sweep_request(OP_PUT, key[2], 1);
      sweep_request(OP_GET, key[2], 0);
      sweep_insert(key[5], ~length_m1, 0);
      sweep_request(OP_GET, key[5], 1);
      sweep_request(OP_GET, key[4], 1);
      sweep_request(OP_PUT, key[4], 1);
      sweep_request(OP_PUT, key[5], 1);

      // an install into way 0 leaves way 1 invalid, and an install sets the victim for the next one
      sweep_insert(key[6], length_m1, 0);
      sweep_request(OP_GET, key[4], 0);
      sweep_request(OP_GET, key[6], 1);
      sweep_insert(key[7], ~length_m1, 1);
      sweep_insert(key[8], length_m1, 0);
      sweep_check();
      reg_write(ADDR_COMMAND, 32'h4);
    end

    // Every victim bit, read by one more insertion after all other sets were used. The last GET hit of
    // each set is on way 1, so a victim that took a GET hit of another set points the wrong way.
    $display("sets: victims");
    for (int s = 0; s < 256; s++) begin
      sweep_insert(sweep_key(s, 9), 6'd0, 1);
      sweep_request(OP_GET, sweep_key(s, 7), 0);
      sweep_request(OP_GET, sweep_key(s, 8), 1);
      sweep_request(OP_GET, sweep_key(s, 9), 1);
    end
    sweep_check();

    // Both keys of every set once more, after every set holds two
    $display("sets: all keys");
    for (int s = 0; s < 256; s++) begin
      sweep_request(OP_GET, sweep_key(s, 8), 1);
      sweep_request(OP_GET, sweep_key(s, 9), 1);
    end
    sweep_check();
    counter_expect(STAT_COMMITS, model.count_installs);
  endtask

  // =====================================================================================================
  // RANDOM
  // =====================================================================================================

  bit [127:0] random_keys [$];
  bit random_stop = 0;

  task automatic random_requests(int count);
    longint x;
    x = cycle + 2;
    for (int i = 0; i < count; i++) begin
      int gap;
      int choice;
      bit [1:0] op;
      choice = $urandom_range(99, 0);
      gap = choice < 60 ? 2 : choice < 85 ? $urandom_range(5, 3) : choice < 92 ? 1 : $urandom_range(20, 6);
      x = x + gap;
      choice = $urandom_range(99, 0);
      op = choice < 50 ? OP_GET : choice < 85 ? OP_PUT : choice < 92 ? 2'd0 : 2'd3;
      wait_until(x - 1);
      if (quiet_puts && op == OP_PUT)
        op = OP_GET;
      put_request(x, make_word(op, random_keys[$urandom_range(random_keys.size() - 1, 0)]));
    end
  endtask

  // Writes that can meet a PUT to the armed key on the same edge, where the specification is silent,
  // are made with PUTs held back.
  task automatic quiet_write(bit [11:0] address, bit [31:0] data);
    quiet_puts = 1;
    idle(6);
    reg_write(address, data);
    idle(2);
    quiet_puts = 0;
  endtask

  task automatic random_cpu();
    bit [31:0] data;
    bit [47:0] value;
    while (!random_stop) begin
      int choice;
      bit [127:0] key;
      choice = $urandom_range(99, 0);
      key = random_keys[$urandom_range(random_keys.size() - 1, 0)];
      if (choice < 25) begin
        for (int i = 0; i < 4; i++)
          quiet_write(ADDR_KEY0 + 4 * i, key[32 * i +: 32]);
        quiet_write(ADDR_COMMAND, 32'h1);
        if ($urandom_range(1, 0))
          reg_write(ADDR_VALUE0 + 4 * $urandom_range(15, 0), $urandom());
        if ($urandom_range(3, 0) == 0)
          reg_write(ADDR_LENGTH, $urandom());
        idle($urandom_range(30, 0));
        reg_write(ADDR_COMMAND, 32'h2);
      end else if (choice < 30)
        reg_write(ADDR_COMMAND, 32'h2);
      else if (choice < 34)
        quiet_write(ADDR_COMMAND, 32'h4);
      else if (choice < 40)
        reg_write(ADDR_THRESHOLD, $urandom_range(4, 0));
      else if (choice < 50) begin
        int k;
        k = $urandom_range(10, 0);
        read_counter(k, value);
      end else if (choice < 53)
        reg_write(ADDR_CONTROL, 32'h1);
      else if (choice < 56)
        reg_write(ADDR_STATUS, 32'h1);
      else if (choice < 58)
        reg_write(ADDR_STATS + 8 * $urandom_range(10, 0), $urandom());
      else if (choice < 60)
        reg_write(12'h800 + 4 * $urandom_range(63, 0), $urandom());
      else
        reg_read(4 * $urandom_range(95, 0), data);
      idle($urandom_range(8, 0));
    end
  endtask

  task automatic random_reader();
    bit [31:0] data;
    bit [11:0] addresses [] = '{ADDR_STATUS, ADDR_INSERT_STATUS, ADDR_EPOCH, ADDR_THRESHOLD, ADDR_STATS + 0,
                                ADDR_STATS + 8 * STAT_PUT_HITS, ADDR_STATS + 4, ADDR_KEY0, ADDR_VALUE0 + 60};
    while (!random_stop) begin
      reg_read(addresses[$urandom_range(addresses.size() - 1, 0)], data);
      idle($urandom_range(12, 0));
    end
  endtask

  task automatic test_random();
    bit [7:0] sets [6];
    bit [127:0] key;
    for (int s = 0; s < 6; s++) begin
      sets[s] = $urandom();
      key = key_in_set(sets[s]);
      random_keys.push_back(key);
      random_keys.push_back(key_like(key, MASK_SET));
      random_keys.push_back(key_like(key, MASK_SET));
    end
    for (int i = 0; i < 3; i++) begin
      key = random_key();
      random_keys.push_back(key);
      random_keys.push_back(key_like(key, MASK_SKETCH));
    end
    for (int i = 0; i < 10; i++)
      random_keys.push_back(random_key());
    reg_write(ADDR_THRESHOLD, 1);
    reg_write(ADDR_EPOCH_PERIOD, 300 + 37 * seed);
    ready_mode = 2;
    ready_percent = 60;
    bready_mode = 2;
    fork
      begin
        random_requests(6000);
        random_stop = 1;
      end
      random_cpu();
      random_reader();
    join
    ready_mode = 0;
    bready_mode = 0;
    settle();
    for (int k = 0; k < 11; k++) begin
      bit [47:0] value;
      read_counter(k, value);
    end
    $display("random: %0d replies, %0d reports, %0d dropped, %0d installs, %0d refusals", model.count_replies,
             model.count_pushed, model.count_report_drops, model.count_installs, model.count_refusals);
    expect_true(model.count_installs > 5 && model.count_refusals > 5 && model.count_pushed > 20,
                "the random run must install, refuse and report");
  endtask

  // =====================================================================================================
  // WORKLOAD
  // =====================================================================================================

  bit [127:0] hot_keys [$];
  bit [127:0] warm_keys [$];
  bit [191:0] fetch_words [$];
  longint fetch_edges [$];
  bit workload_stop = 0;
  longint stream_first = -1;
  longint stream_last = -1;
  int stream_count = 0;

  function automatic bit [127:0] workload_key(int phase);
    int choice;
    if (phase == 1)
      return random_key();
    choice = $urandom_range(99, 0);
    if (choice < 55)
      return hot_keys[$urandom_range(hot_keys.size() - 1, 0) >> $urandom_range(2, 0)];
    if (choice < 75)
      return warm_keys[$urandom_range(warm_keys.size() - 1, 0)];
    return {96'h0, 32'h1000_0000 + $urandom_range(1999, 0)};
  endfunction

  // One request every two cycles, with the CPU's fetches taking their place in the stream.
  task automatic workload_stream(int count, int distinct);
    longint x;
    x = next_slot() + 2;
    stream_first = x;
    for (int i = 0; i < count + distinct; i++) begin
      bit [191:0] word;
      int choice;
      bit [1:0] op;
      wait_until(x - 1);
      if (fetch_words.size() > 0) begin
        word = fetch_words.pop_front();
        fetch_edges.push_back(x);
      end else begin
        choice = $urandom_range(99, 0);
        op = choice < 80 ? OP_GET : choice < 95 ? OP_PUT : 2'd0;
        if (quiet_puts && op == OP_PUT)
          op = OP_GET;
        word = make_word(op, workload_key(i >= count));
      end
      put_request(x, word);
      stream_last = x;
      stream_count++;
      x = x + 2;
    end
    workload_stop = 1;
  endtask

  // ARM, fetch after the ARM response, and COMMIT with the version that the server gave the fetch once
  // its reply has left. The fetch goes into the workload stream or is sent alone.
  task automatic versioned_insert(bit [127:0] key, bit in_stream, output bit [2:0] result);
    longint n;
    for (int i = 0; i < 4; i++)
      reg_write(ADDR_KEY0 + 4 * i, key[32 * i +: 32]);
    reg_write(ADDR_COMMAND, 32'h1);
    if (in_stream) begin
      int count;
      count = fetch_edges.size();
      fetch_words.push_back(make_word(OP_GET, key));
      while (fetch_edges.size() == count && !workload_stop)
        tick();
      if (fetch_edges.size() > count)
        n = fetch_edges[count];
      else begin
        fetch_words.delete();
        send(OP_GET, key, n);
      end
    end else
      send(OP_GET, key, n);
    wait_until(n + LATENCY + 1);
    if (!expected_version.exists(n))
      fail($sformatf("the fetch of %032h sampled at %0d was not accepted", key, n));
    reg_write(ADDR_VALUE0, expected_version[n]);
    reg_write(ADDR_VALUE0 + 4, key[31:0]);
    commit_now(result);
  endtask

  // The CPU re-inserts reported keys.
  task automatic workload_cpu();
    int seen;
    bit [31:0] data;
    bit [2:0] result;
    seen = 0;
    while (!workload_stop) begin
      if (received_reports.size() > seen) begin
        bit [127:0] key;
        key = received_reports[seen][159:32];
        seen++;
        versioned_insert(key, 1, result);
        reg_read(ADDR_STATUS, data);
        if (data[14:8] > 32)
          quiet_write(ADDR_COMMAND, 32'h4);
      end else
        tick();
    end
  endtask

  task automatic test_workload();
    real interval;
    longint n;
    for (int i = 0; i < 24; i++)
      hot_keys.push_back(random_key());
    for (int i = 0; i < 12; i++)
      warm_keys.push_back(random_key());
    reg_write(ADDR_THRESHOLD, 12);
    check_guarantee = 1;
    foreach (hot_keys[i]) begin
      bit [2:0] result;
      set_value({16{$urandom()}}, $urandom());
      versioned_insert(hot_keys[i], 0, result);
      if (result != RESULT_INSTALLED)
        fail($sformatf("insertion of hot key %0d gave result %0d", i, result));
    end
    reg_write(ADDR_EPOCH_PERIOD, 3001);
    drain();
    reply_edges.delete();
    ready_mode = 2;
    ready_percent = 80;
    fork
      workload_stream(4000, 1000);
      workload_cpu();
    join
    drain();
    ready_mode = 0;
    n = 0;
    foreach (reply_edges[i])
      if (reply_edges[i] >= stream_first)
        n++;
    if (n != stream_count)
      fail($sformatf("%0d requests in the stream gave %0d replies", stream_count, n));
    begin
      longint first;
      int hits;
      first = -1;
      foreach (reply_edges[i])
        if (first < 0 && reply_edges[i] >= stream_first)
          first = reply_edges[i];
      interval = 1.0 * (reply_edges[reply_edges.size() - 1] - first) / (n - 1);
      hits = 0;
      foreach (model.history[k])
        if (k >= stream_first && model.history[k].hit)
          hits++;
      $display("workload: %0d requests, %0d GET hits, %0d reports, %0d installs, %0d refusals", stream_count, hits,
               model.count_pushed, model.count_installs, model.count_refusals);
      $display("workload: %0d GET hits checked against the server's version", guarantee_hits);
      if (guarantee_hits < 100)
        fail("the workload must check at least 100 GET hits against the server");
    end
    $display("FIGURE reply_interval_cycles %0.3f", interval);
    $display("FIGURE reply_latency_cycles %0d", latency_value);
    if (latency_errors != 0)
      fail($sformatf("%0d replies left at another latency", latency_errors));
    settle();
  endtask

  // =====================================================================================================
  // RUN
  // =====================================================================================================

  task automatic run_test();
    power_up();
    case (test_name)
      "registers": test_registers();
      "cache": test_cache();
      "sketch": test_sketch();
      "reports": test_reports();
      "resets": test_resets();
      "random": test_random();
      "workload": test_workload();
      "protocol": test_protocol();
      "contract": test_contract();
      "sets": test_sets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    settle();
    $display("%s: %0d edges, %0d replies, %0d reports", test_name, cycle, model.count_replies, model.count_transfers);
    finish_run();
  endtask

  initial begin
    int period_ps;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 0.941;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($urandom(seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) * 1ps;
    low_time = (period_ps - period_ps / 2) * 1ps;
    drive_delay = low_time / 4;
    capture_delay = low_time / 2;
    check_delay = high_time / 2;
    case (test_name)
      "sketch": watchdog_limit = 200000;
      "workload": watchdog_limit = 60000;
      "sets": watchdog_limit = 200000;
      default: watchdog_limit = 120000;
    endcase
    model = new();
    fork
      clock_process();
      monitor_process();
      watchdog_process();
      run_test();
    join_none
  end

endmodule
