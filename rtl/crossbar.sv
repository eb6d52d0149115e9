// Request queues, plane allocator and bit-sliced 8x4 data switch of the quad.
module crossbar
  import altamaha_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic [CHAINS-1:0]                            scan_in,
  output logic [CHAINS-1:0]                            scan_out,
  input  logic [NUM_REQ-1:0]                           req_push,
  input  logic [NUM_REQ-1:0][PLANE_W-1:0]              req_plane,
  input  logic [NUM_REQ-1:0][LEN_W-1:0]                req_len,
  input  logic [NUM_REQ-1:0]                           req_esc,
  input  logic [NUM_REQ-1:0][GROUP_W-1:0]              req_group,
  output logic [NUM_REQ-1:0]                           xb_grant,
  output logic [NUM_REQ-1:0]                           xb_reject,
  output logic [NUM_REQ-1:0]                           xb_take,
  input  logic [NUM_REQ-1:0][DATA_W-1:0]               in_data,
  input  logic [NUM_REQ-1:0][SB_W-1:0]                 in_sb,
  input  logic [NUM_PLANES-1:0]                        pln_ready,
  input  logic [NUM_PLANES-1:0][NUM_VCS-1:0]           pln_crd,
  input  logic [NUM_PLANES-1:0][QDEPTH_W-1:0]          pln_qdepth,
  output logic [NUM_REQ-1:0][1:0][PLANE_W-1:0]         hq_plane,
  output logic [NUM_REQ-1:0][1:0][GROUP_W-1:0]         hq_group,
  input  logic [NUM_REQ-1:0][1:0]                      hq_up,
  output logic [NUM_PLANES-1:0]                        out_vld,
  output logic [NUM_PLANES-1:0]                        out_vc,
  output logic [NUM_PLANES-1:0][DATA_W-1:0]            out_data,
  output logic [NUM_PLANES-1:0][SB_W-1:0]              out_sb,
  output logic [LANES-1:0][NUM_PLANES-1:0][LOAD_W-1:0] plane_load
);

  // With one read path per VC the path index is the VC.
  localparam bit PATH_IS_VC = READ_PATHS == NUM_VCS;

  logic [NUM_REQ-1:0]                 head_vld;
  logic [NUM_REQ-1:0]                 head_ok;
  logic [NUM_REQ-1:0][PLANE_W-1:0]    head_plane;
  logic [NUM_REQ-1:0][LEN_W-1:0]      head_len;
  logic [NUM_REQ-1:0]                 head_vc;
  logic [NUM_REQ-1:0]                 next_vld;
  logic [NUM_REQ-1:0][PLANE_W-1:0]    next_plane;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0] crd_ok;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0] grant;
  logic [NUM_REQ-1:0]                 pop;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0] sel_d;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0] sel_q;
  logic [NUM_REQ-1:0]                 grant_next;
  logic [NUM_REQ-1:0]                 reject_next;
  logic [NUM_REQ-1:0]                 take_next;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // REQUEST QUEUES
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_queue
    xbar_queue #(
      .VC_FIXED (PATH_IS_VC),
      .VC_VALUE (1'(r % READ_PATHS))
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .check_plane (hq_plane[r]),
      .check_group (hq_group[r]),
      .check_up    (hq_up[r]),
      .push        (req_push[r]),
      .push_plane  (req_plane[r]),
      .push_len    (req_len[r]),
      .push_esc    (req_esc[r]),
      .push_group  (req_group[r]),
      .pop         (pop[r]),
      .head_vld    (head_vld[r]),
      .head_ok     (head_ok[r]),
      .head_plane  (head_plane[r]),
      .head_len    (head_len[r]),
      .head_esc    (head_vc[r]),
      .next_vld    (next_vld[r]),
      .next_plane  (next_plane[r])
    );
  end

  // CREDITS
  xbar_credit u_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .pln_ready  (pln_ready),
    .pln_crd    (pln_crd),
    .head_plane (head_plane),
    .head_len   (head_len),
    .head_vc    (head_vc),
    .grant      (grant),
    .crd_ok     (crd_ok)
  );

  // ALLOCATOR
  xbar_alloc u_alloc (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_vld   (head_vld),
    .head_ok    (head_ok),
    .head_plane (head_plane),
    .head_len   (head_len),
    .head_vc    (head_vc),
    .crd_ok     (crd_ok),
    .pln_ready  (pln_ready),
    .grant      (grant),
    .pop        (pop),
    .sel_d      (sel_d),
    .sel_q      (sel_q),
    .granted    (grant_next),
    .reject     (reject_next),
    .take_d     (take_next),
    .out_vld    (out_vld),
    .out_vc     (out_vc)
  );

  // GRANT RETURN
  // Each port's grant, reject and take leave from registers in the port's own
  // lane band, beside its ingress, so the return wire only crosses the spine.
  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_return
    xbar_return u_return (
      .clk      (clk),
      .rst_n    (rst_n),
      .grant_d  (grant_next[n*READ_PATHS +: READ_PATHS]),
      .reject_d (reject_next[n*READ_PATHS +: READ_PATHS]),
      .take_d   (take_next[n*READ_PATHS +: READ_PATHS]),
      .grant_q  (xb_grant[n*READ_PATHS +: READ_PATHS]),
      .reject_q (xb_reject[n*READ_PATHS +: READ_PATHS]),
      .take_q   (xb_take[n*READ_PATHS +: READ_PATHS])
    );
  end

  // LOAD FIGURE
  xbar_load u_load (
    .clk        (clk),
    .rst_n      (rst_n),
    .sel        (sel_q),
    .head_vld   (head_vld),
    .head_plane (head_plane),
    .next_vld   (next_vld),
    .next_plane (next_plane),
    .pln_qdepth (pln_qdepth),
    .plane_load (plane_load)
  );

  // DATA LANES
  // The per-lane select registers, the band copies of the load figure and the
  // band reject registers are duplicates by design. Synthesis must keep them, because a flattened
  // netlist otherwise merges each set back into one register.
  for (genvar g = 0; g < LANES; g++) begin : g_lane
    logic [NUM_REQ-1:0][LANE_W-1:0]    lane_in;
    logic [NUM_PLANES-1:0][LANE_W-1:0] lane_out;

    for (genvar r = 0; r < NUM_REQ; r++) begin : g_in
      assign lane_in[r] = in_data[r][g*LANE_W +: LANE_W];
    end

    for (genvar p = 0; p < NUM_PLANES; p++) begin : g_out
      assign out_data[p][g*LANE_W +: LANE_W] = lane_out[p];
    end

    xbar_lane #(
      .WIDTH (LANE_W)
    ) u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .sel_d    (sel_d),
      .in_bits  (lane_in),
      .out_bits (lane_out)
    );
  end

  // SIDEBAND SLICE
  xbar_lane #(
    .WIDTH (SB_W)
  ) u_lane_sb (
    .clk      (clk),
    .rst_n    (rst_n),
    .sel_d    (sel_d),
    .in_bits  (in_sb),
    .out_bits (out_sb)
  );

endmodule
