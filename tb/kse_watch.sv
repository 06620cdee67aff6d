// Clock-gate and shadow-bank watch, bound into the design by the project's own bench runs.

// The watches are bound into the kit's clock gate cell and the shadow bank macro rather than into our own
// modules, so they find every gate and bank under the same name in the RTL, the mutant models and the netlists.
module kse_gate_edges (
  input logic gated_clock
);

  initial kse_tb.gates_watched++;

  always @(posedge gated_clock) begin
    if (kse_tb.watch_quiet) begin
      if (kse_tb.gated_edges == 0)
        kse_tb.first_gate = $sformatf("%m");
      kse_tb.gated_edges++;
    end
  end

endmodule

module kse_bank_accesses (
  input logic clock,
  input logic chip_enable,
  input logic write_enable
);

  initial kse_tb.banks_watched++;

  always @(posedge clock) begin
    if (chip_enable === 1'b1) begin
      if (kse_tb.watch_quiet)
        kse_tb.bank_accesses++;
      if (write_enable === 1'b0)
        kse_tb.bank_reads++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R kse_gate_edges u_gate_edges (.gated_clock(GCLK));
bind fakeram_256x64 kse_bank_accesses u_bank_accesses (.clock(clk), .chip_enable(ce_in), .write_enable(we_in));
