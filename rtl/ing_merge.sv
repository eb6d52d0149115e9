// Single read path shared by both VCs, with its own request, lookup and launch registers.
module ing_merge
  import altamaha_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // FRONT CHECKS
  input  logic [NUM_VCS-1:0]           chk_want,
  output logic [NUM_VCS-1:0]           chk_ok,
  input  logic [NUM_VCS*GROUP_W-1:0]   vc_chk_group,
  output logic [GROUP_W-1:0]           chk_group,

  // REQUESTS
  input  logic                         esc_push_want,
  output logic [NUM_VCS-1:0]           push_ok,
  input  logic [NUM_VCS-1:0]           vc_push,
  input  logic [NUM_VCS*PLANE_W-1:0]   vc_plane,
  input  logic [NUM_VCS*LEN_W-1:0]     vc_len,
  input  logic [NUM_VCS*GROUP_W-1:0]   vc_group,
  output logic                         req_push,
  output logic [PLANE_W-1:0]           req_plane,
  output logic [LEN_W-1:0]             req_len,
  output logic                         req_esc,
  output logic [GROUP_W-1:0]           req_group,

  // GRANTS AND LAUNCH
  input  logic                         xb_grant,
  input  logic                         xb_reject,
  input  logic                         xb_take,
  output logic [NUM_VCS-1:0]           vc_grant,
  output logic [NUM_VCS-1:0]           vc_reject,
  output logic [NUM_VCS-1:0]           vc_take,
  input  logic [NUM_VCS*DATA_W-1:0]    vc_stage_data,
  input  logic [NUM_VCS*SB_W-1:0]      vc_stage_sb,
  output logic [DATA_W-1:0]            launch_data,
  output logic [SB_W-1:0]              launch_sb
);

  // CROSSBAR QUEUE COPY
  logic [1:0] xq_count;      // entries of the requester's queue in the previous cycle
  logic [1:0] xq_vc;         // their VCs, head first
  logic       push_d;
  logic       esc_d;
  logic       resolved;
  logic       res_vc;
  logic [1:0] xq_left;
  logic [1:0] xq_vc_left;
  logic       jump;
  logic [1:0] xq_count_d;
  logic [1:0] xq_vc_d;

  // OPEN REQUESTS
  logic [1:0] open_count;    // requests neither granted nor rejected
  logic [1:0] open_vc;
  logic [1:0] open_short;
  logic       drop_second;
  logic       first_vc;
  logic       first_short;
  logic [1:0] open_left;
  logic [1:0] open_after;
  logic       push_short;
  logic       rem_vc;
  logic       rem_short;
  logic       same_ok;
  logic [1:0] vc_ok;

  // LAUNCH
  logic       owner;
  logic       take_vc;
  logic       more;
  logic       sel;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_push <= 1'b0;
    end else begin
      req_push <= |vc_push;
    end
  end

  always_ff @(posedge clk) begin
    if (|vc_push) begin
      req_esc   <= vc_push[1];
      req_plane <= vc_push[1] ? vc_plane[PLANE_W +: PLANE_W] : vc_plane[0 +: PLANE_W];
      req_len   <= vc_push[1] ? vc_len[LEN_W +: LEN_W] : vc_len[0 +: LEN_W];
      req_group <= vc_push[1] ? vc_group[GROUP_W +: GROUP_W] : vc_group[0 +: GROUP_W];
    end
  end

  // FRONT LOOKUP
  assign chk_ok[1] = 1'b1;
  assign chk_ok[0] = !chk_want[1];

  always_ff @(posedge clk) begin
    if (|chk_want) begin
      chk_group <= chk_want[1] ? vc_chk_group[GROUP_W +: GROUP_W] : vc_chk_group[0 +: GROUP_W];
    end
  end

  // CROSSBAR QUEUE COPY
  // The queue in the crossbar is rebuilt one cycle late from the pushes and
  // the answers. A grant or reject always belongs to the head of the copy,
  // and the head after this cycle's update is the packet the crossbar can
  // grant now.
  assign resolved   = xb_grant || xb_reject;
  assign res_vc     = xq_vc[0];
  assign xq_left    = xq_count - 2'(resolved);
  assign xq_vc_left = resolved ? {1'b0, xq_vc[1]} : xq_vc;
  assign jump       = push_d && esc_d && !resolved && xq_count != 2'd0 && !xq_vc[0];

  always_comb begin
    xq_vc_d    = xq_vc_left;
    xq_count_d = xq_left + 2'(push_d);
    if (push_d) begin
      if (jump) begin
        xq_vc_d = {xq_vc_left[0], 1'b1};
      end else begin
        xq_vc_d[xq_left[0]] = esc_d;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xq_count <= '0;
      xq_vc    <= '0;
      push_d   <= 1'b0;
      esc_d    <= 1'b0;
    end else begin
      xq_count <= xq_count_d;
      xq_vc    <= xq_vc_d;
      push_d   <= req_push;
      esc_d    <= req_esc;
    end
  end

  // OPEN REQUESTS
  // At most two requests are open. A second one of the same VC needs a
  // two-flit packet ahead of it, as in a path of its own. One of the other VC
  // may always join, so an escape packet can pass an adaptive one that waits
  // for plane credits.
  assign drop_second = resolved && open_count == 2'd2 && open_vc[0] != res_vc;
  assign first_vc    = resolved && !drop_second ? open_vc[1] : open_vc[0];
  assign first_short = resolved && !drop_second ? open_short[1] : open_short[0];
  assign open_left   = open_count - 2'(resolved);
  assign open_after  = open_left + 2'(req_push);
  assign push_short  = req_len == LEN_W'(MIN_LEN);
  assign rem_vc      = open_left == 2'd1 ? first_vc : req_esc;
  assign rem_short   = open_left == 2'd1 ? first_short : push_short;

  assign same_ok  = open_after == 2'd0 || (open_after == 2'd1 && rem_short);
  assign vc_ok[0] = same_ok || (open_after == 2'd1 && rem_vc);
  assign vc_ok[1] = same_ok || (open_after == 2'd1 && !rem_vc);

  assign push_ok[1] = vc_ok[1];
  assign push_ok[0] = vc_ok[0] && !(esc_push_want && vc_ok[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else begin
      open_count <= open_after;
    end
  end

  always_ff @(posedge clk) begin
    if (open_left == 2'd0) begin
      open_vc[0]    <= req_esc;
      open_short[0] <= push_short;
    end else begin
      open_vc[0]    <= first_vc;
      open_short[0] <= first_short;
    end
    if (open_left != 2'd2) begin
      open_vc[1]    <= req_esc;
      open_short[1] <= push_short;
    end
  end

  // GRANT ROUTING
  assign vc_grant  = {xb_grant && res_vc, xb_grant && !res_vc};
  assign vc_reject = {xb_reject && res_vc, xb_reject && !res_vc};
  assign take_vc   = xb_grant ? res_vc : owner;
  assign vc_take   = {xb_take && take_vc, xb_take && !take_vc};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= 1'b0;
    end else if (xb_grant) begin
      owner <= res_vc;
    end
  end

  // LAUNCH REGISTER
  // The register copies the front of one VC's launch stage. While a packet
  // streams it follows that VC. Otherwise it shows the VC at the head of the
  // crossbar queue, because a grant made now starts taking next cycle.
  assign more = xb_take && !launch_sb[SB_TAIL];
  assign sel  = more ? take_vc : xq_vc_d[0];

  always_ff @(posedge clk) begin
    launch_data <= sel ? vc_stage_data[DATA_W +: DATA_W] : vc_stage_data[0 +: DATA_W];
    launch_sb   <= sel ? vc_stage_sb[SB_W +: SB_W] : vc_stage_sb[0 +: SB_W];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(resolved && xq_count == 2'd0));
      assert (!(resolved && open_count == 2'd0));
      assert (!(req_push && open_left == 2'd2));
      assert (!(push_d && xq_left == 2'd2));
      assert (!(&vc_push));
    end
  end

endmodule
