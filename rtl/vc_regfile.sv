// One 64x64 two-port register file of a VC buffer.
module vc_regfile (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  fakeregfile_64x64 u_rf (
    .rclk     (clk),
    .wclk     (clk),
    .wen_in   (wr_en),
    .ren_in   (rd_en),
    .raddr_in (rd_addr),
    .waddr_in (wr_addr),
    .wdata_in (wr_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(rd_data)
  );

  // CHECKS
  // A slot is read only after the edge that wrote it.
  always_ff @(posedge clk) begin
    assert (!(wr_en && rd_en && wr_addr == rd_addr));
  end

endmodule
