// ============================================================================
// frm_sram_1p.sv
// Single-port 64x64 SRAM with BIST port
// ============================================================================

module frm_sram_1p (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  output logic        fresh,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  // The read data changes only at a read (MEN and REN high, from the BIST
  // pins while BIST_EN is high). The flag is high in the cycle after one, so
  // a register that loads the data only then holds its reset value, not the
  // macro's unknown output, until the first read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= bist_en ? (bist_men & bist_ren) : (men & ren);
    end
  end

  // A_DLY must be tied high, as the macro datasheet requires
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

endmodule
