// Register map, statistics counters and the core side of the control handshake.
module hkc_regs #(
  parameter FILTER_ENTRIES = 48
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // CORE HANDSHAKE
  input  wire         axi_request,
  input  wire         axi_write,
  input  wire [11:0]  axi_address,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output reg          core_acknowledge,
  output reg  [31:0]  core_rdata,
  output reg          core_error,
  output reg          core_ready,

  // EVENTS
  input  wire         spacing_drop,
  input  wire         cache_valid,
  input  wire [1:0]   cache_op,
  input  wire         cache_get_hit,
  input  wire         cache_put_hit,
  input  wire         cache_miss,
  input  wire         report_reported,
  input  wire         report_dropped,

  // STATUS SOURCES
  input  wire [3:0]   epoch,
  input  wire         filter_overflow,
  input  wire [6:0]   filter_count,
  input  wire         ins_armed,
  input  wire         ins_armed_put,
  input  wire [2:0]   ins_result,
  input  wire         ins_result_way,
  input  wire [7:0]   ins_result_set,
  input  wire         commit_done,

  // CONFIGURATION AND COMMANDS
  output reg  [14:0]  threshold,
  output reg  [31:0]  epoch_period,
  output wire         epoch_period_write,
  output wire [127:0] ins_key,
  output wire [511:0] ins_value,
  output reg  [5:0]   ins_length_m1,
  output wire         cmd_arm,
  output wire         cmd_commit,
  output wire         cmd_filter_clear,
  output wire         key_write
);

  // LOCAL RESET
  // rst_n is registered in each unit so that its fan-out to every register gets a whole cycle.
  reg         reset_n;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam [1:0] OP_GET = 2'd1;
  localparam [1:0] OP_PUT = 2'd2;

  localparam [2:0] RESULT_INSTALLED = 3'd1;

  // WORD ADDRESSES
  localparam [9:0] ID = 10'h000;
  localparam [9:0] PARAMS = 10'h001;
  localparam [9:0] STATUS = 10'h002;
  localparam [9:0] CONTROL = 10'h003;
  localparam [9:0] THRESHOLD = 10'h004;
  localparam [9:0] EPOCH_PERIOD = 10'h005;
  localparam [9:0] EPOCH = 10'h006;
  localparam [9:0] KEY0 = 10'h008;
  localparam [9:0] LENGTH = 10'h00C;
  localparam [9:0] COMMAND = 10'h00D;
  localparam [9:0] INSERT_STATUS = 10'h00E;
  localparam [9:0] VALUE0 = 10'h010;
  localparam [9:0] STATISTICS = 10'h040;

  localparam integer COUNTERS = 11;
  localparam [5:0] STATISTIC_WORDS = 6'd22;

  localparam [31:0] ID_VALUE = 32'h484B4301;
  localparam [7:0] FILTER_SIZE = FILTER_ENTRIES;
  localparam [31:0] PARAMS_VALUE = {4'd0, 8'd32, 8'd8, 4'd6, FILTER_SIZE};

  // BYTE STROBES
  function [31:0] merge;
    input [31:0] old;
    input [31:0] data;
    input [3:0]  strobe;
    integer b;
    begin
      for (b = 0; b < 4; b = b + 1)
        merge[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old[8 * b +: 8];
    end
  endfunction

  // ACCESS
  // An access is performed at the first edge that sees it; a COMMIT holds the handshake until its result.
  reg commit_waiting;
  reg read_waiting;   // read sampled at c, answered at c + 1

  wire [9:0] word = axi_address[11:2];
  // The access is taken from the registered reset, so the reset port reaches only the acknowledge. An access
  // at the first edge of a core reset still writes, the reset clears it at the next edge, and it gets SLVERR.
  wire perform = reset_n & axi_request & ~core_acknowledge & ~commit_waiting & ~read_waiting;
  wire write = perform & axi_write;
  wire read = perform & ~axi_write;
  wire any_strobe = |axi_wstrb;

  wire mapped_low = (word <= EPOCH) || (word >= KEY0 && word <= INSERT_STATUS);
  wire mapped_value = word[9:4] == VALUE0[9:4];
  wire mapped_statistic = word[9:6] == STATISTICS[9:6] && word[5:0] < STATISTIC_WORDS;
  wire mapped = mapped_low | mapped_value | mapped_statistic;

  wire write_byte0 = write & axi_wstrb[0];
  wire write_command = write_byte0 && word == COMMAND;
  wire status_clear = write_byte0 && word == STATUS && axi_wdata[0];
  wire statistics_clear = write_byte0 && word == CONTROL && axi_wdata[0];

  // COMMANDS
  assign cmd_filter_clear = write_command & axi_wdata[2];
  assign cmd_arm = write_command & ~axi_wdata[2] & axi_wdata[0];
  assign cmd_commit = write_command & ~axi_wdata[2] & ~axi_wdata[0] & axi_wdata[1];
  assign key_write = write && word[9:2] == KEY0[9:2];
  assign epoch_period_write = write && any_strobe && word == EPOCH_PERIOD;

  // HANDSHAKE
  // The acknowledge is not cleared by reset_n, because an access that the core finished before a core reset
  // still answers OKAY. It falls once the slave drops its request, and the AXI reset clears that request.
  // A commit answers only a request that is still there, since an AXI reset may drop it while the commit waits.
  wire commit_started = perform & cmd_commit & ~commit_done;
  wire commit_answered = rst_n & commit_waiting & commit_done & axi_request;
  wire finish = (rst_n & write & ~commit_started) | read_waiting | commit_answered;

  always @(posedge clk) begin
    if (finish)
      core_acknowledge <= 1'b1;
    else if (!axi_request)
      core_acknowledge <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      commit_waiting <= 1'b0;
    else if (commit_started)
      commit_waiting <= 1'b1;
    else if (commit_done)
      commit_waiting <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_waiting <= 1'b0;
    else
      read_waiting <= read;
  end

  always @(posedge clk) begin
    core_ready <= rst_n;
  end

  // STATUS
  // A drop is flagged one edge after it happens, so the pulse is read as part of the flag.
  reg spacing_error;
  wire spacing_flag = spacing_error | spacing_drop;

  always @(posedge clk) begin
    if (!reset_n)
      spacing_error <= 1'b0;
    else
      spacing_error <= spacing_flag & ~status_clear;
  end

  // CONFIGURATION REGISTERS
  wire threshold_write = write && any_strobe && word == THRESHOLD;
  wire threshold_clk;

  hkc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always @(posedge threshold_clk) begin
    if (!reset_n)
      threshold <= 15'd0;
    else begin
      if (axi_wstrb[0])
        threshold[7:0] <= axi_wdata[7:0];
      if (axi_wstrb[1])
        threshold[14:8] <= axi_wdata[14:8];
    end
  end

  wire epoch_period_clk;

  hkc_clock_gate u_epoch_period_gate (
    .clk         (clk),
    .enable      (epoch_period_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_period_clk)
  );

  always @(posedge epoch_period_clk) begin
    if (!reset_n)
      epoch_period <= 32'd0;
    else
      epoch_period <= merge(epoch_period, axi_wdata, axi_wstrb);
  end

  wire length_write = write_byte0 && word == LENGTH;
  wire length_clk;

  hkc_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always @(posedge length_clk) begin
    if (!reset_n)
      ins_length_m1 <= 6'd63;
    else
      ins_length_m1 <= axi_wdata[5:0];
  end

  // KEY AND VALUE REGISTERS
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : key_register
      wire enable = write && any_strobe && word == KEY0 + i;
      wire gated_clk;
      reg [31:0] data;

      hkc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!reset_n)
          data <= 32'd0;
        else
          data <= merge(data, axi_wdata, axi_wstrb);
      end

      assign ins_key[32 * i +: 32] = data;
    end

    for (i = 0; i < 16; i = i + 1) begin : value_register
      wire enable = write && any_strobe && word == VALUE0 + i;
      wire gated_clk;
      reg [31:0] data;

      hkc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (!reset_n)
          data <= 32'd0;
        else
          data <= merge(data, axi_wdata, axi_wstrb);
      end

      assign ins_value[32 * i +: 32] = data;
    end
  endgenerate

  // STATISTICS EVENTS
  // Commits are counted one edge after the result is recorded, when INSERT_STATUS holds it.
  reg commit_recorded;

  always @(posedge clk) begin
    if (!reset_n)
      commit_recorded <= 1'b0;
    else
      commit_recorded <= commit_done;
  end

  wire [COUNTERS-1:0] event_pulse;

  assign event_pulse[0] = cache_valid;
  assign event_pulse[1] = cache_get_hit;
  assign event_pulse[2] = cache_miss & (cache_op == OP_GET);
  assign event_pulse[3] = cache_valid & (cache_op == OP_PUT);
  assign event_pulse[4] = cache_put_hit;
  assign event_pulse[5] = cache_valid & (cache_op != OP_GET) & (cache_op != OP_PUT);
  assign event_pulse[6] = spacing_drop;
  assign event_pulse[7] = report_reported;
  assign event_pulse[8] = report_dropped;
  assign event_pulse[9] = commit_recorded & (ins_result == RESULT_INSTALLED);
  assign event_pulse[10] = commit_recorded & (ins_result != RESULT_INSTALLED);

  // STATISTICS COUNTERS
  // A write to either word wins over a count at the same edge, and a clear wins over both.
  wire [47:0] counter_value [0:COUNTERS-1];

  generate
    for (i = 0; i < COUNTERS; i = i + 1) begin : statistic
      wire write_low = write && any_strobe && word == STATISTICS + 2 * i;
      wire write_high = write && any_strobe && word == STATISTICS + 2 * i + 1;
      reg [47:0] count;

      always @(posedge clk) begin
        if (!reset_n || statistics_clear)
          count <= 48'd0;
        else if (write_low)
          count[31:0] <= merge(count[31:0], axi_wdata, axi_wstrb);
        else if (write_high) begin
          if (axi_wstrb[0])
            count[39:32] <= axi_wdata[7:0];
          if (axi_wstrb[1])
            count[47:40] <= axi_wdata[15:8];
        end
        else if (event_pulse[i])
          count <= count + 48'd1;
      end

      assign counter_value[i] = count;
    end
  endgenerate

  // HIGH WORD SNAPSHOT
  reg [15:0] snapshot;
  wire [4:0] counter_index = word[5:1];
  reg [47:0] selected_counter;

  always @(*) begin : counter_select
    integer k;
    selected_counter = 48'd0;
    for (k = 0; k < COUNTERS; k = k + 1)
      if (counter_index == k[4:0])
        selected_counter = counter_value[k];
  end

  always @(posedge clk) begin
    if (!reset_n)
      snapshot <= 16'd0;
    else if (read && mapped_statistic && !word[0])
      snapshot <= selected_counter[47:32];
  end

  // READ MUX
  // The read is taken in two steps: each group of registers is sampled at c into its own word, and the
  // group is picked at c + 1. One mux over every register did not fit in the cycle from the AXI address.
  reg [31:0] misc_data;

  always @(*) begin
    case (word)
      ID:            misc_data = ID_VALUE;
      PARAMS:        misc_data = PARAMS_VALUE;
      STATUS:        misc_data = {17'd0, filter_count, 6'd0, filter_overflow, spacing_flag};
      THRESHOLD:     misc_data = {17'd0, threshold};
      EPOCH_PERIOD:  misc_data = epoch_period;
      EPOCH:         misc_data = {28'd0, epoch};
      KEY0:          misc_data = ins_key[31:0];
      KEY0 + 10'd1:  misc_data = ins_key[63:32];
      KEY0 + 10'd2:  misc_data = ins_key[95:64];
      KEY0 + 10'd3:  misc_data = ins_key[127:96];
      LENGTH:        misc_data = {26'd0, ins_length_m1};
      INSERT_STATUS: misc_data = {8'd0, ins_result_set, 7'd0, ins_result_way, 1'b0, ins_result, 2'd0, ins_armed_put, ins_armed};
      default:       misc_data = 32'd0;
    endcase
  end

  reg [31:0] sampled_value;
  reg [31:0] sampled_counter;
  reg [31:0] sampled_misc;
  reg        sampled_is_value;
  reg        sampled_is_low;
  reg        sampled_is_high;
  reg        sampled_error;

  always @(posedge clk) begin
    if (read) begin
      sampled_value <= ins_value[32 * word[3:0] +: 32];
      sampled_counter <= selected_counter[31:0];
      sampled_misc <= misc_data;
      sampled_is_value <= mapped_value;
      sampled_is_low <= mapped_statistic & ~word[0];
      sampled_is_high <= mapped_statistic & word[0];
      sampled_error <= ~mapped;
    end
  end

  // READ RESPONSE
  always @(posedge clk) begin
    if (write) begin
      core_rdata <= 32'd0;
      core_error <= ~mapped;
    end else if (read_waiting) begin
      if (sampled_is_value)
        core_rdata <= sampled_value;
      else if (sampled_is_low)
        core_rdata <= sampled_counter;
      else if (sampled_is_high)
        core_rdata <= {16'd0, snapshot};
      else
        core_rdata <= sampled_misc;
      core_error <= sampled_error;
    end
  end

endmodule
