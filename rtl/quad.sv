// Top level of the Altamaha-XBAR ingress and crossbar quad.
module quad
  import altamaha_pkg::*;
(
  // CLOCKS, RESETS AND TEST
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  output logic        axi_phase,

  // LINK PORTS
  input  logic         lnk0_vld,
  input  logic         lnk0_vc,
  input  logic [255:0] lnk0_data,
  input  logic [15:0]  lnk0_sb,
  output logic [1:0]   lnk0_crd,
  output logic         lnk0_rdy,
  input  logic         lnk0_sender_rdy,

  input  logic         lnk1_vld,
  input  logic         lnk1_vc,
  input  logic [255:0] lnk1_data,
  input  logic [15:0]  lnk1_sb,
  output logic [1:0]   lnk1_crd,
  output logic         lnk1_rdy,
  input  logic         lnk1_sender_rdy,

  input  logic         lnk2_vld,
  input  logic         lnk2_vc,
  input  logic [255:0] lnk2_data,
  input  logic [15:0]  lnk2_sb,
  output logic [1:0]   lnk2_crd,
  output logic         lnk2_rdy,
  input  logic         lnk2_sender_rdy,

  input  logic         lnk3_vld,
  input  logic         lnk3_vc,
  input  logic [255:0] lnk3_data,
  input  logic [15:0]  lnk3_sb,
  output logic [1:0]   lnk3_crd,
  output logic         lnk3_rdy,
  input  logic         lnk3_sender_rdy,

  // PLANE PORTS
  output logic         pln0_vld,
  output logic         pln0_vc,
  output logic [255:0] pln0_data,
  output logic [15:0]  pln0_sb,
  output logic         pln0_rdy,
  input  logic [1:0]   pln0_crd,
  input  logic [5:0]   pln0_qdepth,
  input  logic         pln0_receiver_rdy,

  output logic         pln1_vld,
  output logic         pln1_vc,
  output logic [255:0] pln1_data,
  output logic [15:0]  pln1_sb,
  output logic         pln1_rdy,
  input  logic [1:0]   pln1_crd,
  input  logic [5:0]   pln1_qdepth,
  input  logic         pln1_receiver_rdy,

  output logic         pln2_vld,
  output logic         pln2_vc,
  output logic [255:0] pln2_data,
  output logic [15:0]  pln2_sb,
  output logic         pln2_rdy,
  input  logic [1:0]   pln2_crd,
  input  logic [5:0]   pln2_qdepth,
  input  logic         pln2_receiver_rdy,

  output logic         pln3_vld,
  output logic         pln3_vc,
  output logic [255:0] pln3_data,
  output logic [15:0]  pln3_sb,
  output logic         pln3_rdy,
  input  logic [1:0]   pln3_crd,
  input  logic [5:0]   pln3_qdepth,
  input  logic         pln3_receiver_rdy,

  // HEALTH UPDATES
  input  logic        hlth_vld,
  input  logic [1:0]  hlth_plane,
  input  logic [5:0]  hlth_group,
  input  logic        hlth_up,
  output logic        hlth_rdy,

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  localparam int HL_W   = LOOKUPS * GROUP_W;
  localparam int UP_W   = LOOKUPS * NUM_PLANES;
  localparam int BAND_W = NUM_PLANES * LOAD_W;
  localparam int RP     = READ_PATHS;

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_axi_n;
  logic axi_rst_core_n;
  logic axi_channel_clear;

  // AXI ACCESS
  logic        axi_req_toggle;
  logic        axi_req_write;
  logic        axi_req_strobe_full;
  logic [9:0]  axi_req_word;
  logic [31:0] axi_req_wdata;
  logic        axi_ack_toggle;
  logic [1:0]  axi_ack_resp;
  logic [31:0] axi_read_data;

  // CONFIGURATION AND EVENTS
  logic [31:0]      cfg_hash_seed;
  logic [GAP_W-1:0] cfg_idle_gap;
  logic [15:0]      cfg_timer_div;
  logic [NUM_PORTS-1:0] inj_arm;
  logic                 inj_vc;
  logic [2:0]           inj_word;
  logic [5:0]           inj_bit_a;
  logic [5:0]           inj_bit_b;
  logic                 inj_double;
  logic [3:0]           inj_skip;
  logic [NUM_PORTS-1:0] inj_done;

  logic [NUM_PORTS-1:0]   evt_pkt_in;
  logic [NUM_PORTS*2-1:0] evt_link_err;
  logic [NUM_PORTS*2-1:0] evt_drop;
  logic [NUM_PORTS-1:0]   evt_collision;
  logic [NUM_PORTS*2-1:0] evt_ecc_corr;
  logic [NUM_PORTS*2-1:0] evt_ecc_uncorr;
  logic [NUM_PLANES-1:0]  evt_pkt_out;

  // HEALTH
  logic                         health_write;
  logic [2:0]                   health_word;
  logic [NUM_PLANES*GROUPS-1:0] health_table;
  logic [NUM_REQ*2*PLANE_W-1:0] hq_plane;
  logic [NUM_REQ*2*GROUP_W-1:0] hq_group;
  logic [NUM_REQ*2-1:0]         hq_up;
  logic [NUM_PORTS*HL_W-1:0]    hl_group;
  logic [NUM_PORTS*UP_W-1:0]    hl_up;

  // READY
  logic [NUM_PORTS-1:0] lnk_rdy;
  logic                 ready_all;
  logic [NUM_PLANES-1:0] pln_rdy;

  // REQUESTS AND LAUNCH
  logic [NUM_REQ-1:0]         req_push;
  logic [NUM_REQ*PLANE_W-1:0] req_plane;
  logic [NUM_REQ*LEN_W-1:0]   req_len;
  logic [NUM_REQ-1:0]         req_esc;
  logic [NUM_REQ*GROUP_W-1:0] req_group;
  logic [NUM_REQ-1:0]         xb_grant;
  logic [NUM_REQ-1:0]         xb_reject;
  logic [NUM_REQ-1:0]         xb_take;
  logic [NUM_REQ*DATA_W-1:0]  launch_data;
  logic [NUM_REQ*SB_W-1:0]    launch_sb;
  logic [NUM_PORTS*BAND_W-1:0] plane_load;

  // PLANE SIDE
  logic [NUM_PLANES*2-1:0]        pln_crd_in;
  logic [NUM_PLANES-1:0]          pln_receiver_rdy;
  logic [NUM_PLANES-1:0]          plane_ready;
  logic [NUM_PLANES*QDEPTH_W-1:0] pln_qdepth_in;
  logic [NUM_PLANES*2-1:0]        plane_crd;
  logic [NUM_PLANES*QDEPTH_W-1:0] plane_qdepth;
  logic [NUM_PLANES-1:0]          out_vld;
  logic [NUM_PLANES-1:0]          out_vc;
  logic [NUM_PLANES*DATA_W-1:0]   out_data;
  logic [NUM_PLANES*SB_W-1:0]     out_sb;
  logic [NUM_PLANES-1:0]          pln_vld;
  logic [NUM_PLANES-1:0]          pln_vc;
  logic [NUM_PLANES*DATA_W-1:0]   pln_data;
  logic [NUM_PLANES*SB_W-1:0]     pln_sb;

  // CLOCKS AND RESETS
  top_clocks u_clocks (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .axi_channel_clear (axi_channel_clear),
    .axi_clk           (axi_clk),
    .core_rst_n        (core_rst_n),
    .axi_rst_axi_n     (axi_rst_axi_n),
    .axi_rst_core_n    (axi_rst_core_n),
    .axi_phase         (axi_phase)
  );

  // SCAN
  // The chains of the top's own logic are stitched by the flow.
  assign scan_out[5*CHAINS +: CHAINS] = '0;

  // AXI FRONT END
  top_axi_slave u_axi (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_rst_axi_n),
    .axi_rst_core_n  (axi_rst_core_n),
    .channel_clear   (axi_channel_clear),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .req_toggle      (axi_req_toggle),
    .req_write       (axi_req_write),
    .req_strobe_full (axi_req_strobe_full),
    .req_word        (axi_req_word),
    .req_wdata       (axi_req_wdata),
    .ack_toggle      (axi_ack_toggle),
    .ack_resp        (axi_ack_resp),
    .read_data       (axi_read_data)
  );

  // REGISTER FILE
  top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axi_rst_n       (axi_rst_core_n),
    .req_toggle      (axi_req_toggle),
    .req_write       (axi_req_write),
    .req_strobe_full (axi_req_strobe_full),
    .req_word        (axi_req_word),
    .req_wdata       (axi_req_wdata),
    .ack_toggle      (axi_ack_toggle),
    .ack_resp        (axi_ack_resp),
    .read_data       (axi_read_data),
    .ready           (hlth_rdy),
    .cfg_hash_seed   (cfg_hash_seed),
    .cfg_idle_gap    (cfg_idle_gap),
    .cfg_timer_div   (cfg_timer_div),
    .inj_arm         (inj_arm),
    .inj_vc          (inj_vc),
    .inj_word        (inj_word),
    .inj_bit_a       (inj_bit_a),
    .inj_bit_b       (inj_bit_b),
    .inj_double      (inj_double),
    .inj_skip        (inj_skip),
    .inj_done        (inj_done),
    .evt_pkt_in      (evt_pkt_in),
    .evt_link_err    (evt_link_err),
    .evt_drop        (evt_drop),
    .evt_collision   (evt_collision),
    .evt_ecc_corr    (evt_ecc_corr),
    .evt_ecc_uncorr  (evt_ecc_uncorr),
    .evt_pkt_out     (evt_pkt_out),
    .health_write    (health_write),
    .health_word     (health_word),
    .health_table    (health_table)
  );

  // READY
  assign ready_all = &lnk_rdy;

  assign lnk0_rdy = lnk_rdy[0];
  assign lnk1_rdy = lnk_rdy[1];
  assign lnk2_rdy = lnk_rdy[2];
  assign lnk3_rdy = lnk_rdy[3];

  // HEALTH TABLE
  top_health u_health (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ready_all    (ready_all),
    .hlth_vld     (hlth_vld),
    .hlth_plane   (hlth_plane),
    .hlth_group   (hlth_group),
    .hlth_up      (hlth_up),
    .hlth_rdy     (hlth_rdy),
    .write        (health_write),
    .write_word   (health_word),
    .write_data   (axi_req_wdata),
    .table_bits   (health_table),
    .lookup_group (hl_group),
    .lookup_up    (hl_up),
    .query_plane  (hq_plane),
    .query_group  (hq_group),
    .query_up     (hq_up)
  );

  // INGRESS
  ingress u_ingress0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: CHAINS]),
    .scan_out       (scan_out[0 +: CHAINS]),
    .port_id        (2'd0),
    .lnk_vld        (lnk0_vld),
    .lnk_vc         (lnk0_vc),
    .lnk_data       (lnk0_data),
    .lnk_sb         (lnk0_sb),
    .lnk_crd        (lnk0_crd),
    .lnk_rdy        (lnk_rdy[0]),
    .lnk_sender_rdy (lnk0_sender_rdy),
    .cfg_hash_seed  (cfg_hash_seed),
    .cfg_idle_gap   (cfg_idle_gap),
    .cfg_timer_div  (cfg_timer_div),
    .inj_arm        (inj_arm[0]),
    .inj_vc         (inj_vc),
    .inj_word       (inj_word),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_double     (inj_double),
    .inj_skip       (inj_skip),
    .inj_done       (inj_done[0]),
    .hl_group       (hl_group[0 +: HL_W]),
    .hl_up          (hl_up[0 +: UP_W]),
    .plane_load     (plane_load[0 +: BAND_W]),
    .req_push       (req_push[0 +: RP]),
    .req_plane      (req_plane[0 +: RP*PLANE_W]),
    .req_len        (req_len[0 +: RP*LEN_W]),
    .req_esc        (req_esc[0 +: RP]),
    .req_group      (req_group[0 +: RP*GROUP_W]),
    .xb_grant       (xb_grant[0 +: RP]),
    .xb_reject      (xb_reject[0 +: RP]),
    .xb_take        (xb_take[0 +: RP]),
    .launch_data    (launch_data[0 +: RP*DATA_W]),
    .launch_sb      (launch_sb[0 +: RP*SB_W]),
    .evt_pkt_in     (evt_pkt_in[0]),
    .evt_collision  (evt_collision[0]),
    .evt_link_err   (evt_link_err[0 +: 2]),
    .evt_drop       (evt_drop[0 +: 2]),
    .evt_ecc_corr   (evt_ecc_corr[0 +: 2]),
    .evt_ecc_uncorr (evt_ecc_uncorr[0 +: 2])
  );

  ingress u_ingress1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[CHAINS +: CHAINS]),
    .scan_out       (scan_out[CHAINS +: CHAINS]),
    .port_id        (2'd1),
    .lnk_vld        (lnk1_vld),
    .lnk_vc         (lnk1_vc),
    .lnk_data       (lnk1_data),
    .lnk_sb         (lnk1_sb),
    .lnk_crd        (lnk1_crd),
    .lnk_rdy        (lnk_rdy[1]),
    .lnk_sender_rdy (lnk1_sender_rdy),
    .cfg_hash_seed  (cfg_hash_seed),
    .cfg_idle_gap   (cfg_idle_gap),
    .cfg_timer_div  (cfg_timer_div),
    .inj_arm        (inj_arm[1]),
    .inj_vc         (inj_vc),
    .inj_word       (inj_word),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_double     (inj_double),
    .inj_skip       (inj_skip),
    .inj_done       (inj_done[1]),
    .hl_group       (hl_group[HL_W +: HL_W]),
    .hl_up          (hl_up[UP_W +: UP_W]),
    .plane_load     (plane_load[BAND_W +: BAND_W]),
    .req_push       (req_push[RP +: RP]),
    .req_plane      (req_plane[RP*PLANE_W +: RP*PLANE_W]),
    .req_len        (req_len[RP*LEN_W +: RP*LEN_W]),
    .req_esc        (req_esc[RP +: RP]),
    .req_group      (req_group[RP*GROUP_W +: RP*GROUP_W]),
    .xb_grant       (xb_grant[RP +: RP]),
    .xb_reject      (xb_reject[RP +: RP]),
    .xb_take        (xb_take[RP +: RP]),
    .launch_data    (launch_data[RP*DATA_W +: RP*DATA_W]),
    .launch_sb      (launch_sb[RP*SB_W +: RP*SB_W]),
    .evt_pkt_in     (evt_pkt_in[1]),
    .evt_collision  (evt_collision[1]),
    .evt_link_err   (evt_link_err[2 +: 2]),
    .evt_drop       (evt_drop[2 +: 2]),
    .evt_ecc_corr   (evt_ecc_corr[2 +: 2]),
    .evt_ecc_uncorr (evt_ecc_uncorr[2 +: 2])
  );

  ingress u_ingress2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*CHAINS +: CHAINS]),
    .scan_out       (scan_out[2*CHAINS +: CHAINS]),
    .port_id        (2'd2),
    .lnk_vld        (lnk2_vld),
    .lnk_vc         (lnk2_vc),
    .lnk_data       (lnk2_data),
    .lnk_sb         (lnk2_sb),
    .lnk_crd        (lnk2_crd),
    .lnk_rdy        (lnk_rdy[2]),
    .lnk_sender_rdy (lnk2_sender_rdy),
    .cfg_hash_seed  (cfg_hash_seed),
    .cfg_idle_gap   (cfg_idle_gap),
    .cfg_timer_div  (cfg_timer_div),
    .inj_arm        (inj_arm[2]),
    .inj_vc         (inj_vc),
    .inj_word       (inj_word),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_double     (inj_double),
    .inj_skip       (inj_skip),
    .inj_done       (inj_done[2]),
    .hl_group       (hl_group[2*HL_W +: HL_W]),
    .hl_up          (hl_up[2*UP_W +: UP_W]),
    .plane_load     (plane_load[2*BAND_W +: BAND_W]),
    .req_push       (req_push[2*RP +: RP]),
    .req_plane      (req_plane[2*RP*PLANE_W +: RP*PLANE_W]),
    .req_len        (req_len[2*RP*LEN_W +: RP*LEN_W]),
    .req_esc        (req_esc[2*RP +: RP]),
    .req_group      (req_group[2*RP*GROUP_W +: RP*GROUP_W]),
    .xb_grant       (xb_grant[2*RP +: RP]),
    .xb_reject      (xb_reject[2*RP +: RP]),
    .xb_take        (xb_take[2*RP +: RP]),
    .launch_data    (launch_data[2*RP*DATA_W +: RP*DATA_W]),
    .launch_sb      (launch_sb[2*RP*SB_W +: RP*SB_W]),
    .evt_pkt_in     (evt_pkt_in[2]),
    .evt_collision  (evt_collision[2]),
    .evt_link_err   (evt_link_err[2*2 +: 2]),
    .evt_drop       (evt_drop[2*2 +: 2]),
    .evt_ecc_corr   (evt_ecc_corr[2*2 +: 2]),
    .evt_ecc_uncorr (evt_ecc_uncorr[2*2 +: 2])
  );

  ingress u_ingress3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*CHAINS +: CHAINS]),
    .scan_out       (scan_out[3*CHAINS +: CHAINS]),
    .port_id        (2'd3),
    .lnk_vld        (lnk3_vld),
    .lnk_vc         (lnk3_vc),
    .lnk_data       (lnk3_data),
    .lnk_sb         (lnk3_sb),
    .lnk_crd        (lnk3_crd),
    .lnk_rdy        (lnk_rdy[3]),
    .lnk_sender_rdy (lnk3_sender_rdy),
    .cfg_hash_seed  (cfg_hash_seed),
    .cfg_idle_gap   (cfg_idle_gap),
    .cfg_timer_div  (cfg_timer_div),
    .inj_arm        (inj_arm[3]),
    .inj_vc         (inj_vc),
    .inj_word       (inj_word),
    .inj_bit_a      (inj_bit_a),
    .inj_bit_b      (inj_bit_b),
    .inj_double     (inj_double),
    .inj_skip       (inj_skip),
    .inj_done       (inj_done[3]),
    .hl_group       (hl_group[3*HL_W +: HL_W]),
    .hl_up          (hl_up[3*UP_W +: UP_W]),
    .plane_load     (plane_load[3*BAND_W +: BAND_W]),
    .req_push       (req_push[3*RP +: RP]),
    .req_plane      (req_plane[3*RP*PLANE_W +: RP*PLANE_W]),
    .req_len        (req_len[3*RP*LEN_W +: RP*LEN_W]),
    .req_esc        (req_esc[3*RP +: RP]),
    .req_group      (req_group[3*RP*GROUP_W +: RP*GROUP_W]),
    .xb_grant       (xb_grant[3*RP +: RP]),
    .xb_reject      (xb_reject[3*RP +: RP]),
    .xb_take        (xb_take[3*RP +: RP]),
    .launch_data    (launch_data[3*RP*DATA_W +: RP*DATA_W]),
    .launch_sb      (launch_sb[3*RP*SB_W +: RP*SB_W]),
    .evt_pkt_in     (evt_pkt_in[3]),
    .evt_collision  (evt_collision[3]),
    .evt_link_err   (evt_link_err[3*2 +: 2]),
    .evt_drop       (evt_drop[3*2 +: 2]),
    .evt_ecc_corr   (evt_ecc_corr[3*2 +: 2]),
    .evt_ecc_uncorr (evt_ecc_uncorr[3*2 +: 2])
  );

  // CROSSBAR
  crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*CHAINS +: CHAINS]),
    .scan_out   (scan_out[4*CHAINS +: CHAINS]),
    .req_push   (req_push),
    .req_plane  (req_plane),
    .req_len    (req_len),
    .req_esc    (req_esc),
    .req_group  (req_group),
    .xb_grant   (xb_grant),
    .xb_reject  (xb_reject),
    .xb_take    (xb_take),
    .in_data    (launch_data),
    .in_sb      (launch_sb),
    .pln_ready  (plane_ready),
    .pln_crd    (plane_crd),
    .pln_qdepth (plane_qdepth),
    .hq_plane   (hq_plane),
    .hq_group   (hq_group),
    .hq_up      (hq_up),
    .out_vld    (out_vld),
    .out_vc     (out_vc),
    .out_data   (out_data),
    .out_sb     (out_sb),
    .plane_load (plane_load)
  );

  // PLANE SIDE
  assign pln_crd_in = {pln3_crd, pln2_crd, pln1_crd, pln0_crd};
  assign pln_receiver_rdy = {pln3_receiver_rdy, pln2_receiver_rdy, pln1_receiver_rdy, pln0_receiver_rdy};
  assign pln_qdepth_in = {pln3_qdepth, pln2_qdepth, pln1_qdepth, pln0_qdepth};

  top_plane_io u_planes (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ready_all     (ready_all),
    .pln_rdy       (pln_rdy),
    .pln_crd_in    (pln_crd_in),
    .pln_receiver_rdy (pln_receiver_rdy),
    .plane_ready   (plane_ready),
    .pln_qdepth_in (pln_qdepth_in),
    .crd           (plane_crd),
    .qdepth        (plane_qdepth),
    .out_vld       (out_vld),
    .out_vc        (out_vc),
    .out_data      (out_data),
    .out_sb        (out_sb),
    .pln_vld       (pln_vld),
    .pln_vc        (pln_vc),
    .pln_data      (pln_data),
    .pln_sb        (pln_sb),
    .evt_pkt_out   (evt_pkt_out)
  );

  assign pln0_vld = pln_vld[0];
  assign pln0_vc = pln_vc[0];
  assign pln0_data = pln_data[0 +: DATA_W];
  assign pln0_sb = pln_sb[0 +: SB_W];
  assign pln0_rdy = pln_rdy[0];

  assign pln1_vld = pln_vld[1];
  assign pln1_vc = pln_vc[1];
  assign pln1_data = pln_data[DATA_W +: DATA_W];
  assign pln1_sb = pln_sb[SB_W +: SB_W];
  assign pln1_rdy = pln_rdy[1];

  assign pln2_vld = pln_vld[2];
  assign pln2_vc = pln_vc[2];
  assign pln2_data = pln_data[2*DATA_W +: DATA_W];
  assign pln2_sb = pln_sb[2*SB_W +: SB_W];
  assign pln2_rdy = pln_rdy[2];

  assign pln3_vld = pln_vld[3];
  assign pln3_vc = pln_vc[3];
  assign pln3_data = pln_data[3*DATA_W +: DATA_W];
  assign pln3_sb = pln_sb[3*SB_W +: SB_W];
  assign pln3_rdy = pln_rdy[3];

endmodule
