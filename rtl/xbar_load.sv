// Plane load figure, registered once for every lane band.
module xbar_load
  import altamaha_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [NUM_PLANES-1:0][NUM_REQ-1:0]           sel,
  input  logic [NUM_REQ-1:0]                           head_vld,
  input  logic [NUM_REQ-1:0][PLANE_W-1:0]              head_plane,
  input  logic [NUM_REQ-1:0]                           next_vld,
  input  logic [NUM_REQ-1:0][PLANE_W-1:0]              next_plane,
  input  logic [NUM_PLANES-1:0][QDEPTH_W-1:0]          pln_qdepth,
  output logic [LANES-1:0][NUM_PLANES-1:0][LOAD_W-1:0] plane_load
);

  logic [NUM_PLANES-1:0][NUM_REQ-1:0] holds;
  logic [NUM_PLANES-1:0][HOLD_W-1:0]  holders;

  // HOLDERS
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      holders[p] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        holds[p][r] = sel[p][r]
                    | (head_vld[r] & (head_plane[r] == PLANE_W'(p)))
                    | (next_vld[r] & (next_plane[r] == PLANE_W'(p)));
        holders[p]  = holders[p] + HOLD_W'(holds[p][r]);
      end
    end
  end

  // BAND COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_load <= '0;
    end else begin
      for (int g = 0; g < LANES; g++) begin
        for (int p = 0; p < NUM_PLANES; p++) begin
          plane_load[g][p] <= {holders[p], pln_qdepth[p]};
        end
      end
    end
  end

endmodule
