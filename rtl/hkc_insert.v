// Insertion engine for ARM and COMMIT, with the armed-PUT flag and the commit slot scheduling.
module hkc_insert (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // REQUEST AFTER E1
  input  wire         hash_valid,
  input  wire [1:0]   hash_op,
  input  wire [23:0]  hash_sig,

  // REGISTERS
  input  wire [127:0] ins_key,
  input  wire         cmd_arm,
  input  wire         cmd_commit,
  input  wire         cmd_filter_clear,
  input  wire         key_write,

  // FILTER
  input  wire         filter_armed_present,
  input  wire         filter_overflow,
  output reg  [23:0]  armed_sig,

  // CACHE
  input  wire         lookup_way,
  output wire         commit_lookup,     // in s
  output wire         commit_install,    // in t
  output wire         commit_value_write, // in t+1
  output wire [7:0]   commit_set,
  output reg          commit_way,
  output reg          cache_armed_match, // after e4

  // STATUS
  output reg          ins_armed,
  output reg          ins_armed_put,
  output reg  [2:0]   ins_result,
  output reg          ins_result_way,
  output reg  [7:0]   ins_result_set,
  output wire         commit_done
);

  // LOCAL RESET
  // rst_n is registered in each unit so that its fan-out to every register gets a whole cycle.
  reg         reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam [1:0] OP_PUT = 2'd2;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] LOOKUP = 3'd1;        // waiting for slot s
  localparam [2:0] CHOOSE = 3'd2;        // way registered at s+1
  localparam [2:0] WRITE = 3'd3;         // waiting for slot t
  localparam [2:0] VALUE = 3'd4;         // value written at t+1

  localparam [2:0] RESULT_INSTALLED = 3'd1;
  localparam [2:0] RESULT_ARMED_PUT = 3'd2;
  localparam [2:0] RESULT_FILTER = 3'd3;
  localparam [2:0] RESULT_OVERFLOW = 3'd4;
  localparam [2:0] RESULT_NOT_ARMED = 3'd5;

  // KEY CRC
  function [31:0] crc32c;
    input [127:0] key;
    integer bit_index;
    reg [31:0] crc;
    reg feedback;
    begin
      crc = 32'd0;
      for (bit_index = 127; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = crc[31] ^ key[bit_index];
        crc = {crc[30:0], 1'b0} ^ ({32{feedback}} & 32'h1EDC6F41);
      end
      crc32c = crc;
    end
  endfunction

  // Register accesses are several cycles apart, so this is current before any ARM or COMMIT.
  reg  [31:0] key_crc;

  always @(posedge clk) begin
    key_crc <= crc32c(ins_key);
  end

  assign commit_set = key_crc[7:0];

  // SLOTS
  reg  [2:0]  state;

  // Any accepted request at READ takes the slot, other ops included.
  wire        free_slot = ~hash_valid;
  wire        write_slot = (state == WRITE) & free_slot;
  wire        refused = ins_armed_put | filter_armed_present | filter_overflow;
  wire        not_armed = cmd_commit & ~ins_armed;

  assign commit_lookup = (state == LOOKUP) & free_slot;
  assign commit_install = write_slot & ~refused;
  assign commit_value_write = state == VALUE;
  assign commit_done = not_armed | write_slot;

  always @(posedge clk) begin
    if (!reset_n)
      state <= IDLE;
    else begin
      case (state)
        IDLE:
          if (cmd_commit & ins_armed)
            state <= LOOKUP;
        LOOKUP:
          if (free_slot)
            state <= CHOOSE;
        CHOOSE:
          state <= WRITE;
        WRITE:
          if (free_slot)
            state <= refused ? IDLE : VALUE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == CHOOSE)
      commit_way <= lookup_way;
  end

  // ARM
  wire        arm_clk;

  hkc_clock_gate u_arm_gate (
    .clk         (clk),
    .enable      (cmd_arm | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (arm_clk)
  );

  always @(posedge arm_clk) begin
    armed_sig <= key_crc[31:8];
  end

  // A PUT at READ in the cycle of an ARM does not count, because the ARM clears the flag on that edge.
  wire        put_match = hash_valid & (hash_op == OP_PUT) & ins_armed & (hash_sig == armed_sig);

  always @(posedge clk) begin
    if (!reset_n) begin
      ins_armed <= 1'b0;
      ins_armed_put <= 1'b0;
    end else begin
      if (cmd_arm)
        ins_armed <= 1'b1;
      else if (cmd_filter_clear | key_write | write_slot)
        ins_armed <= 1'b0;

      if (cmd_arm)
        ins_armed_put <= 1'b0;
      else if (put_match)
        ins_armed_put <= 1'b1;
    end
  end

  // ARMED MATCH PIPELINE
  reg         read_armed_match;
  reg         tag_armed_match;

  always @(posedge clk) begin
    if (!reset_n) begin
      read_armed_match <= 1'b0;
      tag_armed_match <= 1'b0;
      cache_armed_match <= 1'b0;
    end else begin
      read_armed_match <= put_match & ~cmd_arm;
      tag_armed_match <= read_armed_match;
      cache_armed_match <= tag_armed_match;
    end
  end

  // RESULT
  reg  [2:0]  refusal;

  always @(*) begin
    if (ins_armed_put)
      refusal = RESULT_ARMED_PUT;
    else if (filter_armed_present)
      refusal = RESULT_FILTER;
    else
      refusal = RESULT_OVERFLOW;
  end

  always @(posedge clk) begin
    if (!reset_n)
      ins_result <= 3'd0;
    else if (not_armed)
      ins_result <= RESULT_NOT_ARMED;
    else if (write_slot)
      ins_result <= refused ? refusal : RESULT_INSTALLED;
  end

  wire        result_clk;

  hkc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (commit_install | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    if (!reset_n) begin
      ins_result_way <= 1'b0;
      ins_result_set <= 8'd0;
    end else begin
      ins_result_way <= commit_way;
      ins_result_set <= commit_set;
    end
  end

  // COMMAND CHECK
  // Register accesses are serialized and a COMMIT is answered after its slot, so no command meets a busy engine.
  always @(posedge clk) begin
    if (reset_n)
      assert (state == IDLE || !(cmd_arm || cmd_commit || cmd_filter_clear || key_write));
  end

endmodule
