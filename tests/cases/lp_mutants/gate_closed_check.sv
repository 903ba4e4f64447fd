// Ingress, hash and insertion engine with every other input free.
module gate_closed_check (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         req_valid,
  input  wire [191:0] req_data,
  input  wire         cache_valid,
  input  wire [127:0] ins_key,
  input  wire         cmd_arm,
  input  wire         cmd_commit,
  input  wire         cmd_filter_clear,
  input  wire         key_write,
  input  wire         filter_armed_present,
  input  wire         filter_overflow,
  input  wire         lookup_way
);

  wire         in_valid;
  wire [1:0]   in_op;
  wire [127:0] in_key;
  wire [191:0] xfer_desc;
  wire         spacing_drop;
  wire         hash_valid;
  wire [1:0]   hash_op;
  wire [127:0] hash_key;
  wire [7:0]   hash_set;
  wire [23:0]  hash_sig;
  wire [35:0]  hash_rows;
  wire         commit_install;

  hkc_ingress u_ingress (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .req_valid(req_valid), .req_data(req_data),
    .cache_valid(cache_valid), .in_valid(in_valid), .in_op(in_op), .in_key(in_key), .xfer_desc(xfer_desc),
    .spacing_drop(spacing_drop));

  hkc_hash u_hash (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid), .in_op(in_op), .in_key(in_key),
    .hash_valid(hash_valid), .hash_op(hash_op), .hash_key(hash_key), .hash_set(hash_set), .hash_sig(hash_sig),
    .hash_rows(hash_rows));

  hkc_insert u_insert (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .hash_valid(hash_valid), .hash_op(hash_op),
    .hash_sig(hash_sig), .ins_key(ins_key), .cmd_arm(cmd_arm), .cmd_commit(cmd_commit),
    .cmd_filter_clear(cmd_filter_clear), .key_write(key_write), .filter_armed_present(filter_armed_present),
    .filter_overflow(filter_overflow), .armed_sig(), .lookup_way(lookup_way), .commit_lookup(),
    .commit_install(commit_install), .commit_value_write(), .commit_set(), .commit_way(), .commit_key_window(),
    .cache_armed_match(), .ins_armed(), .ins_armed_put(), .ins_result(), .ins_result_way(), .ins_result_set(),
    .commit_done());

  // A GET or PUT hit at VALUE in cycle x was at READ (hash_valid) in cycle x-2.
  reg hash_valid_1 = 1'b0;
  reg hash_valid_2 = 1'b0;
  reg [2:0] edges = 3'd0;

  always @(posedge clk) begin
    hash_valid_1 <= hash_valid;
    hash_valid_2 <= hash_valid_1;
    if (edges != 3'd7)
      edges <= edges + 3'd1;
  end

  // Power-up in reset for four edges, from any state.
  always @(*) begin
    if (edges < 3'd4)
      assume (!rst_n);
    if (edges >= 3'd6)
      assert (!(commit_install && hash_valid_2));
  end

endmodule
