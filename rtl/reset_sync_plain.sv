// Reset synchronizer with clocked assertion and release.
module reset_sync_plain (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_qn;  // inverse of the first stage

  // STAGES
  // Plain flops, so the output never changes between clock edges. The two
  // inverting outputs cancel.
  DFFHQNx1_ASAP7_75t_R u_sync_stage1 (
    .CLK (clk),
    .D   (async_rst_n),
    .QN  (stage1_qn)
  );

  DFFHQNx1_ASAP7_75t_R u_sync_stage2 (
    .CLK (clk),
    .D   (stage1_qn),
    .QN  (sync_rst_n)
  );

endmodule
