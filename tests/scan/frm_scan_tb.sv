// ============================================================================
// frm_scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module frm_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 62;
`else
  localparam int CHAINS = 12;
`endif

  // Shift at 25 MHz.  Every chain of the bench holds at most MAX_LENGTH flops.
  localparam real PERIOD     = 40.0;
  localparam int  MAX_LENGTH = 2000;
  localparam int  MAX_CYCLES = 4 * MAX_LENGTH + 4;

  // ==========================================================================
  // Device under test in shift mode
  // ==========================================================================

  // core_clk and thru_clk run together, and resets are held inactive at their
  // pins, which test_mode passes straight to every register
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

`ifdef SCAN_TOP
  frm_top dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .thru_clk      (clk),
    .thru_rst_n    (1'b1),
    .ing_valid     ('0),
    .ing_chan      ('0),
    .ing_data      ('0),
    .s_axi_aclk    (),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bready  (1'b0),
    .s_axi_arvalid (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_rready  (1'b0),
    .add_credit    (1'b0),
    .add_accept    (1'b0),
    .add_frame     (1'b0),
    .thru_in_data  ('0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  frm_part dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_valid  (1'b0),
    .ing_chan   ('0),
    .ing_data   ('0),
    .egr_frame  (1'b0),
    .cfg_valid  (1'b0),
    .cfg_chan   ('0),
    .cfg_data   ('0),
    .bist_req   (1'b0)
  );
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain first shifts zeros until every chain is full of them, then a
  // single one, then a random vector as long as the longest chain, then
  // zeros until that vector has left every chain.  The bit driven before
  // edge t must leave scan_out after edge t + length - 1.
  logic [15:0]       length [CHAINS];
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int                longest;
  int                flush;
  int                cycles;
  int                seed;
  string             lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(lengths_file, length);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] === 'x || length[c] == 0 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has no usable length in %s", c, lengths_file);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    flush  = longest + 1;
    cycles = flush + 1 + longest + longest + 1;

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < flush || t > flush + longest) begin
          stimulus[t][c] = 1'b0;
        end else if (t == flush) begin
          stimulus[t][c] = 1'b1;
        end else begin
          stimulus[t][c] = $random(seed);
        end
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change and outputs are read on the falling edge, half a period
  // away from the shifting edge
  initial begin
    int measured;
    int mismatch;
    int failed;

    scan_in = '0;
    #1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) begin
        observed[t - 1] = scan_out;
      end
      scan_in = stimulus[t];
    end
    @(negedge clk);
    observed[cycles - 1] = scan_out;

    // Every bit from the first full chain on, and where the one came out
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured = -1;
      mismatch = -1;
      for (int e = 0; e < cycles; e++) begin
        if (measured < 0 && e >= flush && observed[e][c] === 1'b1) begin
          measured = e - flush + 1;
        end
        if (mismatch < 0 && e >= length[c] - 1 &&
            observed[e][c] !== stimulus[e - length[c] + 1][c]) begin
          mismatch = e;
        end
      end
      if (mismatch < 0 && measured == length[c]) begin
        $display("SCAN chain %2d length %4d measured %4d PASS", c, length[c], measured);
      end else begin
        failed++;
        $display("SCAN chain %2d length %4d measured %4d FAIL, first wrong bit after edge %0d (%b for %b)",
                 c, length[c], measured, mismatch, observed[mismatch][c],
                 stimulus[mismatch - length[c] + 1][c]);
      end
    end

    $display("SCAN %0d chains, %0d failed, %0d shift cycles", CHAINS, failed, cycles);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
