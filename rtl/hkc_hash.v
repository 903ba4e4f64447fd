// Set, signature and sketch indexes of the request key, registered at HASH.
module hkc_hash (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [1:0]   in_op,
  input  wire [127:0] in_key,
  output reg          hash_valid,
  output reg  [1:0]   hash_op,
  output reg  [127:0] hash_key,
  output reg  [7:0]   hash_set,
  output reg  [23:0]  hash_sig,
  output reg  [35:0]  hash_rows
);

  // CRC FUNCTIONS
  // Zero start, no reflection, no final inversion, key[127] first.
  function [31:0] crc32c;
    input [127:0] key;
    integer i;
    reg [31:0] crc;
    begin
      crc = 32'd0;
      for (i = 127; i >= 0; i = i - 1)
        crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ key[i]) ? 32'h1EDC6F41 : 32'd0);
      crc32c = crc;
    end
  endfunction

  function [8:0] crc16_index;
    input [127:0] key;
    input [15:0]  polynomial;
    integer i;
    reg [15:0] crc;
    begin
      crc = 16'd0;
      for (i = 127; i >= 0; i = i - 1)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ key[i]) ? polynomial : 16'd0);
      crc16_index = crc[8:0];
    end
  endfunction

  // HASH NETWORKS
  wire [31:0] set_crc = crc32c(in_key);
  wire [8:0] row0_index = crc16_index(in_key, 16'h1021);
  wire [8:0] row1_index = crc16_index(in_key, 16'h8005);
  wire [8:0] row2_index = crc16_index(in_key, 16'h3D65);
  wire [8:0] row3_index = crc16_index(in_key, 16'h8BB7);

  // HASH REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      hash_valid <= 1'b0;
    else
      hash_valid <= in_valid;
  end

  always @(posedge clk) begin
    hash_op <= in_op;
    hash_key <= in_key;
    hash_set <= set_crc[7:0];
    hash_sig <= set_crc[31:8];
    hash_rows <= {row3_index, row2_index, row1_index, row0_index};
  end

endmodule
