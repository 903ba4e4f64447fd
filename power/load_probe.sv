// Load-rate probe over the testbench, counting each register group's load term per clock edge.
`timescale 1ns/1ps

module load_counter #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1,
  parameter int    INDEX = -1              // entry of a generate loop, or -1
) (
  input wire             clk,
  input wire             term,
  input wire [WIDTH-1:0] value
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;
  longint unsigned changes = 0;
  longint unsigned bit_changes = 0;
  logic [WIDTH-1:0] last;
  bit primed = 0;

  // Sampled before the edge's own updates, so term is the enable that this edge would use
  always @(posedge clk) begin
    cycles++;
    if (term)
      loads++;
    if (primed && value != last) begin
      changes++;
      bit_changes += $countones(value ^ last);
    end
    last = value;
    primed = 1;
  end

  final begin
    if (INDEX >= 0)
      $display("LOAD %s[%0d] %0d %0d %0d %0d %0d", NAME, INDEX, WIDTH, cycles, loads, changes, bit_changes);
    else
      $display("LOAD %s %0d %0d %0d %0d %0d", NAME, WIDTH, cycles, loads, changes, bit_changes);
  end

endmodule

module load_probe;

  hkc_tb bench ();

  wire clk = bench.clk;
  wire axi_clk = bench.s_axi_aclk;

  // KEY STORE
  load_counter #("u_keystore.length_bits", 3072) length_bits (clk, bench.dut.u_keystore.commit_install, bench.dut.u_keystore.length_bits);
  load_counter #("u_keystore.valid_bits", 512) valid_bits (clk, !bench.dut.u_keystore.reset_n || bench.dut.u_keystore.commit_install || bench.dut.u_keystore.put_clear, bench.dut.u_keystore.valid_bits);
  load_counter #("u_keystore.victim_bits", 256) victim_bits (clk, bench.dut.u_keystore.commit_install || bench.dut.u_keystore.victim_update, bench.dut.u_keystore.victim_bits);
  load_counter #("u_keystore.read_key", 128) read_key (clk, bench.dut.u_keystore.hash_valid || bench.dut.u_keystore.commit_lookup, bench.dut.u_keystore.read_key);
  load_counter #("u_keystore.read_set", 8) read_set (clk, bench.dut.u_keystore.hash_valid || bench.dut.u_keystore.commit_lookup, bench.dut.u_keystore.read_set);
  load_counter #("u_keystore.read_length", 12) read_length (clk, bench.dut.u_keystore.hash_valid || bench.dut.u_keystore.commit_lookup, bench.dut.u_keystore.read_length);
  load_counter #("u_keystore.tag_set", 8) tag_set (clk, bench.dut.u_keystore.read_request, bench.dut.u_keystore.tag_set);
  load_counter #("u_keystore.tag_length", 6) tag_length (clk, bench.dut.u_keystore.read_request, bench.dut.u_keystore.tag_length);
  load_counter #("u_keystore.cache_len_m1", 6) cache_len_m1 (clk, bench.dut.u_keystore.tag_request, bench.dut.u_keystore.cache_len_m1);

  // VALUE STORE AND EGRESS
  load_counter #("u_valstore.cache_value", 512) cache_value (clk, bench.dut.u_keystore.tag_request, bench.dut.u_valstore.cache_value);
  load_counter #("u_valstore.cache_value:get_hit", 512) cache_value_hit (clk, bench.dut.u_keystore.tag_get_hit, bench.dut.u_valstore.cache_value);
  load_counter #("u_egress.xfer_value", 512) xfer_value (clk, bench.dut.u_egress.cache_valid, bench.dut.u_egress.xfer_value);
  load_counter #("u_egress.xfer_request", 192) xfer_request (clk, bench.dut.u_egress.cache_valid, bench.dut.u_egress.xfer_request);
  load_counter #("u_egress.xfer_len_m1", 6) xfer_len_m1 (clk, bench.dut.u_egress.cache_valid, bench.dut.u_egress.xfer_len_m1);
  load_counter #("u_egress.rsp_data", 720) rsp_data (clk, bench.dut.u_egress.xfer_valid, bench.dut.u_egress.rsp_data);

  // INGRESS AND HASH
  load_counter #("u_ingress.in_request", 192) in_request (clk, bench.dut.u_ingress.req_valid, bench.dut.u_ingress.in_request);
  load_counter #("u_hash.hash_key", 128) hash_key (clk, bench.dut.u_hash.in_valid, bench.dut.u_hash.hash_key);
  load_counter #("u_hash.hash_rows", 36) hash_rows (clk, bench.dut.u_hash.in_valid, bench.dut.u_hash.hash_rows);
  load_counter #("u_hash.hash_sig", 24) hash_sig (clk, bench.dut.u_hash.in_valid, bench.dut.u_hash.hash_sig);
  load_counter #("u_hash.hash_set", 8) hash_set (clk, bench.dut.u_hash.in_valid, bench.dut.u_hash.hash_set);

  // SKETCH
  load_counter #("u_sketch.g_row.stale_flags", 512) stale_flags (clk, !bench.dut.u_sketch.reset_n || bench.dut.u_sketch.epoch_wrap || bench.dut.u_sketch.update_valid,
    {bench.dut.u_sketch.g_row[3].stale_flags, bench.dut.u_sketch.g_row[2].stale_flags, bench.dut.u_sketch.g_row[1].stale_flags, bench.dut.u_sketch.g_row[0].stale_flags});
  load_counter #("u_sketch.g_row.word", 256) word (clk, bench.dut.u_sketch.update_valid || (bench.dut.u_sketch.read_valid && !bench.dut.u_sketch.g_row[0].bypass),
    {bench.dut.u_sketch.g_row[3].word, bench.dut.u_sketch.g_row[2].word, bench.dut.u_sketch.g_row[1].word, bench.dut.u_sketch.g_row[0].word});
  load_counter #("u_sketch.g_row.word_address", 28) word_address (clk, bench.dut.u_sketch.counted,
    {bench.dut.u_sketch.g_row[3].word_address, bench.dut.u_sketch.g_row[2].word_address, bench.dut.u_sketch.g_row[1].word_address, bench.dut.u_sketch.g_row[0].word_address});
  load_counter #("u_sketch.update_counters", 60) update_counters (clk, bench.dut.u_sketch.update_valid, bench.dut.u_sketch.update_counters);
  load_counter #("u_sketch.epoch_timer", 32) epoch_timer (clk, !bench.dut.u_sketch.reset_n || bench.dut.u_sketch.epoch_period_write || bench.dut.u_sketch.epoch_advance || bench.dut.u_sketch.epoch_period != 0, bench.dut.u_sketch.epoch_timer);

  // FILTER, REPORT AND INSERTION
  load_counter #("u_filter.read_sig", 24) read_sig (clk, bench.dut.u_keystore.hash_valid, bench.dut.u_filter.read_sig);
  load_counter #("u_filter.tag_sig", 24) tag_sig (clk, bench.dut.u_keystore.read_request, bench.dut.u_filter.tag_sig);
  load_counter #("u_report.rpt_data", 160) rpt_data (clk, bench.dut.u_report.pop, bench.dut.u_report.rpt_data);
  load_counter #("u_report.read_signature", 24) read_signature (clk, bench.dut.u_report.hash_valid, bench.dut.u_report.read_signature);
  load_counter #("u_report.signature", 24) signature (clk, bench.dut.u_report.key_valid, bench.dut.u_report.signature);
  load_counter #("u_insert.key_crc", 32) key_crc (clk, bench.dut.u_regs.key_write, bench.dut.u_insert.key_crc);

  // REGISTER FILE
  load_counter #("u_regs.statistic.count", 528) statistic_count (clk,
    !bench.dut.u_regs.reset_n || bench.dut.u_regs.statistics_clear || (bench.dut.u_regs.write && bench.dut.u_regs.mapped_statistic)
      || (|bench.dut.u_regs.event_pulse),
    {bench.dut.u_regs.statistic[10].count, bench.dut.u_regs.statistic[9].count, bench.dut.u_regs.statistic[8].count, bench.dut.u_regs.statistic[7].count,
     bench.dut.u_regs.statistic[6].count, bench.dut.u_regs.statistic[5].count, bench.dut.u_regs.statistic[4].count, bench.dut.u_regs.statistic[3].count,
     bench.dut.u_regs.statistic[2].count, bench.dut.u_regs.statistic[1].count, bench.dut.u_regs.statistic[0].count});
  load_counter #("u_regs.sampled", 128) sampled (clk, bench.dut.u_regs.read,
    {bench.dut.u_regs.sampled_value, bench.dut.u_regs.sampled_counter, bench.dut.u_regs.sampled_misc, bench.dut.u_regs.core_rdata});

  // STATISTICS COUNTERS ONE BY ONE
  genvar index;
  generate
    for (index = 0; index < 11; index = index + 1) begin : statistic
      load_counter #("u_regs.statistic.count", 48, index) counter (clk,
        !bench.dut.u_regs.reset_n || bench.dut.u_regs.statistics_clear || bench.dut.u_regs.statistic[index].write_low
          || bench.dut.u_regs.statistic[index].write_high || bench.dut.u_regs.event_pulse[index],
        bench.dut.u_regs.statistic[index].count);
    end
  endgenerate

endmodule
