// Cache value store with one SRAM per way and 16-byte stripe, and the value register.
module hkc_valstore (
  input  wire         clk,

  // GET READ
  input  wire         value_read,        // in e3
  input  wire [7:0]   value_set,         // in e3
  input  wire [1:0]   value_select,      // GET hit way, in e4

  // COMMIT WRITE
  input  wire         commit_value_write, // in t+1
  input  wire [7:0]   commit_set,
  input  wire         commit_way,
  input  wire [511:0] ins_value,

  // VALUE AFTER E4
  output reg  [511:0] cache_value        // zero unless GET hit
);

  // PORT CONTROL
  // The write at t+1 never meets a GET read, because no request is at READ on t.
  wire          enable0 = value_read | (commit_value_write & ~commit_way);
  wire          enable1 = value_read | (commit_value_write & commit_way);
  wire [7:0]    address = commit_value_write ? commit_set : value_set;

  // VALUE SRAMS
  wire [127:0]  stripe_w0_s0;
  wire [127:0]  stripe_w0_s1;
  wire [127:0]  stripe_w0_s2;
  wire [127:0]  stripe_w0_s3;
  wire [127:0]  stripe_w1_s0;
  wire [127:0]  stripe_w1_s1;
  wire [127:0]  stripe_w1_s2;
  wire [127:0]  stripe_w1_s3;

  hkc_sram_256x128 u_value_ram_w0_s0 (
    .clk        (clk),
    .enable     (enable0),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[127:0]),
    .read_data  (stripe_w0_s0)
  );

  hkc_sram_256x128 u_value_ram_w0_s1 (
    .clk        (clk),
    .enable     (enable0),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[255:128]),
    .read_data  (stripe_w0_s1)
  );

  hkc_sram_256x128 u_value_ram_w0_s2 (
    .clk        (clk),
    .enable     (enable0),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[383:256]),
    .read_data  (stripe_w0_s2)
  );

  hkc_sram_256x128 u_value_ram_w0_s3 (
    .clk        (clk),
    .enable     (enable0),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[511:384]),
    .read_data  (stripe_w0_s3)
  );

  hkc_sram_256x128 u_value_ram_w1_s0 (
    .clk        (clk),
    .enable     (enable1),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[127:0]),
    .read_data  (stripe_w1_s0)
  );

  hkc_sram_256x128 u_value_ram_w1_s1 (
    .clk        (clk),
    .enable     (enable1),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[255:128]),
    .read_data  (stripe_w1_s1)
  );

  hkc_sram_256x128 u_value_ram_w1_s2 (
    .clk        (clk),
    .enable     (enable1),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[383:256]),
    .read_data  (stripe_w1_s2)
  );

  hkc_sram_256x128 u_value_ram_w1_s3 (
    .clk        (clk),
    .enable     (enable1),
    .write      (commit_value_write),
    .address    (address),
    .write_data (ins_value[511:384]),
    .read_data  (stripe_w1_s3)
  );

  // STRIPE SELECT
  // The select is zero unless the request is a GET hit, so a miss registers zero, not stale SRAM data.
  wire [127:0]  select0 = {128{value_select[0]}};
  wire [127:0]  select1 = {128{value_select[1]}};

  always @(posedge clk) begin
    cache_value[127:0] <= (select0 & stripe_w0_s0) | (select1 & stripe_w1_s0);
    cache_value[255:128] <= (select0 & stripe_w0_s1) | (select1 & stripe_w1_s1);
    cache_value[383:256] <= (select0 & stripe_w0_s2) | (select1 & stripe_w1_s2);
    cache_value[511:384] <= (select0 & stripe_w0_s3) | (select1 & stripe_w1_s3);
  end

endmodule
