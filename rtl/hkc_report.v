// Hot-key report decision with the per-epoch reported table, the report queue and its output register.
module hkc_report (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         hash_valid,
  input  wire [7:0]   hash_set,
  input  wire [23:0]  hash_sig,
  input  wire         cache_valid,
  input  wire         cache_miss,
  input  wire [127:0] xfer_key,         // key of the request at e5
  input  wire [59:0]  update_counters,
  input  wire         update_minimum_raised,
  input  wire [3:0]   update_epoch,
  input  wire         epoch_advance,
  input  wire [14:0]  threshold,
  input  wire         rpt_ready,
  output reg          rpt_valid,
  output reg  [159:0] rpt_data,
  output reg          report_reported,
  output reg          report_dropped
);

  // LOCAL RESET
  // rst_n is registered in each unit so that its fan-out to every register gets a whole cycle.
  reg         reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // SIGNATURE AND SET
  reg        key_valid;        // after e2
  reg [23:0] read_signature;
  reg [7:0]  read_set;
  reg [23:0] signature;
  reg [7:0]  report_set;

  always @(posedge clk) begin
    if (!reset_n)
      key_valid <= 1'b0;
    else
      key_valid <= hash_valid;
  end

  always @(posedge clk) begin
    if (hash_valid) begin
      read_signature <= hash_sig;
      read_set <= hash_set;
    end
  end

  // Loaded at e3 and used in e5. The next request reaches its e3 no earlier than this one's e5, so a single
  // register covers both stages.
  always @(posedge clk) begin
    if (key_valid) begin
      signature <= read_signature;
      report_set <= read_set;
    end
  end

  // ESTIMATE
  wire [14:0] counter0;
  wire [14:0] counter1;
  wire [14:0] counter2;
  wire [14:0] counter3;
  wire [14:0] minimum01;
  wire [14:0] minimum23;
  wire [14:0] estimate;
  wire        above_threshold;
  wire        at_threshold;
  wire        crossing;

  assign counter0 = update_counters[14:0];
  assign counter1 = update_counters[29:15];
  assign counter2 = update_counters[44:30];
  assign counter3 = update_counters[59:45];
  assign minimum01 = (counter1 < counter0) ? counter1 : counter0;
  assign minimum23 = (counter3 < counter2) ? counter3 : counter2;
  assign estimate = (minimum23 < minimum01) ? minimum23 : minimum01;

  // The decision compares each counter with the threshold instead of waiting for the minimum.
  assign above_threshold = (counter0 >= threshold) && (counter1 >= threshold) && (counter2 >= threshold) &&
                           (counter3 >= threshold);
  assign at_threshold = (counter0 == threshold) || (counter1 == threshold) || (counter2 == threshold) ||
                        (counter3 == threshold);

  // Every increment adds one, so the minimum before it was below the threshold exactly when the minimum now
  // equals the threshold and the increment raised it (it was not already saturated).
  assign crossing = at_threshold && update_minimum_raised;

  // REPORTED TABLE LOOKUP
  reg  [5:0]  reported_count;  // 0 to 32 signatures
  wire [31:0] reported_match;
  wire        reported_hit;
  wire        reported_free;

  assign reported_hit = |reported_match;
  assign reported_free = !reported_count[5];

  // DECISION
  reg  [3:0] queue_count;  // reports in the queue, not counting the output register
  wire       candidate;
  wire       queue_full;
  wire       push;
  wire       drop;
  wire       reported_insert;

  assign candidate = cache_valid && cache_miss && (threshold != 15'd0) && above_threshold && !reported_hit &&
                     (reported_free || crossing);
  assign queue_full = queue_count[3];
  assign push = candidate && !queue_full;
  assign drop = candidate && queue_full;
  assign reported_insert = push && reported_free;

  always @(posedge clk) begin
    if (!reset_n) begin
      report_reported <= 1'b0;
      report_dropped <= 1'b0;
    end else begin
      report_reported <= push;
      report_dropped <= drop;
    end
  end

  // SEQUENCE
  reg [4:0] report_sequence;

  always @(posedge clk) begin
    if (!reset_n)
      report_sequence <= 5'd0;
    else if (candidate)
      report_sequence <= report_sequence + 5'd1;
  end

  // REPORTED TABLE
  // An epoch advance empties the table on the edge of an insertion, so that entry is written but never valid.
  always @(posedge clk) begin
    if (!reset_n || epoch_advance)
      reported_count <= 6'd0;
    else if (reported_insert)
      reported_count <= reported_count + 6'd1;
  end

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_reported
      wire       entry_clock;
      reg [23:0] entry;

      hkc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((reported_insert && reported_count[4:0] == i) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= signature;
      end

      assign reported_match[i] = (reported_count > i) && (entry == signature);
    end
  endgenerate

  // QUEUE
  reg  [2:0]    queue_write_pointer;
  reg  [2:0]    queue_read_pointer;
  wire [159:0]  push_data;
  wire [1279:0] queue_data;
  wire          output_free;
  wire          pop;

  assign push_data = {xfer_key, estimate, update_epoch, report_set, report_sequence};

  // The free entry at the write pointer is loaded for every miss, pushed or not, to keep the threshold
  // decision off the clock gates' enables. The pointer moves only on a push.
  wire          entry_load = cache_valid && cache_miss && !queue_full;
  assign output_free = !rpt_valid || rpt_ready;
  assign pop = output_free && (queue_count != 4'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (push)
        queue_write_pointer <= queue_write_pointer + 3'd1;
      if (pop)
        queue_read_pointer <= queue_read_pointer + 3'd1;
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end
  end

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_queue
      wire        entry_clock;
      reg [159:0] entry;

      hkc_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((entry_load && queue_write_pointer == i) || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= push_data;
      end

      assign queue_data[160*i+159:160*i] = entry;
    end
  endgenerate

  // OUTPUT REGISTER
  // Kept on the ungated clock because it launches the report port.
  // The port's valid bit takes rst_n directly, so that it is low from the first edge of a reset.
  always @(posedge clk) begin
    if (!rst_n)
      rpt_valid <= 1'b0;
    else if (output_free)
      rpt_valid <= (queue_count != 4'd0);
  end

  always @(posedge clk) begin
    if (pop)
      rpt_data <= queue_data[160*queue_read_pointer +: 160];
  end

endmodule
