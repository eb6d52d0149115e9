// Register load and memory write enabled by an asynchronously asserted reset copy.
module reset_domain_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        write,
  input  logic [7:0]  write_data,
  output logic [7:0]  setting,
  output logic [31:0] stored
);

  logic cfg_rst_sync_n;
  logic [7:0] count;

  reset_sync u_cfg_rst_sync (
    .clk         (clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_rst_sync_n)
  );

  // SETTING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setting <= '0;
    end else if (write && cfg_rst_sync_n) begin
      setting <= write_data;
    end
  end

  // COUNTER
  // The check accepts this one because the copy that gates it also clears it.
  always_ff @(posedge clk) begin
    if (!cfg_rst_sync_n) begin
      count <= '0;
    end else if (write) begin
      count <= count + 8'd1;
    end
  end

  // STORE
  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (write && cfg_rst_sync_n),
    .addr_in (count),
    .wd_in   ({24'd0, write_data}),
    .rd_out  (stored)
  );

endmodule
