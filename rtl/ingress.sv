// Ingress of one link port: receive, buffer, plane choice and launch.
module ingress
  import altamaha_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [CHAINS-1:0]              scan_in,
  output logic [CHAINS-1:0]              scan_out,
  input  logic [1:0]                     port_id,
  input  logic                           lnk_vld,
  input  logic                           lnk_vc,
  input  logic [DATA_W-1:0]              lnk_data,
  input  logic [SB_W-1:0]                lnk_sb,
  output logic [NUM_VCS-1:0]             lnk_crd,
  output logic                           lnk_rdy,
  input  logic                           lnk_sender_rdy,
  input  logic [31:0]                    cfg_hash_seed,
  input  logic [GAP_W-1:0]               cfg_idle_gap,
  input  logic [15:0]                    cfg_timer_div,
  input  logic                           inj_arm,
  input  logic                           inj_vc,
  input  logic [2:0]                     inj_word,
  input  logic [5:0]                     inj_bit_a,
  input  logic [5:0]                     inj_bit_b,
  input  logic                           inj_double,
  input  logic [3:0]                     inj_skip,
  output logic                           inj_done,
  output logic [LOOKUPS*GROUP_W-1:0]     hl_group,
  input  logic [LOOKUPS*NUM_PLANES-1:0]  hl_up,
  input  logic [NUM_PLANES*LOAD_W-1:0]   plane_load,
  output logic [READ_PATHS-1:0]          req_push,
  output logic [READ_PATHS*PLANE_W-1:0]  req_plane,
  output logic [READ_PATHS*LEN_W-1:0]    req_len,
  output logic [READ_PATHS-1:0]          req_esc,
  output logic [READ_PATHS*GROUP_W-1:0]  req_group,
  input  logic [READ_PATHS-1:0]          xb_grant,
  input  logic [READ_PATHS-1:0]          xb_reject,
  input  logic [READ_PATHS-1:0]          xb_take,
  output logic [READ_PATHS*DATA_W-1:0]   launch_data,
  output logic [READ_PATHS*SB_W-1:0]     launch_sb,
  output logic                           evt_pkt_in,
  output logic                           evt_collision,
  output logic [1:0]                     evt_link_err,
  output logic [1:0]                     evt_drop,
  output logic [1:0]                     evt_ecc_corr,
  output logic [1:0]                     evt_ecc_uncorr
);

  // The scan ports are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  logic                          ready;
  logic [NUM_PLANES*LOAD_W-1:0]  plane_load_q;   // load figure, one more cycle of age

  // CONFIGURATION COPIES
  // The register file sits in the top's south strip, up to 300 um away. Every
  // setting is copied into a local register, so the top's wire ends at a flop
  // and no setting reaches the datapath in the cycle it leaves the register
  // file. The copies follow within a cycle, also during reset.
  logic [31:0]      hash_seed_q;
  logic [GAP_W-1:0] idle_gap_q;
  logic [15:0]      timer_div_q;
  logic             inj_arm_q;
  logic             inj_vc_q;
  logic [2:0]       inj_word_q;
  logic [5:0]       inj_bit_a_q;
  logic [5:0]       inj_bit_b_q;
  logic             inj_double_q;
  logic [3:0]       inj_skip_q;

  always_ff @(posedge clk) begin
    hash_seed_q  <= cfg_hash_seed;
    idle_gap_q   <= cfg_idle_gap;
    timer_div_q  <= cfg_timer_div;
    inj_arm_q    <= inj_arm;
    inj_vc_q     <= inj_vc;
    inj_word_q   <= inj_word;
    inj_bit_a_q  <= inj_bit_a;
    inj_bit_b_q  <= inj_bit_b;
    inj_double_q <= inj_double;
    inj_skip_q   <= inj_skip;
  end
  logic [DATA_W-1:0]             rx_data;
  logic [SB_W-1:0]               rx_sb;
  logic                          rx_vc;
  logic                          acc_vld;
  logic                          acc_head;
  logic                          cut_vld;
  logic                          cut_vc;
  logic [LEN_W-1:0]              cut_count;
  logic                          disc_credit;
  logic [1:0]                    link_err;
  logic [5*LANE_W-1:0]           wr_words;
  logic [NUM_VCS-1:0]            ram_write;
  logic [NUM_VCS*5-1:0]          head_index;
  logic [NUM_VCS-1:0]            desc_full;
  logic [BUF_AW:0]               held [NUM_VCS];
  logic                          dec_vld;
  logic                          dec_vc;
  logic [4:0]                    dec_index;
  logic [PLANE_W-1:0]            dec_plane;
  logic                          dec_drop;
  logic                          collision;
  logic [TS_W-1:0]               now;
  logic                          ck_valid;
  logic                          wb_lost;
  logic [TS_W-1:0]               ck_age;
  logic [NUM_VCS-1:0]            chk_want;
  logic [NUM_VCS-1:0]            chk_ok;
  logic [NUM_VCS*GROUP_W-1:0]    vc_chk_group;
  logic [NUM_VCS*NUM_PLANES-1:0] chk_up;
  logic [NUM_VCS-1:0]            push_want;
  logic [NUM_VCS-1:0]            push_ok;
  logic [NUM_VCS-1:0]            vc_push;
  logic [NUM_VCS*PLANE_W-1:0]    vc_plane;
  logic [NUM_VCS*LEN_W-1:0]      vc_len;
  logic [NUM_VCS*GROUP_W-1:0]    vc_group;
  logic [NUM_VCS-1:0]            vc_grant;
  logic [NUM_VCS-1:0]            vc_reject;
  logic [NUM_VCS-1:0]            vc_withdraw;
  logic [NUM_VCS-1:0]            vc_take;
  logic [NUM_VCS*DATA_W-1:0]     vc_launch_data;
  logic [NUM_VCS*SB_W-1:0]       vc_launch_sb;
  logic [NUM_VCS*DATA_W-1:0]     vc_stage_data;
  logic [NUM_VCS*SB_W-1:0]       vc_stage_sb;
  logic [NUM_VCS-1:0]            crd_free;
  logic [NUM_VCS-1:0]            drop_first;
  logic [NUM_VCS-1:0]            drop_refresh;
  logic [NUM_VCS-1:0]            ecc_corr;
  logic [NUM_VCS-1:0]            ecc_uncorr;

  logic                          sender_up;
  logic [NUM_VCS*(BUF_AW+1)-1:0] reclaim;

  assign lnk_rdy = ready;

  // RECEIVE
  ing_rx u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .ready      (ready),
    .lnk_sender_rdy(lnk_sender_rdy),
    .lnk_vld    (lnk_vld),
    .lnk_vc     (lnk_vc),
    .lnk_data   (lnk_data),
    .lnk_sb     (lnk_sb),
    .lnk_crd    (lnk_crd),
    .esc_held   (held[1]),
    .desc_full  (desc_full),
    .rx_data    (rx_data),
    .rx_sb      (rx_sb),
    .rx_vc      (rx_vc),
    .acc_vld    (acc_vld),
    .acc_head   (acc_head),
    .cut_vld    (cut_vld),
    .cut_vc     (cut_vc),
    .cut_count  (cut_count),
    .disc_credit(disc_credit),
    .link_err   (link_err),
    .sender_up  (sender_up),
    .reclaim    (reclaim)
  );

  ing_credit u_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .ready    (ready),
    .sender_up(sender_up),
    .reclaim  (reclaim),
    .freed    (crd_free),
    .discarded({disc_credit && rx_vc, disc_credit && !rx_vc}),
    .lnk_crd  (lnk_crd)
  );

  ing_wrdata u_wrdata (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_data   (rx_data),
    .rx_sb     (rx_sb),
    .rx_vc     (rx_vc),
    .ram_write (ram_write),
    .inj_arm   (inj_arm_q),
    .inj_vc    (inj_vc_q),
    .inj_word  (inj_word_q),
    .inj_bit_a (inj_bit_a_q),
    .inj_bit_b (inj_bit_b_q),
    .inj_double(inj_double_q),
    .inj_skip  (inj_skip_q),
    .wr_words  (wr_words),
    .inj_done  (inj_done)
  );

  // HEAD DECISION
  // PLANE LOAD
  // The band copy is registered again on arrival. The figure is a ranking
  // hint, so the extra cycle of age costs nothing, and it keeps the spine
  // wire out of the plane decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_load_q <= '0;
    end else begin
      plane_load_q <= plane_load;
    end
  end

  ing_head u_head (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_id      (port_id),
    .cfg_hash_seed(hash_seed_q),
    .cfg_timer_div(timer_div_q),
    .head_vld     (acc_vld && acc_head),
    .head_vc      (rx_vc),
    .head_index   (head_index[rx_vc*5 +: 5]),
    .head_group   (rx_sb[SB_GRP_HI:SB_GRP_LO]),
    .head_label   (rx_data[63:0]),
    .hl_group     (hl_group[0 +: GROUP_W]),
    .hl_up        (hl_up[0 +: NUM_PLANES]),
    .plane_load   (plane_load_q),
    .ck_valid     (ck_valid),
    .wb_lost      (wb_lost),
    .ck_age       (ck_age),
    .dec_vld      (dec_vld),
    .dec_vc       (dec_vc),
    .dec_index    (dec_index),
    .dec_plane    (dec_plane),
    .dec_drop     (dec_drop),
    .collision    (collision),
    .now          (now),
    .ready        (ready)
  );

  // VIRTUAL CHANNELS
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    logic                       vc_ck_valid;
    logic [TS_W-1:0]            vc_ck_age;

    ing_vc #(
      .ESCAPE(v == 1)
    ) u_vc (
      .clk        (clk),
      .rst_n      (rst_n),
      .acc_vld    (acc_vld && rx_vc == v),
      .acc_head   (acc_head),
      .rx_data    (rx_data),
      .rx_sb      (rx_sb),
      .wr_words   (wr_words),
      .cut_vld    (cut_vld && cut_vc == v),
      .cut_count  (cut_count),
      .bypass_off (inj_arm_q && inj_vc_q == v),
      .ram_write  (ram_write[v]),
      .head_index (head_index[v*5 +: 5]),
      .desc_full  (desc_full[v]),
      .held       (held[v]),
      .dec_vld    (dec_vld && dec_vc == v),
      .dec_index  (dec_index),
      .dec_plane  (dec_plane),
      .dec_drop   (dec_drop),
      .now        (now),
      .idle_gap   (idle_gap_q),
      .ck_clear   (wb_lost && v == 0),
      .ck_valid   (vc_ck_valid),
      .ck_age     (vc_ck_age),
      .chk_want   (chk_want[v]),
      .chk_ok     (chk_ok[v]),
      .chk_group  (vc_chk_group[v*GROUP_W +: GROUP_W]),
      .chk_up     (chk_up[v*NUM_PLANES +: NUM_PLANES]),
      .push_want  (push_want[v]),
      .push_ok    (push_ok[v]),
      .push       (vc_push[v]),
      .push_plane (vc_plane[v*PLANE_W +: PLANE_W]),
      .push_len   (vc_len[v*LEN_W +: LEN_W]),
      .push_group (vc_group[v*GROUP_W +: GROUP_W]),
      .xb_grant   (vc_grant[v]),
      .xb_reject  (vc_reject[v]),
      .xb_withdraw(vc_withdraw[v]),
      .xb_take    (vc_take[v]),
      .launch_data(vc_launch_data[v*DATA_W +: DATA_W]),
      .launch_sb  (vc_launch_sb[v*SB_W +: SB_W]),
      .stage_data (vc_stage_data[v*DATA_W +: DATA_W]),
      .stage_sb   (vc_stage_sb[v*SB_W +: SB_W]),
      .crd_free   (crd_free[v]),
      .drop_first (drop_first[v]),
      .drop_refresh(drop_refresh[v]),
      .ecc_corr   (ecc_corr[v]),
      .ecc_uncorr (ecc_uncorr[v])
    );

    // only the adaptive VC keeps a checkpoint for flow expiry
    if (v == 0) begin : g_checkpoint
      assign ck_valid = vc_ck_valid;
      assign ck_age   = vc_ck_age;
    end else begin : g_no_checkpoint
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_checkpoint;
      assign unused_checkpoint = ^{vc_ck_valid, vc_ck_age};
      /* verilator lint_on UNUSEDSIGNAL */
    end
  end

  // READ PATHS
  if (READ_PATHS == 2) begin : g_two_paths
    logic [NUM_VCS*GROUP_W-1:0] chk_group;

    assign chk_ok      = '1;
    assign push_ok     = '1;
    assign chk_up      = hl_up[NUM_PLANES +: 2*NUM_PLANES];
    assign hl_group[GROUP_W +: 2*GROUP_W] = chk_group;
    assign req_esc     = 2'b10;
    assign vc_grant    = xb_grant;
    assign vc_reject   = xb_reject;
    assign vc_withdraw = '0;
    assign vc_take     = xb_take;
    assign launch_data = vc_launch_data;
    assign launch_sb   = vc_launch_sb;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_push <= '0;
      end else begin
        req_push <= vc_push;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < NUM_VCS; i++) begin
        if (vc_push[i]) begin
          req_plane[i*PLANE_W +: PLANE_W] <= vc_plane[i*PLANE_W +: PLANE_W];
          req_len[i*LEN_W +: LEN_W]       <= vc_len[i*LEN_W +: LEN_W];
          req_group[i*GROUP_W +: GROUP_W] <= vc_group[i*GROUP_W +: GROUP_W];
        end
        if (chk_want[i]) begin
          chk_group[i*GROUP_W +: GROUP_W] <= vc_chk_group[i*GROUP_W +: GROUP_W];
        end
      end
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_path;
    assign unused_path = ^{push_want, vc_stage_data, vc_stage_sb};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_one_path
    assign chk_up = {2{hl_up[NUM_PLANES +: NUM_PLANES]}};

    ing_merge u_merge (
      .clk          (clk),
      .rst_n        (rst_n),
      .chk_want     (chk_want),
      .chk_ok       (chk_ok),
      .vc_chk_group (vc_chk_group),
      .chk_group    (hl_group[GROUP_W +: GROUP_W]),
      .esc_push_want(push_want[1]),
      .push_ok      (push_ok),
      .vc_push      (vc_push),
      .vc_plane     (vc_plane),
      .vc_len       (vc_len),
      .vc_group     (vc_group),
      .req_push     (req_push[0]),
      .req_plane    (req_plane),
      .req_len      (req_len),
      .req_esc      (req_esc[0]),
      .req_group    (req_group),
      .xb_grant     (xb_grant[0]),
      .xb_reject    (xb_reject[0]),
      .xb_take      (xb_take[0]),
      .vc_grant     (vc_grant),
      .vc_reject    (vc_reject),
      .vc_withdraw  (vc_withdraw),
      .vc_take      (vc_take),
      .vc_stage_data(vc_stage_data),
      .vc_stage_sb  (vc_stage_sb),
      .launch_data  (launch_data),
      .launch_sb    (launch_sb)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_path;
    assign unused_path = ^{vc_launch_data, vc_launch_sb, push_want[0]};
    /* verilator lint_on UNUSEDSIGNAL */
  end

  // EVENTS
  // Up to five drops can come in one cycle, one from the head decision and two
  // from each VC's front. The counter output carries at most two, so the rest
  // waits. A VC drops at its front only among the three packets at its request
  // pointer until a dropped packet's flits (two or more) are discarded, so drops
  // come at under two a cycle on average and the rest never fills its four bits.
  logic [4:0] drop_sum;
  logic [3:0] drop_left;
  logic [1:0] drop_out;

  assign drop_sum = 5'(dec_vld && dec_drop) + 5'(drop_first[0]) + 5'(drop_refresh[0]) + 5'(drop_first[1])
                  + 5'(drop_refresh[1]) + 5'(drop_left);
  assign drop_out = drop_sum > 5'd2 ? 2'd2 : drop_sum[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pkt_in     <= 1'b0;
      evt_collision  <= 1'b0;
      evt_link_err   <= '0;
      evt_drop       <= '0;
      evt_ecc_corr   <= '0;
      evt_ecc_uncorr <= '0;
      drop_left      <= '0;
    end else begin
      evt_pkt_in     <= acc_vld && acc_head;
      evt_collision  <= collision;
      evt_link_err   <= link_err;
      evt_drop       <= drop_out;
      evt_ecc_corr   <= 2'(ecc_corr[0]) + 2'(ecc_corr[1]);
      evt_ecc_uncorr <= 2'(ecc_uncorr[0]) + 2'(ecc_uncorr[1]);
      drop_left      <= 4'(drop_sum - 5'(drop_out));
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (drop_sum - 5'(drop_out) < 5'd16);
    end
  end

endmodule
