// Plane side registers of the quad: credit and depth inputs, output stage.
module top_plane_io
  import altamaha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ready_all,  // AND of the ingress lnk_rdy
  output logic [NUM_PLANES-1:0] pln_rdy,  // one register per plane, beside its pins

  // FROM THE PLANES
  input  logic [NUM_PLANES*2-1:0]        pln_crd_in,
  input  logic [NUM_PLANES-1:0]          pln_receiver_rdy,
  input  logic [NUM_PLANES*QDEPTH_W-1:0] pln_qdepth_in,

  // TO THE CROSSBAR
  output logic [NUM_PLANES-1:0]          plane_ready,
  output logic [NUM_PLANES*2-1:0]        crd,
  output logic [NUM_PLANES*QDEPTH_W-1:0] qdepth,

  // FROM THE CROSSBAR
  input  logic [NUM_PLANES-1:0]        out_vld,
  input  logic [NUM_PLANES-1:0]        out_vc,
  input  logic [NUM_PLANES*DATA_W-1:0] out_data,
  input  logic [NUM_PLANES*SB_W-1:0]   out_sb,

  // OUTPUT STAGE
  output logic [NUM_PLANES-1:0]        pln_vld,
  output logic [NUM_PLANES-1:0]        pln_vc,
  output logic [NUM_PLANES*DATA_W-1:0] pln_data,
  output logic [NUM_PLANES*SB_W-1:0]   pln_sb,
  output logic [NUM_PLANES-1:0]        evt_pkt_out  // head flit entered the stage
);

  // READY
  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pln_rdy[p] <= 1'b0;
      end else begin
        pln_rdy[p] <= ready_all;
      end
    end
  end

  // CREDIT INPUTS
  // A plane's credits count only while both ends are out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_ready <= '0;
      crd <= '0;
    end else begin
      plane_ready <= pln_receiver_rdy;
      for (int p = 0; p < NUM_PLANES; p++) begin
        crd[2*p +: 2] <= pln_crd_in[2*p +: 2] & {2{pln_rdy[p] && pln_receiver_rdy[p]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    qdepth <= pln_qdepth_in;
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pln_vld <= '0;
      evt_pkt_out <= '0;
    end else begin
      pln_vld <= out_vld;
      for (int p = 0; p < NUM_PLANES; p++) begin
        evt_pkt_out[p] <= out_vld[p] && out_sb[SB_W*p + SB_HEAD];
      end
    end
  end

  always_ff @(posedge clk) begin
    pln_vc <= out_vc;
    pln_data <= out_data;
    pln_sb <= out_sb;
  end

endmodule
