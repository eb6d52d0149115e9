// Healthy plane of lowest load, ties broken in rotating order.
module ing_plane_pick
  import altamaha_pkg::*;
(
  input  logic [NUM_PLANES-1:0]        up,
  input  logic [NUM_PLANES*LOAD_W-1:0] load,
  input  logic [PLANE_W-1:0]           offset,
  output logic [PLANE_W-1:0]           plane,
  output logic                         found
);

  logic [PLANE_W-1:0]    rank [NUM_PLANES];
  logic [NUM_PLANES-1:0] win;

  // PAIRWISE RANKING
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      rank[p] = PLANE_W'(p) - offset;
    end
    for (int p = 0; p < NUM_PLANES; p++) begin
      win[p] = up[p];
      for (int q = 0; q < NUM_PLANES; q++) begin
        if (q != p) begin
          win[p] = win[p] && (!up[q]
                              || load[p*LOAD_W +: LOAD_W] < load[q*LOAD_W +: LOAD_W]
                              || (load[p*LOAD_W +: LOAD_W] == load[q*LOAD_W +: LOAD_W] && rank[p] < rank[q]));
        end
      end
    end
  end

  // ENCODE
  always_comb begin
    plane = '0;
    for (int p = 0; p < NUM_PLANES; p++) begin
      if (win[p]) begin
        plane = PLANE_W'(p);
      end
    end
  end

  assign found = |up;

endmodule
