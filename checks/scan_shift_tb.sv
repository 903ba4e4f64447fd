// Shifts a pseudo-random stream through every scan chain and compares what leaves it.
`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10000;      // shift rate, 100 MHz
  localparam int OBSERVED = 256;      // bits compared at each chain's output

  logic clock;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_cone dut (
    .clk(clock),
    .s_axi_aclk(clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  // One line a chain from the tracer: length, then 1 where the chain inverts.
  int unsigned length [CHAINS];
  bit inverts [CHAINS];
  int unsigned longest;

  initial begin
    string table_file;
    int handle;
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "no +chains= table");
    handle = $fopen(table_file, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", table_file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int unsigned inverted;
      if ($fscanf(handle, "%d %d", length[i], inverted) != 2)
        $fatal(1, "chain table line %0d unreadable", i);
      inverts[i] = inverted[0];
      if (length[i] > longest)
        longest = length[i];
    end
    $fclose(handle);
  end

  // STIMULUS
  // Each chain gets its own 16-bit LFSR stream, and every bit sent is kept for the comparison.
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int unsigned matched [CHAINS];
  int unsigned unknown [CHAINS];
  int unsigned wrong [CHAINS];

  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 16'hACE1 ^ 16'(i * 16'h1357);
      matched[i] = 0;
      unknown[i] = 0;
      wrong[i] = 0;
    end
    #(PERIOD / 2);
    wait (longest > 0);

    for (int cycle = 0; cycle < longest + OBSERVED; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = lfsr[i][0];
        sent[i].push_back(lfsr[i][0]);
        lfsr[i] = {lfsr[i][0] ^ lfsr[i][2] ^ lfsr[i][3] ^ lfsr[i][5], lfsr[i][15:1]};
      end
      #(PERIOD / 2);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;

      // COMPARE
      // After the edge that ends cycle k, chain i shows the bit sent in cycle k + 1 - length.
      for (int i = 0; i < CHAINS; i++) begin
        int origin;
        origin = cycle + 1 - int'(length[i]);
        if (origin >= 0 && matched[i] + wrong[i] + unknown[i] < OBSERVED) begin
          if ($isunknown(scan_out[i]))
            unknown[i]++;
          else if (scan_out[i] == (sent[i][origin] ^ inverts[i]))
            matched[i]++;
          else
            wrong[i]++;
        end
      end
    end

    // RESULT
    for (int i = 0; i < CHAINS; i++) begin
      if (matched[i] == OBSERVED)
        $display("chain %0d: length %0d, %0d bits out as sent%s", i, length[i], matched[i],
                 inverts[i] ? ", inverted" : "");
      else
        $error("chain %0d: length %0d, %0d of %0d bits right, %0d wrong, %0d unknown", i, length[i],
               matched[i], OBSERVED, wrong[i], unknown[i]);
    end
    $finish;
  end

endmodule
