`timescale 1ns/1ps

package hkc_ref_pkg;

  localparam int FILTER_ENTRIES_DEFAULT = 48;
  localparam int TABLE_ENTRIES = 32;
  localparam int QUEUE_DEPTH = 8;
  localparam int LATENCY = 6;

  localparam bit [1:0] OP_GET = 2'd1;
  localparam bit [1:0] OP_PUT = 2'd2;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // INSERT RESULTS
  localparam bit [2:0] RESULT_NONE = 3'd0;
  localparam bit [2:0] RESULT_INSTALLED = 3'd1;
  localparam bit [2:0] RESULT_ARMED_PUT = 3'd2;
  localparam bit [2:0] RESULT_FILTER = 3'd3;
  localparam bit [2:0] RESULT_OVERFLOW = 3'd4;
  localparam bit [2:0] RESULT_NOT_ARMED = 3'd5;

  // REGISTER ADDRESSES
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_PARAMS = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_CONTROL = 12'h00C;
  localparam bit [11:0] ADDR_THRESHOLD = 12'h010;
  localparam bit [11:0] ADDR_EPOCH_PERIOD = 12'h014;
  localparam bit [11:0] ADDR_EPOCH = 12'h018;
  localparam bit [11:0] ADDR_KEY0 = 12'h020;
  localparam bit [11:0] ADDR_LENGTH = 12'h030;
  localparam bit [11:0] ADDR_COMMAND = 12'h034;
  localparam bit [11:0] ADDR_INSERT_STATUS = 12'h038;
  localparam bit [11:0] ADDR_VALUE0 = 12'h040;
  localparam bit [11:0] ADDR_STATS = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h484B4301;

  function automatic bit [31:0] params_value(int filter_entries);
    return {4'd0, 8'd32, 8'd8, 4'd6, 8'(filter_entries)};
  endfunction

  // STATISTICS COUNTERS
  localparam int STAT_REQUESTS = 0;
  localparam int STAT_GET_HITS = 1;
  localparam int STAT_GET_MISSES = 2;
  localparam int STAT_PUTS = 3;
  localparam int STAT_PUT_HITS = 4;
  localparam int STAT_OTHERS = 5;
  localparam int STAT_DROPPED = 6;
  localparam int STAT_REPORTS = 7;
  localparam int STAT_REPORT_DROPS = 8;
  localparam int STAT_COMMITS = 9;
  localparam int STAT_REFUSALS = 10;
  localparam int STAT_SPACING = 11;        // SPACING_ERROR, kept like a counter
  localparam int STAT_COUNT = 12;

  // Counts of a request are seen by the time its reply has left, so a read can
  // only bound them between the sampling edge and the edge after the launch.
  localparam int COUNT_WINDOW = LATENCY + 1;

  // HASHES
  function automatic bit [31:0] crc(input bit [127:0] key, input int width, input bit [31:0] poly);
    bit [31:0] value;
    bit feedback;
    value = 0;
    for (int i = 127; i >= 0; i--) begin
      feedback = value[width-1] ^ key[i];
      value = value << 1;
      if (feedback)
        value = value ^ poly;
      if (width < 32)
        value = value & ((32'd1 << width) - 32'd1);
    end
    return value;
  endfunction

  function automatic bit [31:0] crc32c(input bit [127:0] key);
    return crc(key, 32, 32'h1EDC6F41);
  endfunction

  function automatic bit [7:0] key_set(input bit [127:0] key);
    bit [31:0] value;
    value = crc32c(key);
    return value[7:0];
  endfunction

  function automatic bit [23:0] key_sig(input bit [127:0] key);
    bit [31:0] value;
    value = crc32c(key);
    return value[31:8];
  endfunction

  function automatic bit [8:0] key_index(input bit [127:0] key, input int row);
    bit [31:0] poly;
    bit [31:0] value;
    case (row)
      0: poly = 32'h1021;
      1: poly = 32'h8005;
      2: poly = 32'h3D65;
      default: poly = 32'h8BB7;
    endcase
    value = crc(key, 16, poly);
    return value[8:0];
  endfunction

  function automatic bit [47:0] merge_bytes(input bit [47:0] old_value, input bit [31:0] data, input bit [3:0] strb,
                                             input int shift);
    bit [47:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strb[b] && shift + 8 * b < 48)
        result[shift + 8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  typedef struct packed {
    bit alive;
    longint n;
    bit [191:0] word;
    bit [1:0] op;
    bit [127:0] key;
    bit [7:0] set;
    bit [23:0] sig;
    bit [3:0][8:0] index;
    bit hit;
    bit way;
    bit put_hit;
    bit armed_match;
    bit [511:0] value;
    bit [5:0] length_m1;
    bit [3:0][14:0] prior;
    bit [3:0][14:0] updated;
    bit [3:0] epoch;
    bit [14:0] threshold;
    bit candidate;
    bit reported;
    bit report_dropped;
    bit [4:0] seq;
    bit table_full_report;
  } request_t;

  typedef struct packed {
    int counter;
    longint low;
    longint high;
  } count_event_t;

  class hkc_access;
    int id;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    bit [3:0] strb;
    longint accepted;
    bit performed;
    bit done;
    longint done_edge;
    bit [1:0] resp;
    bit [31:0] rdata;
    bit [31:0] rmask;
    bit counter_low;
    int counter;
    longint range_low;
    longint range_high;
    bit dropped;
    bit is_commit;
    bit postponed;
  endclass

  class hkc_ref;

    // CACHE
    bit [127:0] cache_key [256][2];
    bit cache_valid [256][2];
    bit [5:0] cache_length [256][2];
    bit [511:0] cache_value [256][2];
    bit victim [256];

    // FILTER
    int filter_entries;
    bit filter_entries_known;
    bit [23:0] filter [$];
    bit overflow;

    // INSERTION
    bit armed;
    bit armed_put;
    bit [23:0] armed_sig;
    longint arm_edge;
    bit [2:0] result;
    bit result_way;
    bit [7:0] result_set;
    bit commit_active;
    longint commit_c;
    longint commit_s;
    longint commit_t;
    bit commit_way;
    bit [127:0] commit_key;
    bit [7:0] commit_set;
    bit [5:0] commit_length;
    bit [511:0] commit_value;
    hkc_access commit_access;
    longint install_edge;
    bit [7:0] install_set;
    bit install_way;

    // SKETCH AND EPOCH
    bit [3:0][14:0] sketch_count [4][128];
    bit [3:0] sketch_epoch [4][128];
    longint sketch_written [4][128];
    bit [3:0] epoch;
    bit [31:0] epoch_period;
    longint epoch_start;
    longint zero_event;

    // REPORTS
    bit [23:0] reported_table [$];
    bit [159:0] queue [$];
    bit out_valid;
    bit [159:0] out_data;
    bit [4:0] seq;

    // REGISTERS
    bit [14:0] threshold;
    bit [127:0] key_register;
    bit [5:0] length_register;
    bit [511:0] value_register;
    bit [15:0] snapshot;
    bit snapshot_known;

    // STATISTICS
    bit [47:0] stat_base [STAT_COUNT];
    longint stat_written [STAT_COUNT];
    count_event_t count_events [$];

    // PIPELINE
    request_t ring [8];
    longint last_accepted;
    longint last_reset;

    // ACCESSES
    hkc_access pending [$];
    hkc_access accesses [int];
    int next_id;

    // EXPECTED OUTPUTS AFTER THE LAST EDGE
    longint now;
    bit rst_n_now;
    bit rst_n_before;
    bit rsp_valid;
    bit [719:0] rsp_data;
    longint rsp_n;
    bit transferred;
    bit [159:0] transferred_data;

    // HISTORY FOR DIRECTED TESTS
    request_t history [longint];
    longint last_commit_c;
    longint last_commit_s;
    longint last_commit_t;
    bit [2:0] last_commit_result;
    int count_installs;
    int count_refusals;
    int count_candidates;
    int count_pushed;
    int count_report_drops;
    int count_table_full_reports;
    int count_replies;
    int count_transfers;
    int count_notes;
    int max_waiting;

    function new();
      now = 0;
      filter_entries = FILTER_ENTRIES_DEFAULT;
      zero_event = -1000;
      for (int r = 0; r < 4; r++)
        for (int w = 0; w < 128; w++) begin
          sketch_written[r][w] = -2000;
          sketch_epoch[r][w] = 0;
          sketch_count[r][w] = 0;
        end
      next_id = 1;
      last_commit_c = -1;
      last_commit_s = -1;
      last_commit_t = -1;
      reset_core(0);
    endfunction

    function void note(string text);
      count_notes++;
      $display("REF NOTE at edge %0d: %s", now, text);
    endfunction

    // RESET
    function void reset_core(longint x);
      for (int s = 0; s < 256; s++) begin
        cache_valid[s][0] = 0;
        cache_valid[s][1] = 0;
        victim[s] = 0;
      end
      filter.delete();
      overflow = 0;
      armed = 0;
      armed_put = 0;
      armed_sig = 0;
      arm_edge = -1;
      result = RESULT_NONE;
      result_way = 0;
      result_set = 0;
      if (commit_active) begin
        commit_access.done = 1;
        commit_access.done_edge = x;
        commit_access.resp = RESP_SLVERR;
      end
      commit_active = 0;
      install_edge = -100;
      epoch = 0;
      epoch_period = 0;
      epoch_start = x;
      zero_event = x;
      reported_table.delete();
      queue.delete();
      out_valid = 0;
      seq = 0;
      threshold = 0;
      key_register = 0;
      length_register = 6'd63;
      value_register = 0;
      snapshot = 0;
      snapshot_known = 1;
      for (int i = 0; i < STAT_COUNT; i++) begin
        stat_base[i] = 0;
        stat_written[i] = x;
      end
      count_events.delete();
      for (int i = 0; i < 8; i++)
        ring[i].alive = 0;
      last_accepted = -100;
      last_reset = x;
      rsp_valid = 0;
    endfunction

    // STATISTICS
    function void count(int counter, longint low, longint high);
      count_event_t e;
      if (high <= stat_written[counter])
        return;
      e.counter = counter;
      e.low = low;
      e.high = high;
      count_events.push_back(e);
    endfunction

    // Range of a counter as a read at c sees it (counts at edges up to c-1).
    function void stat_range(int counter, longint c, output longint low, output longint high);
      low = stat_base[counter];
      high = stat_base[counter];
      foreach (count_events[i]) begin
        if (count_events[i].counter != counter)
          continue;
        if (count_events[i].low > stat_written[counter] && count_events[i].high <= c - 1) begin
          low++;
          high++;
        end else if (count_events[i].high > stat_written[counter] && count_events[i].low <= c - 1) begin
          high++;
        end
      end
    endfunction

    function void stat_write(int counter, longint c, bit [47:0] value);
      count_event_t kept [$];
      stat_base[counter] = value;
      stat_written[counter] = c;
      foreach (count_events[i])
        if (count_events[i].counter != counter || count_events[i].high > c)
          kept.push_back(count_events[i]);
      count_events = kept;
    endfunction

    function void stat_fold(longint x);
      count_event_t kept [$];
      foreach (count_events[i]) begin
        int k;
        k = count_events[i].counter;
        if (count_events[i].high <= stat_written[k])
          continue;
        if (count_events[i].low > stat_written[k] && count_events[i].high <= x - 1) begin
          stat_base[k] = stat_base[k] + 48'd1;
          continue;
        end
        kept.push_back(count_events[i]);
      end
      count_events = kept;
    endfunction

    // LOOKUPS
    function bit filter_has(bit [23:0] sig);
      foreach (filter[i])
        if (filter[i] == sig)
          return 1;
      return 0;
    endfunction

    function bit table_has(bit [23:0] sig);
      foreach (reported_table[i])
        if (reported_table[i] == sig)
          return 1;
      return 0;
    endfunction

    function bit request_at(longint n);
      return ring[n & 7].alive && ring[n & 7].n == n;
    endfunction

    function int waiting_reports();
      return queue.size() + (out_valid ? 1 : 0);
    endfunction

    // Whether a request sampled at n would be accepted.
    function bit would_accept(longint n);
      return n - last_accepted != 1;
    endfunction

    function longint next_advance(longint x);
      longint k;
      if (epoch_period == 0)
        return -1;
      k = (x - epoch_start + epoch_period - 1) / epoch_period;
      if (k < 1)
        k = 1;
      return epoch_start + k * epoch_period;
    endfunction

    function bit [719:0] reply_word(request_t r);
      bit [7:0] status;
      bit [719:0] word;
      status = 0;
      status[1:0] = (r.op == OP_GET) ? 2'd1 : (r.op == OP_PUT) ? 2'd2 : 2'd0;
      status[2] = r.put_hit;
      status[3] = r.reported;
      status[4] = r.report_dropped;
      status[5] = (r.hit || r.put_hit) ? r.way : 1'b0;
      status[6] = r.armed_match;
      word = 0;
      word[719:528] = r.word;
      word[527:520] = status;
      if (r.op == OP_GET && r.hit) begin
        word[519:8] = r.value;
        word[7] = 1'b1;
        word[6:0] = {1'b0, r.length_m1} + 7'd1;
      end
      return word;
    endfunction

    // REGISTER READ (the value held before edge c)
    function void perform_read(hkc_access acc, longint c);
      bit [11:0] a;
      a = {acc.address[11:2], 2'b00};
      acc.resp = RESP_OKAY;
      acc.rdata = 0;
      acc.rmask = 32'hFFFFFFFF;
      if (a == ADDR_ID)
        acc.rdata = ID_VALUE;
      else if (a == ADDR_PARAMS) begin
        acc.rdata = params_value(filter_entries);
        if (!filter_entries_known)
          acc.rmask = 32'hFFFF_FF00;
      end
      else if (a == ADDR_STATUS) begin
        longint low;
        longint high;
        stat_range(STAT_SPACING, c, low, high);
        acc.rdata[0] = (low > 0);
        if (low == 0 && high > 0)
          acc.rmask[0] = 0;
        acc.rdata[1] = overflow;
        acc.rdata[14:8] = filter.size();
      end else if (a == ADDR_CONTROL || a == ADDR_COMMAND)
        acc.rdata = 0;
      else if (a == ADDR_THRESHOLD)
        acc.rdata = {17'd0, threshold};
      else if (a == ADDR_EPOCH_PERIOD)
        acc.rdata = epoch_period;
      else if (a == ADDR_EPOCH)
        acc.rdata = {28'd0, epoch};
      else if (a >= ADDR_KEY0 && a < ADDR_KEY0 + 16)
        acc.rdata = key_register[32 * ((a - ADDR_KEY0) >> 2) +: 32];
      else if (a == ADDR_LENGTH)
        acc.rdata = {26'd0, length_register};
      else if (a == ADDR_INSERT_STATUS) begin
        acc.rdata[0] = armed;
        acc.rdata[1] = armed_put;
        acc.rdata[6:4] = result;
        acc.rdata[8] = result_way;
        acc.rdata[23:16] = result_set;
      end else if (a >= ADDR_VALUE0 && a < ADDR_VALUE0 + 64)
        acc.rdata = value_register[32 * ((a - ADDR_VALUE0) >> 2) +: 32];
      else if (a >= ADDR_STATS && a < ADDR_STATS + 8 * 11) begin
        int k;
        k = (a - ADDR_STATS) >> 3;
        if (a[2] == 0) begin
          longint low;
          longint high;
          stat_range(k, c, low, high);
          low = low & 64'hFFFF_FFFF_FFFF;
          high = high & 64'hFFFF_FFFF_FFFF;
          acc.counter_low = 1;
          acc.counter = k;
          acc.range_low = low;
          acc.range_high = high;
          acc.rdata = low[31:0];
          if (low == high)
            acc.rmask = 32'hFFFFFFFF;
          else
            acc.rmask = 0;
          if (low[47:32] == high[47:32]) begin
            snapshot = low[47:32];
            snapshot_known = 1;
          end else
            snapshot_known = 0;
        end else begin
          acc.rdata = {16'd0, snapshot};
          if (!snapshot_known)
            acc.rmask = 32'hFFFF0000;
        end
      end else begin
        acc.resp = RESP_SLVERR;
        acc.rdata = 0;
      end
    endfunction

    // The bench gives the low word it read, which fixes the snapshot where the range crossed a carry.
    function bit resolve_low(hkc_access acc, bit [31:0] data);
      longint candidate;
      longint span;
      if (!acc.counter_low)
        return 1;
      for (int up = 0; up < 2; up++) begin
        candidate = ((acc.range_low >> 32) + up) << 32 | data;
        candidate = candidate & 64'hFFFF_FFFF_FFFF;
        span = (acc.range_high - acc.range_low) & 64'hFFFF_FFFF_FFFF;
        if (((candidate - acc.range_low) & 64'hFFFF_FFFF_FFFF) <= span) begin
          if (!snapshot_known) begin
            snapshot = candidate[47:32];
            snapshot_known = 1;
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // REGISTER WRITE AT EDGE c
    function void perform_write(hkc_access acc, longint c);
      bit [11:0] a;
      bit [31:0] d;
      bit [3:0] s;
      a = {acc.address[11:2], 2'b00};
      d = acc.wdata;
      s = acc.strb;
      acc.resp = RESP_OKAY;
      acc.done = 1;
      acc.done_edge = c;
      if (a == ADDR_ID || a == ADDR_PARAMS || a == ADDR_EPOCH || a == ADDR_INSERT_STATUS) begin
      end else if (a == ADDR_STATUS) begin
        if (s[0] && d[0])
          stat_write(STAT_SPACING, c, 0);
      end else if (a == ADDR_CONTROL) begin
        if (s[0] && d[0])
          for (int k = 0; k < 11; k++)
            stat_write(k, c, 0);
      end else if (a == ADDR_THRESHOLD) begin
        bit [47:0] v;
        v = merge_bytes({33'd0, threshold}, d, s, 0);
        threshold = v[14:0];
      end else if (a == ADDR_EPOCH_PERIOD) begin
        bit [47:0] v;
        v = merge_bytes({16'd0, epoch_period}, d, s, 0);
        if (s != 0) begin
          epoch_period = v[31:0];
          epoch_start = c;
        end
      end else if (a >= ADDR_KEY0 && a < ADDR_KEY0 + 16) begin
        int i;
        bit [47:0] v;
        i = (a - ADDR_KEY0) >> 2;
        v = merge_bytes({16'd0, key_register[32 * i +: 32]}, d, s, 0);
        key_register[32 * i +: 32] = v[31:0];
        armed = 0;
      end else if (a == ADDR_LENGTH) begin
        bit [47:0] v;
        v = merge_bytes({42'd0, length_register}, d, s, 0);
        length_register = v[5:0];
      end else if (a == ADDR_COMMAND) begin
        if (s[0] && d[2])
          armed = 0;
        else if (s[0] && d[0]) begin
          armed = 1;
          armed_put = 0;
          armed_sig = key_sig(key_register);
          arm_edge = c;
        end else if (s[0] && d[1]) begin
          acc.is_commit = 1;
          last_commit_c = c;
          last_commit_s = -1;
          last_commit_t = -1;
          if (!armed) begin
            result = RESULT_NOT_ARMED;
            last_commit_result = RESULT_NOT_ARMED;
            count(STAT_REFUSALS, c, c + 1);
            count_refusals++;
          end else begin
            acc.done = 0;
            commit_active = 1;
            commit_access = acc;
            commit_c = c;
            commit_s = -1;
            commit_t = -1;
            commit_key = key_register;
            commit_set = key_set(key_register);
            commit_length = length_register;
            commit_value = value_register;
          end
        end
      end else if (a >= ADDR_VALUE0 && a < ADDR_VALUE0 + 64) begin
        int i;
        bit [47:0] v;
        i = (a - ADDR_VALUE0) >> 2;
        v = merge_bytes({16'd0, value_register[32 * i +: 32]}, d, s, 0);
        value_register[32 * i +: 32] = v[31:0];
      end else if (a >= ADDR_STATS && a < ADDR_STATS + 8 * 11) begin
        int k;
        longint low;
        longint high;
        bit [47:0] v;
        k = (a - ADDR_STATS) >> 3;
        stat_range(k, c, low, high);
        if (low != high && s != 4'hF)
          note("partial write to a counter that is counting");
        v = merge_bytes(low[47:0], d, s, a[2] ? 32 : 0);
        if (s != 0)
          stat_write(k, c, v);
      end else begin
        acc.resp = RESP_SLVERR;
      end
    endfunction

    // The specification leaves open whether an access held behind a COMMIT is performed on the commit's
    // write slot t or after it, so only registers that no commit or request changes are compared.
    function bit steady_register(bit [11:0] address);
      bit [11:0] a;
      a = {address[11:2], 2'b00};
      return a == ADDR_ID || a == ADDR_PARAMS || a == ADDR_CONTROL || a == ADDR_THRESHOLD ||
             a == ADDR_EPOCH_PERIOD || a == ADDR_LENGTH || a == ADDR_COMMAND ||
             (a >= ADDR_KEY0 && a < ADDR_KEY0 + 16) || (a >= ADDR_VALUE0 && a < ADDR_VALUE0 + 64);
    endfunction

    function void postponed_read(hkc_access acc);
      acc.done_edge = last_commit_t;
      if (!steady_register(acc.address) && acc.resp == RESP_OKAY) begin
        acc.rmask = 0;
        acc.counter_low = 0;
        snapshot_known = 0;
      end
    endfunction

    function void postponed_write(hkc_access acc);
      acc.done_edge = last_commit_t;
      if (!steady_register(acc.address) || {acc.address[11:2], 2'b00} == ADDR_COMMAND)
        note($sformatf("write to 0x%03h held behind a COMMIT is taken at t+1", acc.address));
    endfunction

    // AXI EVENTS FROM THE BENCH
    function hkc_access accept(longint a, bit write, bit [11:0] address, bit [31:0] wdata, bit [3:0] strb);
      hkc_access acc;
      acc = new();
      acc.id = next_id++;
      acc.write = write;
      acc.address = address;
      acc.wdata = wdata;
      acc.strb = strb;
      acc.accepted = a;
      accesses[acc.id] = acc;
      // A transfer taken when the slave has seen the core in reset (rst_n low at a - 1) never reaches the
      // core and is answered SLVERR at once.
      if (!rst_n_before) begin
        acc.done = 1;
        acc.done_edge = a;
        acc.resp = RESP_SLVERR;
        return acc;
      end
      pending.push_back(acc);
      return acc;
    endfunction

    function void axi_reset();
      foreach (accesses[id])
        accesses[id].dropped = 1;
      accesses.delete();
    endfunction

    function void retire(hkc_access acc);
      if (accesses.exists(acc.id))
        accesses.delete(acc.id);
    endfunction

    // ONE CLOCK EDGE
    function void step(longint x, bit rst_n, bit req_valid, bit [191:0] req_data, bit rpt_ready);
      hkc_access here [$];
      hkc_access later [$];
      bit advance;
      bit is_s;
      bit is_t;
      bit install;
      bit [2:0] decision;
      bit e2_busy;

      now = x;
      rst_n_before = rst_n_now;
      rst_n_now = rst_n;
      transferred = 0;
      rsp_valid = 0;

      // An access that an AXI reset left behind a COMMIT waits until the commit is done.
      foreach (pending[i])
        if (pending[i].accepted + 1 <= x && (!commit_active || !rst_n))
          here.push_back(pending[i]);
        else begin
          if (pending[i].accepted + 1 <= x && !pending[i].postponed) begin
            pending[i].postponed = 1;
            note($sformatf("access to 0x%03h taken at %0d waits for a COMMIT", pending[i].address,
                           pending[i].accepted));
          end
          later.push_back(pending[i]);
        end
      pending = later;

      if (!rst_n) begin
        foreach (here[i]) begin
          here[i].done = 1;
          here[i].done_edge = x;
          here[i].resp = RESP_SLVERR;
        end
        reset_core(x);
        return;
      end

      // READS SEE THE STATE BEFORE THE EDGE
      foreach (here[i])
        if (!here[i].write) begin
          perform_read(here[i], x);
          here[i].performed = 1;
          here[i].done = 1;
          here[i].done_edge = x;
          if (here[i].postponed)
            postponed_read(here[i]);
        end

      // REPORT HANDSHAKE
      if (out_valid && rpt_ready) begin
        transferred = 1;
        transferred_data = out_data;
        out_valid = 0;
        count_transfers++;
      end

      // SLOTS AND EPOCH
      advance = epoch_period != 0 && x > epoch_start && ((x - epoch_start) % epoch_period) == 0;
      e2_busy = request_at(x - 2);
      is_s = commit_active && commit_s < 0 && x >= commit_c + 1 && !e2_busy;
      is_t = commit_active && commit_s >= 0 && x >= commit_s + 2 && !e2_busy;

      // COMMIT DECISION FROM THE STATE AFTER t-1
      install = 0;
      if (is_t) begin
        if (armed_put)
          decision = RESULT_ARMED_PUT;
        else if (filter_has(armed_sig))
          decision = RESULT_FILTER;
        else if (overflow)
          decision = RESULT_OVERFLOW;
        else
          decision = RESULT_INSTALLED;
        install = decision == RESULT_INSTALLED;
      end

      // FILTER CLEAR BEFORE A PUT ENTRY ON THE SAME EDGE
      foreach (here[i])
        if (here[i].write && {here[i].address[11:2], 2'b00} == ADDR_COMMAND && here[i].strb[0] && here[i].wdata[2]) begin
          filter.delete();
          overflow = 0;
        end

      // VALUE STAGE (e4)
      if (request_at(x - 4)) begin
        request_t r;
        r = ring[(x - 4) & 7];
        if (r.op == OP_GET || r.op == OP_PUT) begin
          for (int row = 0; row < 4; row++) begin
            int w;
            int k;
            bit [14:0] old_count;
            w = r.index[row][8:2];
            k = r.index[row][1:0];
            if (sketch_epoch[row][w] != r.epoch || zero_event >= sketch_written[row][w])
              sketch_count[row][w] = 0;
            old_count = sketch_count[row][w][k];
            r.prior[row] = old_count;
            r.updated[row] = (old_count == 15'h7FFF) ? old_count : old_count + 15'd1;
            sketch_count[row][w][k] = r.updated[row];
            sketch_epoch[row][w] = r.epoch;
            sketch_written[row][w] = x;
          end
        end
        if (r.op == OP_GET && r.hit)
          victim[r.set] = ~r.way;
        if (r.put_hit) begin
          bit suppress;
          suppress = (install_edge == x - 1 && install_set == r.set && install_way == r.way) ||
                     (install && commit_set == r.set && commit_way == r.way);
          if (!suppress)
            cache_valid[r.set][r.way] = 0;
          if (!filter_has(r.sig)) begin
            if (filter.size() < filter_entries)
              filter.push_back(r.sig);
            else
              overflow = 1;
          end
        end
        ring[(x - 4) & 7] = r;
      end

      // INSTALL AT t
      if (is_t) begin
        if (install) begin
          cache_key[commit_set][commit_way] = commit_key;
          cache_length[commit_set][commit_way] = commit_length;
          cache_value[commit_set][commit_way] = commit_value;
          cache_valid[commit_set][commit_way] = 1;
          victim[commit_set] = ~commit_way;
          result_way = commit_way;
          result_set = commit_set;
          install_edge = x;
          install_set = commit_set;
          install_way = commit_way;
          count(STAT_COMMITS, commit_c, x + 1);
          count_installs++;
        end else begin
          count(STAT_REFUSALS, commit_c, x + 1);
          count_refusals++;
        end
        result = decision;
        armed = 0;
        commit_t = x;
        commit_active = 0;
        commit_access.done = 1;
        commit_access.done_edge = x;
        commit_access.resp = RESP_OKAY;
        last_commit_t = x;
        last_commit_result = decision;
      end

      // REPORT STAGE (e5)
      begin
        bit [23:0] push_sig;
        bit push;
        bit enter;
        bit [159:0] report;
        int queued_before;
        queued_before = queue.size();
        push = 0;
        enter = 0;
        if (request_at(x - 5)) begin
          request_t r;
          bit [14:0] estimate;
          bit [14:0] minimum_before;
          r = ring[(x - 5) & 7];
          estimate = r.updated[0];
          minimum_before = r.prior[0];
          for (int row = 1; row < 4; row++) begin
            if (r.updated[row] < estimate)
              estimate = r.updated[row];
            if (r.prior[row] < minimum_before)
              minimum_before = r.prior[row];
          end
          r.candidate = (r.op == OP_GET || r.op == OP_PUT) && !r.hit && !r.put_hit && r.threshold != 0 &&
                        estimate >= r.threshold && !table_has(r.sig) &&
                        (reported_table.size() < TABLE_ENTRIES || minimum_before < r.threshold);
          if (r.candidate) begin
            count_candidates++;
            r.seq = seq;
            report = {r.key, estimate, r.epoch, r.set, seq};
            seq = seq + 5'd1;
            if (queued_before < QUEUE_DEPTH) begin
              r.reported = 1;
              push = 1;
              count(STAT_REPORTS, r.n, r.n + COUNT_WINDOW);
              count_pushed++;
              if (reported_table.size() < TABLE_ENTRIES)
                enter = !advance;
              else begin
                r.table_full_report = 1;
                count_table_full_reports++;
              end
              push_sig = r.sig;
            end else begin
              r.report_dropped = 1;
              count(STAT_REPORT_DROPS, r.n, r.n + COUNT_WINDOW);
              count_report_drops++;
            end
          end
          ring[(x - 5) & 7] = r;
        end

        if (!out_valid && queued_before > 0) begin
          out_data = queue.pop_front();
          out_valid = 1;
        end
        if (push)
          queue.push_back(report);
        if (enter)
          reported_table.push_back(push_sig);
        if (waiting_reports() > max_waiting)
          max_waiting = waiting_reports();
      end

      // EPOCH ADVANCE
      if (advance) begin
        epoch = epoch + 4'd1;
        if (epoch == 0)
          zero_event = x;
        reported_table.delete();
      end

      // REGISTER WRITES
      foreach (here[i])
        if (here[i].write) begin
          perform_write(here[i], x);
          here[i].performed = 1;
          if (here[i].postponed)
            postponed_write(here[i]);
        end

      // READ STAGE (e2) AND THE COMMIT LOOKUP
      if (request_at(x - 2)) begin
        request_t r;
        r = ring[(x - 2) & 7];
        if (r.op == OP_GET || r.op == OP_PUT) begin
          for (int w = 0; w < 2; w++)
            if (cache_valid[r.set][w] && cache_key[r.set][w] == r.key) begin
              r.way = w;
              if (r.op == OP_GET) begin
                r.hit = 1;
                r.value = cache_value[r.set][w];
                r.length_m1 = cache_length[r.set][w];
              end else
                r.put_hit = 1;
            end
          if (r.op == OP_GET)
            count(r.hit ? STAT_GET_HITS : STAT_GET_MISSES, r.n, r.n + COUNT_WINDOW);
          if (r.put_hit)
            count(STAT_PUT_HITS, r.n, r.n + COUNT_WINDOW);
          if (r.op == OP_PUT && armed && arm_edge < x && r.sig == armed_sig) begin
            armed_put = 1;
            r.armed_match = 1;
          end
        end
        ring[(x - 2) & 7] = r;
      end
      if (is_s) begin
        bit found;
        found = 0;
        commit_s = x;
        last_commit_s = x;
        for (int w = 0; w < 2; w++)
          if (!found && cache_valid[commit_set][w] && cache_key[commit_set][w] == commit_key) begin
            commit_way = w;
            found = 1;
          end
        if (!found) begin
          if (!cache_valid[commit_set][0])
            commit_way = 0;
          else if (!cache_valid[commit_set][1])
            commit_way = 1;
          else
            commit_way = victim[commit_set];
        end
      end

      // EPOCH AT e3 AND THRESHOLD AT e4
      if (request_at(x - 3))
        ring[(x - 3) & 7].epoch = epoch;
      if (request_at(x - 4))
        ring[(x - 4) & 7].threshold = threshold;

      // REPLY AT e6
      if (request_at(x - 6)) begin
        request_t r;
        r = ring[(x - 6) & 7];
        rsp_valid = 1;
        rsp_data = reply_word(r);
        rsp_n = r.n;
        history[r.n] = r;
        ring[(x - 6) & 7].alive = 0;
        count_replies++;
      end

      // SAMPLING (e0)
      if (req_valid) begin
        if (x - last_accepted == 1) begin
          count(STAT_DROPPED, x, x + COUNT_WINDOW);
          count(STAT_SPACING, x, x + COUNT_WINDOW);
        end else begin
          request_t r;
          r = '0;
          r.alive = 1;
          r.n = x;
          r.word = req_data;
          r.op = req_data[191:190];
          r.key = req_data[189:62];
          r.set = key_set(r.key);
          r.sig = key_sig(r.key);
          for (int row = 0; row < 4; row++)
            r.index[row] = key_index(r.key, row);
          ring[x & 7] = r;
          last_accepted = x;
          count(STAT_REQUESTS, x, x + COUNT_WINDOW);
          if (r.op == OP_PUT)
            count(STAT_PUTS, x, x + COUNT_WINDOW);
          if (r.op != OP_GET && r.op != OP_PUT)
            count(STAT_OTHERS, x, x + COUNT_WINDOW);
        end
      end

      stat_fold(x);
    endfunction

  endclass

endpackage
