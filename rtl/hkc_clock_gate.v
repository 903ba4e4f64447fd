// Integrated clock gate for one register bank.
module hkc_clock_gate (
  input  wire clk,
  input  wire enable,       // bank enable or domain reset
  input  wire test_enable,  // scan_en
  output wire gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
