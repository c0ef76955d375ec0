// Reset synchronizer
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage_d;
  logic stage_reset_n;

  // Assert at once through the clear pins, or at a clock edge through the data input so
  // that the registers behind the output only ever change just after an edge
  assign stage_d       = SYNC_ASSERT ? rst_async_n : 1'b1;
  assign stage_reset_n = SYNC_ASSERT ? 1'b1 : rst_async_n;

  sg13g2_dfrbpq_1 u_stage1 (
    .CLK     (clk),
    .D       (stage_d),
    .RESET_B (stage_reset_n),
    .Q       (stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (stage_reset_n),
    .Q       (stage2)
  );

  // Hold the reset inactive in shift mode so that every flop shifts
  assign rst_n = stage2 | scan_mode;

endmodule
