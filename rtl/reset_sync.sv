// Reset synchronizers: release, and for reset_sync_plain also assertion, after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1_qn;  // high while the first stage holds reset

  // STAGES
  // The kit cell only has an inverting output. RESETN clears the first stage
  // (QN high) and SETN sets the second (QN low), so the chain needs no inverter.
  DFFASRHQNx1_ASAP7_75t_R u_sync_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (sync_rst_n)
  );

endmodule
