// Bound into every hkc_clock_gate of the mutant harness (lp_mutants_tb.sv, case reset_gates).
//
// Piton-HKC specification, section Resets: each clock gate opens during its domain's reset; section Release
// 1.4, Power: each register gate's enable is ORed with the unit's registered reset, so that a synchronous
// reset still reaches the group. The gate's latch passes its enable while the clock is low, so the enable seen
// at a falling edge decides the next rising edge. The check samples every register gate at the falling edges
// that decide the harness's reset edges reset_gate_first to reset_gate_last while the case arms it, and
// reports each gate that is closed at one of them. The 18 gates inside the SRAM wrappers take the port's access alone (SRAMs are not
// reset) and are counted apart.
module hkc_reset_gate_check (
  input wire clk,
  input wire enable
);

  bit sram_gate;
  bit reported = 0;
  string path;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 20);  // the gate itself, without ".u_reset_gate_check" (19 characters)
    sram_gate = contains(path, ".u_key_ram") || contains(path, ".u_value_ram") || contains(path, ".u_row_ram");
    if (sram_gate)
      hkc_lp_mutants_tb.sram_gate_instances++;
    else
      hkc_lp_mutants_tb.register_gate_instances++;
  end

  always @(negedge clk)
    if (!sram_gate && hkc_lp_mutants_tb.reset_gates_armed &&
        hkc_lp_mutants_tb.cycle + 1 >= hkc_lp_mutants_tb.reset_gate_first &&
        hkc_lp_mutants_tb.cycle + 1 <= hkc_lp_mutants_tb.reset_gate_last) begin
      hkc_lp_mutants_tb.reset_gate_samples++;
      if (enable !== 1'b1 && !reported) begin
        reported = 1;
        hkc_lp_mutants_tb.fail($sformatf("reset_gates: %s is closed for reset edge %0d (enable %b)",
                                         path, hkc_lp_mutants_tb.cycle + 1, enable));
      end
    end

endmodule

bind hkc_clock_gate hkc_reset_gate_check u_reset_gate_check (.clk(clk), .enable(enable));
