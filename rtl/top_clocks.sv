// AXI clock divider and the reset synchronizers of the quad.
module top_clocks (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  output logic axi_clk,
  output logic core_rst_n,      // rst_n released on clk
  output logic axi_rst_axi_n,   // axi_rst_n released on axi_clk
  output logic axi_rst_core_n,  // axi_rst_n released on clk
  output logic axi_phase
);

  logic divider_hold;
  logic phase;
  logic gate_enable;

  // RESET SYNCHRONIZERS
  reset_sync u_core_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_axi_rst_core_sync (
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
  // The hold takes effect one edge late on purpose. Whatever the phase, at
  // least one axi_clk edge then reaches the AXI logic while its reset is
  // asserted, so its outputs are cleared before the clock stops.
  always_ff @(posedge clk) begin
    divider_hold <= !core_rst_n && !axi_rst_core_n;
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
