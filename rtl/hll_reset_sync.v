// Reset synchronizer
module hll_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire sync_n
);

  wire pending;

  // Hold pending high while rst_n is low, then clear it on the first edge
  // after release. The cell stores the complement of D on QN.
  DFFASRHQNx1_ASAP7_75t_L u_stage_0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (pending)
  );

  // Drive sync_n low while rst_n is low, then follow the inverted pending flag
  DFFASRHQNx1_ASAP7_75t_L u_stage_1 (
    .CLK    (clk),
    .D      (pending),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (sync_n)
  );

endmodule
