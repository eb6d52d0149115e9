// Flow table storage in one single-port 256x32 SRAM.
module flow_ram (
  input  logic        clk,
  input  logic        en,
  input  logic        wr,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_ram (
    .clk    (clk),
    .ce_in  (en),
    .we_in  (wr),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
