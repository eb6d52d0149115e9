// One bit slice of the data switch, with its own copy of the plane selects.
module xbar_lane
  import altamaha_pkg::*;
#(
  parameter int WIDTH = LANE_W
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [NUM_PLANES-1:0][NUM_REQ-1:0] sel_d,
  input  logic [NUM_REQ-1:0][WIDTH-1:0]      in_bits,
  output logic [NUM_PLANES-1:0][WIDTH-1:0]   out_bits
);

  logic [NUM_PLANES-1:0][NUM_REQ-1:0] sel_q;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0] live;
  logic [NUM_PLANES-1:0][WIDTH-1:0]   pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_q <= '0;
    end else begin
      sel_q <= sel_d;
    end
  end

  // SELECT
  // Reset clears the output registers through the selects, one gate per
  // select instead of one per data bit.
  assign live = rst_n ? sel_q : '0;

  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      pick[p] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        pick[p] = pick[p] | (in_bits[r] & {WIDTH{live[p][r]}});
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    out_bits <= pick;
  end

endmodule
