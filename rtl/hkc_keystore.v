// Cache key store with the key SRAMs, per-set valid, victim and length flops, and the tag compare.
module hkc_keystore (
  input  wire         clk,
  input  wire         rst_n,

  // REQUEST AFTER E1
  input  wire         hash_valid,
  input  wire [1:0]   hash_op,
  input  wire [127:0] hash_key,
  input  wire [7:0]   hash_set,

  // COMMIT
  input  wire         commit_lookup,     // lookup slot s ends this cycle
  input  wire         commit_install,    // write slot t ends this cycle
  input  wire [7:0]   commit_set,
  input  wire         commit_way,
  input  wire [127:0] ins_key,
  input  wire [5:0]   ins_length_m1,
  output wire         lookup_way,        // way chosen for the commit, valid in the cycle ending at s+1

  // VALUE STORE
  output wire         value_read,        // GET at TAG, in e3
  output wire [7:0]   value_set,
  output wire [1:0]   value_select,      // GET hit way, in e4

  // FILTER
  output wire         tag_put_hit,       // PUT hit at VALUE, in e4

  // LOOKUP RESULT AFTER E4
  output reg          cache_valid,
  output reg  [1:0]   cache_op,
  output reg          cache_get_hit,
  output reg          cache_put_hit,
  output reg          cache_miss,
  output reg          cache_way,
  output reg  [5:0]   cache_len_m1
);

  // LOCAL RESET
  // rst_n is registered in each unit so that its fan-out to every register gets a whole cycle.
  reg         reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam [1:0] OP_GET = 2'd1;
  localparam [1:0] OP_PUT = 2'd2;

  integer i;
  genvar set_index;

  // CACHE STATE
  reg  [511:0]  valid_bits;              // bit 2*set+way
  reg  [255:0]  victim_bits;
  reg  [3071:0] length_bits;             // bits 12*set+6*way+5 down to 12*set+6*way

  // READ STAGE REGISTERS
  reg           read_request;
  reg  [1:0]    read_op;
  reg  [127:0]  read_key;
  reg  [7:0]    read_set;
  reg  [1:0]    read_valid;
  reg           read_victim;
  reg  [11:0]   read_length;

  // TAG STAGE REGISTERS
  reg           tag_request;
  reg  [1:0]    tag_op;
  reg           tag_get_hit;
  reg           tag_hit_put;
  reg           tag_miss;
  reg           tag_way;
  reg  [7:0]    tag_set;
  reg  [5:0]    tag_length;
  reg  [1:0]    tag_installed;           // commit wrote this set and way at the TAG edge

  // E4 UPDATES
  // A PUT hit keeps the entry when a commit has installed a new key over the hit way at its TAG
  // edge, because the key that hit is already gone. An install at the VALUE edge wins below.
  wire          put_clear = tag_hit_put & ~tag_installed[tag_way];
  wire          victim_update = tag_get_hit;

  assign tag_put_hit = tag_hit_put;
  assign value_select = {tag_get_hit & tag_way, tag_get_hit & ~tag_way};

  // SET ADDRESS
  // Slots s and t never carry a request at READ, so the commit takes the address then.
  wire          request_lookup = hash_valid & ((hash_op == OP_GET) | (hash_op == OP_PUT));
  wire [7:0]    set_address = hash_valid ? hash_set : commit_set;
  wire          key_read = request_lookup | commit_lookup;

  // KEY SRAMS
  wire [127:0]  stored_key0;
  wire [127:0]  stored_key1;

  hkc_sram_256x128 u_key_ram0 (
    .clk        (clk),
    .enable     (key_read | (commit_install & ~commit_way)),
    .write      (commit_install),
    .address    (set_address),
    .write_data (ins_key),
    .read_data  (stored_key0)
  );

  hkc_sram_256x128 u_key_ram1 (
    .clk        (clk),
    .enable     (key_read | (commit_install & commit_way)),
    .write      (commit_install),
    .address    (set_address),
    .write_data (ins_key),
    .read_data  (stored_key1)
  );

  // SET STATE READ
  reg  [1:0]    set_valid;
  reg           set_victim;
  reg  [11:0]   set_length;

  always @(*) begin
    set_valid = 2'b00;
    set_victim = 1'b0;
    set_length = 12'd0;
    for (i = 0; i < 256; i = i + 1) begin
      set_valid = set_valid | (valid_bits[2*i +: 2] & {2{set_address == i[7:0]}});
      set_victim = set_victim | (victim_bits[i] & (set_address == i[7:0]));
      set_length = set_length | (length_bits[12*i +: 12] & {12{set_address == i[7:0]}});
    end
  end

  // A clear or victim update at this edge is bypassed in, so that the reader sees the state after it.
  wire          same_set = tag_set == set_address;
  wire [1:0]    clear_bypass = {2{put_clear & same_set}} & {tag_way, ~tag_way};
  wire          victim_bypass = victim_update & same_set;

  // READ
  always @(posedge clk) begin
    if (!reset_n)
      read_request <= 1'b0;
    else
      read_request <= hash_valid;
  end

  always @(posedge clk) begin
    read_op <= hash_op;
    read_key <= hash_valid ? hash_key : ins_key;
    read_set <= set_address;
    read_valid <= set_valid & ~clear_bypass;
    read_victim <= victim_bypass ? ~tag_way : set_victim;
    read_length <= set_length;
  end

  // TAG COMPARE
  wire          match0 = read_valid[0] & (stored_key0 == read_key);
  wire          match1 = read_valid[1] & (stored_key1 == read_key);
  wire          hit = match0 | match1;
  wire          read_get = read_request & (read_op == OP_GET);
  wire          read_put = read_request & (read_op == OP_PUT);

  assign value_read = read_get;
  assign value_set = read_set;

  // Commit way: the hit way, else an invalid way with way 0 first, else the victim.
  assign lookup_way = hit ? ~match0 : (read_valid[0] & (~read_valid[1] | read_victim));

  wire [5:0]    hit_length = match0 ? read_length[5:0] : read_length[11:6];

  always @(posedge clk) begin
    if (!reset_n) begin
      tag_request <= 1'b0;
      tag_get_hit <= 1'b0;
      tag_hit_put <= 1'b0;
      tag_miss <= 1'b0;
    end else begin
      tag_request <= read_request;
      tag_get_hit <= read_get & hit;
      tag_hit_put <= read_put & hit;
      tag_miss <= (read_get | read_put) & ~hit;
    end
  end

  always @(posedge clk) begin
    tag_op <= read_op;
    tag_way <= (read_get | read_put) & match1 & ~match0;
    tag_set <= read_set;
    tag_length <= {6{read_get & hit}} & hit_length;
    tag_installed <= {2{commit_install & (commit_set == read_set)}} & {commit_way, ~commit_way};
  end

  // VALUE
  always @(posedge clk) begin
    if (!reset_n) begin
      cache_valid <= 1'b0;
      cache_get_hit <= 1'b0;
      cache_put_hit <= 1'b0;
      cache_miss <= 1'b0;
    end else begin
      cache_valid <= tag_request;
      cache_get_hit <= tag_get_hit;
      cache_put_hit <= tag_hit_put;
      cache_miss <= tag_miss;
    end
  end

  always @(posedge clk) begin
    cache_op <= tag_op;
    cache_way <= tag_way;
    cache_len_m1 <= tag_length;
  end

  // STATE UPDATE
  // An install at the same edge wins over a PUT clear of its way and over a GET hit's victim update.
  generate
    for (set_index = 0; set_index < 256; set_index = set_index + 1) begin : set_state
      wire install_here = commit_install & (commit_set == set_index);
      wire update_here = tag_set == set_index;
      wire [1:0] install_ways = {2{install_here}} & {commit_way, ~commit_way};
      wire [1:0] clear_ways = {2{put_clear & update_here}} & {tag_way, ~tag_way};

      always @(posedge clk) begin
        if (!reset_n)
          valid_bits[2*set_index +: 2] <= 2'b00;
        else
          valid_bits[2*set_index +: 2] <= (valid_bits[2*set_index +: 2] & ~clear_ways) | install_ways;
      end

      always @(posedge clk) begin
        if (install_here)
          victim_bits[set_index] <= ~commit_way;
        else if (victim_update & update_here)
          victim_bits[set_index] <= ~tag_way;
      end

      always @(posedge clk) begin
        if (install_ways[0])
          length_bits[12*set_index +: 6] <= ins_length_m1;
        if (install_ways[1])
          length_bits[12*set_index+6 +: 6] <= ins_length_m1;
      end
    end
  endgenerate

  // SLOT CHECK
  always @(posedge clk) begin
    if (reset_n)
      assert (!(hash_valid && (commit_lookup || commit_install)));
  end

endmodule
