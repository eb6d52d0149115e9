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
  output logic [NUM_VCS-1:0]           vc_withdraw,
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
  logic       withdraw;      // an escape push displaces the second adaptive request
  logic [1:0] xq_count_d;
  logic [1:0] xq_vc_d;

  // OPEN REQUESTS
  logic [1:0] open_count [NUM_VCS];  // requests neither granted, rejected nor withdrawn
  logic [1:0] open_short [NUM_VCS];  // two-flit packets, oldest first
  logic [1:0] open_left  [NUM_VCS];
  logic [1:0] open_after [NUM_VCS];
  logic [1:0] short_after [NUM_VCS];
  logic [2:0] open_total;
  logic       push_short;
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
  assign jump       = push_d && esc_d && xq_left != 2'd0 && !xq_vc_left[0];
  assign withdraw   = jump && xq_left == 2'd2;

  always_comb begin
    xq_vc_d    = xq_vc_left;
    xq_count_d = xq_left + 2'(push_d) - 2'(withdraw);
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
  // Each VC keeps at most two open requests, and a second one needs a
  // two-flit packet ahead of it, as in a path of its own. An adaptive request
  // never takes a place that would leave no room in the queue. An escape
  // request may always join while the escape VC has none open: if it then
  // finds two adaptive requests waiting in the crossbar queue, it takes the
  // head and the second adaptive request is withdrawn and requested again
  // later. An adaptive packet that waits for plane credits therefore never
  // holds up the escape VC.
  assign push_short = req_len == LEN_W'(MIN_LEN);

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_open
    logic res_here;
    logic push_here;

    assign res_here  = resolved && res_vc == 1'(v);
    assign push_here = req_push && req_esc == 1'(v);
    assign open_left[v]  = open_count[v] - 2'(res_here) - 2'(v == 0 && withdraw);
    assign open_after[v] = open_left[v] + 2'(push_here);

    always_comb begin
      short_after[v] = open_short[v];
      if (res_here) begin
        short_after[v][0] = open_short[v][1];
      end
      if (push_here) begin
        short_after[v][open_left[v][0]] = push_short;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_count[v] <= '0;
      end else begin
        open_count[v] <= open_after[v];
      end
    end

    always_ff @(posedge clk) begin
      open_short[v] <= short_after[v];
    end
  end

  assign open_total = 3'(open_after[0]) + 3'(open_after[1]);
  assign vc_ok[0] = open_total == 3'd0 || (open_total == 3'd1 && (open_after[0] == 2'd0 || short_after[0][0]));
  assign vc_ok[1] = (open_total <= 3'd1 && (open_after[1] == 2'd0 || short_after[1][0]))
                 || (open_after[0] == 2'd2 && open_after[1] == 2'd0);

  assign push_ok[1] = vc_ok[1];
  assign push_ok[0] = vc_ok[0] && !(esc_push_want && vc_ok[1]);

  assign vc_withdraw = {1'b0, withdraw};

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
      assert (!(resolved && open_count[res_vc] == 2'd0));
      assert (!(withdraw && open_count[0] != 2'd2));
      assert (open_after[0] <= 2'd2 && open_after[1] <= 2'd2);
      assert (!(push_d && !jump && xq_left == 2'd2));
      assert (!(&vc_push));
    end
  end

endmodule
