// Single read path shared by both VCs, switched at packet boundaries.
module ing_merge
  import altamaha_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         esc_push_want,
  output logic [NUM_VCS-1:0]           push_ok,
  input  logic [NUM_VCS-1:0]           vc_push,
  input  logic [NUM_VCS*PLANE_W-1:0]   vc_plane,
  input  logic [NUM_VCS*LEN_W-1:0]     vc_len,
  input  logic [NUM_VCS*GROUP_W-1:0]   vc_group,
  input  logic [NUM_VCS-1:0]           chk_want,
  output logic [NUM_VCS-1:0]           chk_ok,
  input  logic [NUM_VCS*GROUP_W-1:0]   vc_chk_group,
  input  logic [NUM_VCS*DATA_W-1:0]    vc_launch_data,
  input  logic [NUM_VCS*SB_W-1:0]      vc_launch_sb,
  input  logic                         xb_grant,
  input  logic                         xb_reject,
  input  logic                         xb_take,
  output logic [NUM_VCS-1:0]           vc_grant,
  output logic [NUM_VCS-1:0]           vc_reject,
  output logic [NUM_VCS-1:0]           vc_take,
  output logic                         req_push,
  output logic [PLANE_W-1:0]           req_plane,
  output logic [LEN_W-1:0]             req_len,
  output logic                         req_esc,
  output logic [GROUP_W-1:0]           req_group,
  output logic [GROUP_W-1:0]           chk_group,
  output logic [DATA_W-1:0]            launch_data,
  output logic [SB_W-1:0]              launch_sb
);

  logic [1:0]  queued;        // requests on the path neither granted nor rejected
  logic [1:0]  q_vc;
  logic [1:0]  q_short;
  logic        resolved;
  logic [1:0]  fifo_left;
  logic [1:0]  after;
  logic        rem_short;
  logic        allowed;
  logic        owner;
  logic        take_vc;
  logic        chk_owner;
  logic        visible_short;

  // REQUEST ORDER
  // Both VC units keep their own request registers; at most one pushes per
  // cycle, so the path's request is the OR of the two.
  assign req_push      = |vc_push;
  assign req_esc       = vc_push[1];
  assign req_plane     = vc_push[1] ? vc_plane[PLANE_W +: PLANE_W] : vc_plane[0 +: PLANE_W];
  assign req_len       = vc_push[1] ? vc_len[LEN_W +: LEN_W] : vc_len[0 +: LEN_W];
  assign req_group     = vc_push[1] ? vc_group[GROUP_W +: GROUP_W] : vc_group[0 +: GROUP_W];
  assign visible_short = req_len == LEN_W'(MIN_LEN);

  assign resolved  = xb_grant || xb_reject;
  assign fifo_left = queued - 2'(resolved);
  assign after     = fifo_left + 2'(req_push);
  assign rem_short = fifo_left == 2'd1 ? (resolved ? q_short[1] : q_short[0]) : visible_short;
  assign allowed   = after == 2'd0 || (after == 2'd1 && rem_short);

  assign push_ok[1] = allowed;
  assign push_ok[0] = allowed && !esc_push_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= after;
    end
  end

  always_ff @(posedge clk) begin
    if (resolved) begin
      q_vc[0]    <= q_vc[1];
      q_short[0] <= q_short[1];
    end
    if (req_push) begin
      q_vc[fifo_left[0]]    <= vc_push[1];
      q_short[fifo_left[0]] <= visible_short;
    end
  end

  // GRANT ROUTING
  assign take_vc   = xb_grant ? q_vc[0] : owner;
  assign vc_grant  = {xb_grant && q_vc[0], xb_grant && !q_vc[0]};
  assign vc_reject = {xb_reject && q_vc[0], xb_reject && !q_vc[0]};
  assign vc_take   = {xb_take && take_vc, xb_take && !take_vc};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
    end else if (xb_grant) begin
      owner <= q_vc[0];
    end
  end

  assign launch_data = take_vc ? vc_launch_data[DATA_W +: DATA_W] : vc_launch_data[0 +: DATA_W];
  assign launch_sb   = take_vc ? vc_launch_sb[SB_W +: SB_W] : vc_launch_sb[0 +: SB_W];

  // SHARED FRONT LOOKUP
  assign chk_ok[1] = 1'b1;
  assign chk_ok[0] = !chk_want[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_owner <= 1'b0;
    end else if (|chk_want) begin
      chk_owner <= chk_want[1];
    end
  end

  assign chk_group = chk_owner ? vc_chk_group[GROUP_W +: GROUP_W] : vc_chk_group[0 +: GROUP_W];

endmodule
