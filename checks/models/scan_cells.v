// Functional models of the cells on the scan shift path.
`timescale 1ps/1ps

// The unit delay keeps a flop whose clock comes through more zero-delay buffers from taking its
// neighbour's new value in the same time step.
module scan_flop_rise (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg state;

  always @(posedge CLK)
    state <= #1 SE ? SI : D;

  assign QN = ~state;

endmodule

module scan_flop_fall (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  reg state;

  always @(negedge CLK)
    state <= #1 SE ? SI : D;

  assign QN = ~state;

endmodule

module clock_gate (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  // LATCH, TRANSPARENT WHILE CLK IS LOW
  always @(*)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

module buffer (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule

module inverter (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule

module tie_high (
  output wire H
);

  assign H = 1'b1;

endmodule

module tie_low (
  output wire L
);

  assign L = 1'b0;

endmodule
