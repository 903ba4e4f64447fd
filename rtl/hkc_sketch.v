// Four-row count-min sketch with its epoch timer and per-word stale flags.
module hkc_sketch (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        hash_valid,
  input  wire [1:0]  hash_op,
  input  wire [35:0] hash_rows,
  input  wire [31:0] epoch_period,
  input  wire        epoch_period_write,
  output reg  [3:0]  epoch,
  output wire        epoch_advance,          // the epoch advances at the edge that ends this cycle
  output reg  [59:0] update_counters,        // row r in bits 15r+14:15r
  output reg         update_minimum_raised,  // some updated counter was below 32767 before its increment
  output reg  [3:0]  update_epoch
);

  // LOCAL RESET
  // rst_n is registered in each unit so that its fan-out to every register gets a whole cycle.
  reg         reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // EPOCH TIMER
  reg  [31:0] epoch_timer;
  wire [31:0] epoch_timer_next;
  wire        epoch_wrap;

  assign epoch_timer_next = epoch_timer + 32'd1;
  assign epoch_advance = (epoch_period != 32'd0) && (epoch_timer_next == epoch_period);
  assign epoch_wrap = epoch_advance && (epoch == 4'd15);

  // A period write restarts the count from its own edge. An advance that falls due on that edge under the
  // old period still takes place.
  always @(posedge clk) begin
    if (!reset_n) begin
      epoch_timer <= 32'd0;
      epoch <= 4'd0;
    end else begin
      if (epoch_period_write || epoch_advance)
        epoch_timer <= 32'd0;
      else if (epoch_period != 32'd0)
        epoch_timer <= epoch_timer_next;
      if (epoch_advance)
        epoch <= epoch + 4'd1;
    end
  end

  // PIPELINE VALID
  wire counted;
  reg  read_valid;    // after e2
  reg  update_valid;  // after e3

  assign counted = hash_valid && (hash_op == 2'd1 || hash_op == 2'd2);

  always @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= counted;
      update_valid <= read_valid;
    end
  end

  // ROWS
  wire [27:0]  read_address;
  wire [255:0] ram_read_data;
  wire [27:0]  write_address;
  wire [255:0] write_data;
  wire [3:0]   counter_raised;
  wire [59:0]  counter_result;

  genvar r;
  genvar k;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_row
      reg  [6:0]   word_address;
      reg  [1:0]   counter_select;
      reg          bypass;
      reg          stale;
      reg  [63:0]  word;
      reg  [127:0] stale_flags;
      wire [6:0]   address;
      wire         bypass_match;
      wire         word_stale;
      wire [59:0]  base;
      wire [14:0]  counter_before;
      wire         counter_full;
      wire [14:0]  counter_after;
      wire [59:0]  counters_after;

      assign address = hash_rows[9*r+8:9*r+2];
      assign read_address[7*r+6:7*r] = address;

      // Requests are at least two cycles apart, so the only write that can hit the word being read is the
      // one on the same edge (the macro returns unknown data for it).
      assign bypass_match = update_valid && (word_address == address);

      // READ EDGE
      always @(posedge clk) begin
        if (counted) begin
          word_address <= address;
          counter_select <= hash_rows[9*r+1:9*r];
          bypass <= bypass_match;
        end
      end

      // The flag copy also takes an advance to epoch 0 at the next edge, which still counts for this request.
      always @(posedge clk) begin
        if (counted)
          stale <= epoch_wrap || (!bypass_match && stale_flags[address]);
        else if (epoch_wrap)
          stale <= 1'b1;
      end

      // STALE FLAGS
      always @(posedge clk) begin
        if (!reset_n || epoch_wrap)
          stale_flags <= {128{1'b1}};
        else if (update_valid)
          stale_flags[word_address] <= 1'b0;
      end

      // READ DATA
      // The register keeps the word it wrote back, which is the bypass for a read of that word at the same edge.
      always @(posedge clk) begin
        if (update_valid)
          word <= {epoch, counters_after};
        else if (read_valid && !bypass)
          word <= ram_read_data[64*r+63:64*r];
      end

      // UPDATE
      assign word_stale = stale || (word[63:60] != epoch);
      assign base = word_stale ? 60'd0 : word[59:0];
      assign counter_before = base[15*counter_select +: 15];
      assign counter_full = &counter_before;
      assign counter_after = counter_full ? counter_before : counter_before + 15'd1;

      for (k = 0; k < 4; k = k + 1) begin : g_counter
        assign counters_after[15*k+14:15*k] = (counter_select == k) ? counter_after : base[15*k+14:15*k];
      end

      assign write_address[7*r+6:7*r] = word_address;
      assign write_data[64*r+63:64*r] = {epoch, counters_after};
      assign counter_raised[r] = !counter_full;
      assign counter_result[15*r+14:15*r] = counter_after;
    end
  endgenerate

  // UPDATED COUNTERS
  always @(posedge clk) begin
    if (update_valid) begin
      update_counters <= counter_result;
      update_minimum_raised <= |counter_raised;
      update_epoch <= epoch;
    end
  end

  // SKETCH MACROS
  hkc_regfile_128x64 u_row_ram0 (
    .clk           (clk),
    .read_enable   (counted),
    .read_address  (read_address[6:0]),
    .read_data     (ram_read_data[63:0]),
    .write_enable  (update_valid),
    .write_address (write_address[6:0]),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  hkc_regfile_128x64 u_row_ram1 (
    .clk           (clk),
    .read_enable   (counted),
    .read_address  (read_address[13:7]),
    .read_data     (ram_read_data[127:64]),
    .write_enable  (update_valid),
    .write_address (write_address[13:7]),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  hkc_regfile_128x64 u_row_ram2 (
    .clk           (clk),
    .read_enable   (counted),
    .read_address  (read_address[20:14]),
    .read_data     (ram_read_data[191:128]),
    .write_enable  (update_valid),
    .write_address (write_address[20:14]),
    .write_data    (write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  hkc_regfile_128x64 u_row_ram3 (
    .clk           (clk),
    .read_enable   (counted),
    .read_address  (read_address[27:21]),
    .read_data     (ram_read_data[255:192]),
    .write_enable  (update_valid),
    .write_address (write_address[27:21]),
    .write_data    (write_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

endmodule
