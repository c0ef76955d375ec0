// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_async_n),
    .Q       (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_async_n),
    .Q       (stage2)
  );

  // Hold the reset inactive in shift mode so that every flop shifts
  assign rst_n = stage2 | scan_mode;

endmodule
