// Request port register, spacing check and descriptor ring.
module hkc_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         req_valid,
  input  wire [191:0] req_data,
  input  wire         cache_valid,   // a request leaves e4 at the coming edge
  output reg          in_valid,
  output wire [1:0]   in_op,
  output wire [127:0] in_key,
  output wire [191:0] xfer_desc,
  output reg          spacing_drop
);

  // LOCAL RESET
  reg reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SPACING CHECK
  // The last accepted request is in the port register, so a request that meets in_valid came one edge too soon.
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      spacing_drop <= 1'b0;
    end else begin
      in_valid <= req_valid & ~in_valid;
      spacing_drop <= req_valid & in_valid;
    end
  end

  // PORT REGISTER
  reg [191:0] in_request;

  always @(posedge clk) begin
    in_request <= req_data;
  end

  assign in_op = in_request[191:190];
  assign in_key = in_request[189:62];

  // RING POINTERS
  // Bit 2 of each pointer only tells a full ring from an empty one for the overwrite check.
  reg [2:0] write_pointer;
  reg [2:0] read_pointer;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (in_valid)
        write_pointer <= write_pointer + 3'd1;
      if (cache_valid)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // OVERWRITE CHECK
  // An entry that is read at this edge may be written at the same edge.
  wire [2:0] occupancy = write_pointer - read_pointer;

  always @(posedge clk) begin
    if (reset_n && in_valid && !cache_valid)
      assert (occupancy != 3'd4);
  end

  // DESCRIPTOR RING
  // The ring is written from the port register at e1, so the request port never reaches a gate enable.
  wire [191:0] entry_data [0:3];

  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : ring
      wire entry_clk;
      reg [191:0] descriptor;

      hkc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((in_valid & (write_pointer[1:0] == entry)) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        descriptor <= in_request;
      end

      assign entry_data[entry] = descriptor;
    end
  endgenerate

  assign xfer_desc = entry_data[read_pointer[1:0]];

endmodule
