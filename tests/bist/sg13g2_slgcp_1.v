// ============================================================================
// sg13g2_slgcp_1.v
// Clock gate cell model for Verilator netlist runs
// ============================================================================

// The cell models that Yosys reads from the kit's Liberty leave out the
// clock gate, because its function is a state table.  The latch is open
// while CLK is low, so the enable seen at a rising edge is the one from the
// low phase before it.
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
