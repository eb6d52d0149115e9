// AXI clock divider and the reset synchronizers of the quad.
module top_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic axi_channel_clear,  // AXI channel state at its reset value
  output logic axi_clk,
  output logic core_rst_n,         // rst_n released on clk
  output logic axi_rst_axi_n,      // axi_rst_n released on axi_clk
  output logic axi_rst_core_n,     // axi_rst_n asserted and released on clk
  output logic axi_phase
);

  logic core_rst_sync_n;  // core_rst_n asserted and released on clk
  logic divider_hold;
  logic phase;
  logic gate_enable;

  // RESET SYNCHRONIZERS
  reset_sync u_core_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // The divider's hold has no reset, so it takes the core reset through a
  // copy that changes only at clk edges.
  reset_sync_plain u_core_rst_clean_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync_plain u_axi_rst_core_sync (
    .clk         (clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_rst_core_n)
  );

  reset_sync u_axi_rst_sync (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_rst_axi_n)
  );

  // DIVIDER
  // Neither the hold nor the phase has a reset, and both may power up in any
  // state. The divider therefore stops only once the AXI channel state has
  // reached its reset value, and until then axi_clk edges clear it.
  always_ff @(posedge clk) begin
    divider_hold <= !core_rst_sync_n && !axi_rst_core_n && axi_channel_clear;
  end

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign axi_phase = phase;

  // AXI CLOCK GATE
  // test_mode holds the gate open, which clocks the AXI logic with clk in test.
  assign gate_enable = phase || test_mode;

  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
