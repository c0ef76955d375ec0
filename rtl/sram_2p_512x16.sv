// Two-port 512x16 SRAM
module sram_2p_512x16 (
  input  logic        scan_en,
  input  logic        a_clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0] a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_clk,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0] b_addr,
  input  logic [15:0] b_wdata,
  output logic [15:0] b_rdata
);

  // Keep the array idle while scan shifts
  logic a_men;
  logic b_men;

  assign a_men = a_en & ~scan_en;
  assign b_men = b_en & ~scan_en;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({16{1'b0}}),
    .A_BIST_BM   ({16{1'b0}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (b_we),
    .B_REN       (~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({9{1'b0}}),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );

  // Check port use: one access a port a cycle by construction; never two ports on one word
  // in one cycle when either writes, since the macro leaves that word undefined
  always @(posedge a_clk) begin
    if (a_en && b_en && a_addr == b_addr) begin
      assert (!a_we && !b_we);
    end
  end

endmodule
