// Write filter holding the signatures of keys invalidated by PUT hits.
module hkc_filter #(
  parameter FILTER_ENTRIES = 48          // 32 to 64
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [23:0] hash_sig,           // after e1
  input  wire        tag_put_hit,        // in e4
  input  wire        cmd_filter_clear,
  input  wire [23:0] armed_sig,
  output reg         armed_present,      // armed signature in the filter, one edge behind

  output reg         filter_overflow,
  output reg  [6:0]  filter_count
);

  // LOCAL RESET
  // rst_n is registered in each unit so that its fan-out to every register gets a whole cycle.
  reg         reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  genvar entry;

  // SIGNATURE PIPELINE
  reg  [23:0] read_sig;
  reg  [23:0] tag_sig;

  always @(posedge clk) begin
    read_sig <= hash_sig;
    tag_sig <= read_sig;
  end

  // ENTRIES
  reg  [FILTER_ENTRIES*24-1:0] entry_sig;
  reg  [FILTER_ENTRIES-1:0]    entry_valid;
  wire [FILTER_ENTRIES-1:0]    put_match;
  wire [FILTER_ENTRIES-1:0]    armed_match;
  wire [FILTER_ENTRIES-1:0]    entry_write;

  wire        put_present = |put_match;
  wire        full = {25'd0, filter_count} == FILTER_ENTRIES;
  wire        new_sig = tag_put_hit & ~put_present;

  // A PUT that enters on the edge of a clear is entered after it, as the only entry.
  wire        enter = tag_put_hit & (cmd_filter_clear | (~put_present & ~full));
  wire [6:0]  free_index = cmd_filter_clear ? 7'd0 : filter_count;

  // Entries fill in order and are only emptied all at once, so the count is the next free index.
  generate
    for (entry = 0; entry < FILTER_ENTRIES; entry = entry + 1) begin : entries
      wire gated_clk;

      assign put_match[entry] = entry_valid[entry] & (entry_sig[24*entry +: 24] == tag_sig);
      assign armed_match[entry] = entry_valid[entry] & (entry_sig[24*entry +: 24] == armed_sig);
      assign entry_write[entry] = enter & (free_index == entry);

      hkc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write[entry] | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry_sig[24*entry +: 24] <= tag_sig;
      end
    end
  endgenerate

  // VALID BITS
  wire        valid_clk;

  hkc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (enter | cmd_filter_clear | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk) begin
    if (!reset_n)
      entry_valid <= {FILTER_ENTRIES{1'b0}};
    else if (cmd_filter_clear)
      entry_valid <= entry_write;
    else
      entry_valid <= entry_valid | entry_write;
  end

  // ARMED SIGNATURE MATCH
  // The match is registered to keep the compare tree out of the commit decision. The one-edge lag
  // is never seen, because t comes at least six edges after the ARM, and an entry made after the ARM
  // with the armed signature comes from a PUT that has already set the armed-PUT flag.
  always @(posedge clk) begin
    if (!reset_n || cmd_filter_clear)
      armed_present <= 1'b0;
    else
      armed_present <= |armed_match;
  end

  // COUNT AND OVERFLOW
  always @(posedge clk) begin
    if (!reset_n) begin
      filter_count <= 7'd0;
      filter_overflow <= 1'b0;
    end else if (cmd_filter_clear) begin
      filter_count <= {6'd0, enter};
      filter_overflow <= 1'b0;
    end else begin
      if (enter)
        filter_count <= filter_count + 7'd1;
      if (new_sig & full)
        filter_overflow <= 1'b1;
    end
  end

endmodule
