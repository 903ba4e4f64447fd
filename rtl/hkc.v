// Hot-key request cache for one switch pipeline.
module hkc #(
  parameter FILTER_ENTRIES = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         s_axi_aclk,
  input  wire         s_axi_aresetn,

  // REQUEST
  input  wire         req_valid,
  input  wire [191:0] req_data,

  // REPLY
  output wire         rsp_valid,
  output wire [719:0] rsp_data,

  // REPORT
  output wire         rpt_valid,
  output wire [159:0] rpt_data,
  input  wire         rpt_ready,

  // CONTROL
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  // SCAN
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Scan chains are stitched in the layout, which connects scan_in and drives scan_out.
  assign scan_out = 16'd0;

  // INGRESS
  wire         in_valid;
  wire [1:0]   in_op;
  wire [127:0] in_key;
  wire [191:0] xfer_desc;
  wire         spacing_drop;

  // HASH
  wire         hash_valid;
  wire [1:0]   hash_op;
  wire [127:0] hash_key;
  wire [7:0]   hash_set;
  wire [23:0]  hash_sig;
  wire [35:0]  hash_rows;

  // CACHE
  wire         cache_valid;
  wire [1:0]   cache_op;
  wire         cache_get_hit;
  wire         cache_put_hit;
  wire         cache_miss;
  wire         cache_way;
  wire         cache_armed_match;
  wire [5:0]   cache_len_m1;
  wire [511:0] cache_value;
  wire         value_read;
  wire [7:0]   value_set;
  wire [1:0]   value_select;
  wire         tag_put_hit;
  wire         lookup_way;

  // INSERTION
  wire         commit_lookup;
  wire         commit_install;
  wire         commit_value_write;
  wire [7:0]   commit_set;
  wire         commit_way;
  wire [23:0]  armed_sig;
  wire         armed_present;
  wire         ins_armed;
  wire         ins_armed_put;
  wire [2:0]   ins_result;
  wire         ins_result_way;
  wire [7:0]   ins_result_set;
  wire         commit_done;
  wire         filter_overflow;
  wire [6:0]   filter_count;

  // SKETCH AND REPORT
  wire [3:0]   epoch;
  wire         epoch_advance;
  wire [59:0]  update_counters;
  wire         update_minimum_raised;
  wire [3:0]   update_epoch;
  wire         report_reported;
  wire         report_dropped;

  // REGISTERS
  wire [14:0]  threshold;
  wire [31:0]  epoch_period;
  wire         epoch_period_write;
  wire [127:0] ins_key;
  wire [511:0] ins_value;
  wire [5:0]   ins_length_m1;
  wire         cmd_arm;
  wire         cmd_commit;
  wire         cmd_filter_clear;
  wire         key_write;

  // CONTROL HANDSHAKE
  wire         axi_request;
  wire         axi_write;
  wire [11:0]  axi_address;
  wire [31:0]  axi_wdata;
  wire [3:0]   axi_wstrb;
  wire         core_acknowledge;
  wire [31:0]  core_rdata;
  wire         core_error;
  wire         core_ready;

  hkc_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .cache_valid  (cache_valid),
    .in_valid     (in_valid),
    .in_op        (in_op),
    .in_key       (in_key),
    .xfer_desc    (xfer_desc),
    .spacing_drop (spacing_drop)
  );

  hkc_hash u_hash (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_key     (in_key),
    .hash_valid (hash_valid),
    .hash_op    (hash_op),
    .hash_key   (hash_key),
    .hash_set   (hash_set),
    .hash_sig   (hash_sig),
    .hash_rows  (hash_rows)
  );

  hkc_keystore u_keystore (
    .clk            (clk),
    .rst_n          (rst_n),
    .hash_valid     (hash_valid),
    .hash_op        (hash_op),
    .hash_key       (hash_key),
    .hash_set       (hash_set),
    .commit_lookup  (commit_lookup),
    .commit_install (commit_install),
    .commit_set     (commit_set),
    .commit_way     (commit_way),
    .ins_key        (ins_key),
    .ins_length_m1  (ins_length_m1),
    .lookup_way     (lookup_way),
    .value_read     (value_read),
    .value_set      (value_set),
    .value_select   (value_select),
    .tag_put_hit    (tag_put_hit),
    .cache_valid    (cache_valid),
    .cache_op       (cache_op),
    .cache_get_hit  (cache_get_hit),
    .cache_put_hit  (cache_put_hit),
    .cache_miss     (cache_miss),
    .cache_way      (cache_way),
    .cache_len_m1   (cache_len_m1)
  );

  hkc_valstore u_valstore (
    .clk                (clk),
    .value_read         (value_read),
    .value_set          (value_set),
    .value_select       (value_select),
    .commit_value_write (commit_value_write),
    .commit_set         (commit_set),
    .commit_way         (commit_way),
    .ins_value          (ins_value),
    .cache_value        (cache_value)
  );

  hkc_filter #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hash_sig         (hash_sig),
    .tag_put_hit      (tag_put_hit),
    .cmd_filter_clear (cmd_filter_clear),
    .armed_sig        (armed_sig),
    .armed_present    (armed_present),
    .filter_overflow  (filter_overflow),
    .filter_count     (filter_count)
  );

  hkc_insert u_insert (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hash_valid           (hash_valid),
    .hash_op              (hash_op),
    .hash_sig             (hash_sig),
    .ins_key              (ins_key),
    .cmd_arm              (cmd_arm),
    .cmd_commit           (cmd_commit),
    .cmd_filter_clear     (cmd_filter_clear),
    .key_write            (key_write),
    .filter_armed_present (armed_present),
    .filter_overflow      (filter_overflow),
    .armed_sig            (armed_sig),
    .lookup_way           (lookup_way),
    .commit_lookup        (commit_lookup),
    .commit_install       (commit_install),
    .commit_value_write   (commit_value_write),
    .commit_set           (commit_set),
    .commit_way           (commit_way),
    .cache_armed_match    (cache_armed_match),
    .ins_armed            (ins_armed),
    .ins_armed_put        (ins_armed_put),
    .ins_result           (ins_result),
    .ins_result_way       (ins_result_way),
    .ins_result_set       (ins_result_set),
    .commit_done          (commit_done)
  );

  hkc_sketch u_sketch (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .hash_valid            (hash_valid),
    .hash_op               (hash_op),
    .hash_rows             (hash_rows),
    .epoch_period          (epoch_period),
    .epoch_period_write    (epoch_period_write),
    .epoch                 (epoch),
    .epoch_advance         (epoch_advance),
    .update_counters       (update_counters),
    .update_minimum_raised (update_minimum_raised),
    .update_epoch          (update_epoch)
  );

  hkc_report u_report (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .hash_valid            (hash_valid),
    .hash_set              (hash_set),
    .hash_sig              (hash_sig),
    .cache_valid           (cache_valid),
    .cache_miss            (cache_miss),
    .xfer_key              (xfer_desc[189:62]),
    .update_counters       (update_counters),
    .update_minimum_raised (update_minimum_raised),
    .update_epoch          (update_epoch),
    .epoch_advance         (epoch_advance),
    .threshold             (threshold),
    .rpt_ready             (rpt_ready),
    .rpt_valid             (rpt_valid),
    .rpt_data              (rpt_data),
    .report_reported       (report_reported),
    .report_dropped        (report_dropped)
  );

  hkc_regs #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .axi_request        (axi_request),
    .axi_write          (axi_write),
    .axi_address        (axi_address),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .core_acknowledge   (core_acknowledge),
    .core_rdata         (core_rdata),
    .core_error         (core_error),
    .core_ready         (core_ready),
    .spacing_drop       (spacing_drop),
    .cache_valid        (cache_valid),
    .cache_op           (cache_op),
    .cache_get_hit      (cache_get_hit),
    .cache_put_hit      (cache_put_hit),
    .cache_miss         (cache_miss),
    .report_reported    (report_reported),
    .report_dropped     (report_dropped),
    .epoch              (epoch),
    .filter_overflow    (filter_overflow),
    .filter_count       (filter_count),
    .ins_armed          (ins_armed),
    .ins_armed_put      (ins_armed_put),
    .ins_result         (ins_result),
    .ins_result_way     (ins_result_way),
    .ins_result_set     (ins_result_set),
    .commit_done        (commit_done),
    .threshold          (threshold),
    .epoch_period       (epoch_period),
    .epoch_period_write (epoch_period_write),
    .ins_key            (ins_key),
    .ins_value          (ins_value),
    .ins_length_m1      (ins_length_m1),
    .cmd_arm            (cmd_arm),
    .cmd_commit         (cmd_commit),
    .cmd_filter_clear   (cmd_filter_clear),
    .key_write          (key_write)
  );

  hkc_axi u_axi (
    .s_axi_aclk       (s_axi_aclk),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .axi_request      (axi_request),
    .axi_write        (axi_write),
    .axi_address      (axi_address),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .core_acknowledge (core_acknowledge),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .core_ready       (core_ready)
  );

  hkc_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .xfer_desc         (xfer_desc),
    .cache_valid       (cache_valid),
    .cache_op          (cache_op),
    .cache_get_hit     (cache_get_hit),
    .cache_put_hit     (cache_put_hit),
    .cache_way         (cache_way),
    .cache_armed_match (cache_armed_match),
    .cache_len_m1      (cache_len_m1),
    .cache_value       (cache_value),
    .report_reported   (report_reported),
    .report_dropped    (report_dropped),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

endmodule
