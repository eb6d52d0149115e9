// Grant, reject and take registers of one port's requesters, kept in the port's lane band.
module xbar_return
  import altamaha_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [READ_PATHS-1:0] grant_d,
  input  logic [READ_PATHS-1:0] reject_d,
  input  logic [READ_PATHS-1:0] take_d,
  output logic [READ_PATHS-1:0] grant_q,
  output logic [READ_PATHS-1:0] reject_q,
  output logic [READ_PATHS-1:0] take_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q  <= '0;
      reject_q <= '0;
      take_q   <= '0;
    end else begin
      grant_q  <= grant_d;
      reject_q <= reject_d;
      take_q   <= take_d;
    end
  end

endmodule
