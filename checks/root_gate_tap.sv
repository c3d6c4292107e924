// ============================================================================
// root_gate_tap.sv -- taps on the root clock gate enables
// ============================================================================

// Bound into every ICGx1 cell. Only the three root gates report, found by
// their instance names, into the testbench's root_enable and root_taps.
module fal_root_gate_tap (
  input wire CLK,
  input wire ENA
);

  int gate = -1;
  bit counted = 1'b0;

  function automatic bit has(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string path = $sformatf("%m");
    if (has(path, "u_gate_reader0"))
      gate = 0;
    else if (has(path, "u_gate_reader1"))
      gate = 1;
    else if (has(path, "u_gate_align"))
      gate = 2;
  end

  // The clock edges refresh the copy even where the enable never changes
  always @(CLK or ENA)
    if (gate >= 0) begin
      fal_tb.root_enable[gate] = ENA;
      if (CLK && !counted) begin
        counted = 1'b1;
        fal_tb.root_taps[gate]++;
      end
    end

endmodule

bind ICGx1_ASAP7_75t_L fal_root_gate_tap u_root_tap (.CLK(CLK), .ENA(ENA));
