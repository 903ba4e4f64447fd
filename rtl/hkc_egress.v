// Transfer and output registers of the reply.
module hkc_egress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [191:0] xfer_desc,
  input  wire         cache_valid,
  input  wire [1:0]   cache_op,
  input  wire         cache_get_hit,
  input  wire         cache_put_hit,
  input  wire         cache_way,
  input  wire         cache_armed_match,
  input  wire [5:0]   cache_len_m1,
  input  wire [511:0] cache_value,
  input  wire         report_reported,
  input  wire         report_dropped,
  output reg          rsp_valid,
  output reg  [719:0] rsp_data
);

  localparam [1:0] OP_GET = 2'd1;
  localparam [1:0] OP_PUT = 2'd2;

  // XFER REGISTER
  // The cache units give a zero value and way unless the request hit, so only the length needs a select.
  reg         xfer_valid;
  reg [191:0] xfer_request;
  reg [511:0] xfer_value;
  reg         xfer_hit;
  reg [5:0]   xfer_len_m1;
  reg [1:0]   xfer_class;
  reg         xfer_put_hit;
  reg         xfer_way;
  reg         xfer_armed_match;

  always @(posedge clk) begin
    if (!rst_n)
      xfer_valid <= 1'b0;
    else
      xfer_valid <= cache_valid;
  end

  always @(posedge clk) begin
    xfer_request <= xfer_desc;
    xfer_value <= cache_value;
    xfer_hit <= cache_get_hit;
    xfer_len_m1 <= cache_len_m1;
    xfer_class <= (cache_op == OP_GET || cache_op == OP_PUT) ? cache_op : 2'd0;
    xfer_put_hit <= cache_put_hit;
    xfer_way <= cache_way;
    xfer_armed_match <= cache_armed_match;
  end

  // OUT REGISTER
  wire [7:0] status = {1'b0, xfer_armed_match, xfer_way, report_dropped, report_reported, xfer_put_hit, xfer_class};
  wire [6:0] length = {1'b0, xfer_len_m1} + 7'd1;

  always @(posedge clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= xfer_valid;
  end

  always @(posedge clk) begin
    rsp_data[719:528] <= xfer_request;
    rsp_data[527:520] <= status;
    rsp_data[519:8] <= xfer_value;
    rsp_data[7] <= xfer_hit;
    rsp_data[6:0] <= xfer_hit ? length : 7'd0;
  end

endmodule
