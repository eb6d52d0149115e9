// One VC: packet descriptors, buffer, read path, front check and requests.
module ing_vc
  import altamaha_pkg::*;
#(
  parameter bit ESCAPE = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // RECEIVE SIDE
  input  logic                         acc_vld,
  input  logic                         acc_head,
  input  logic [DATA_W-1:0]            rx_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SB_W-1:0]              rx_sb,       // head and tail are rebuilt from the count
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5*LANE_W-1:0]          wr_words,
  input  logic                         cut_vld,
  input  logic [LEN_W-1:0]             cut_count,
  input  logic                         bypass_off,
  output logic                         ram_write,
  output logic [4:0]                   head_index,
  output logic                         desc_full,
  output logic [BUF_AW:0]              held,

  // HEAD DECISION
  input  logic                         dec_vld,
  input  logic [4:0]                   dec_index,
  input  logic [PLANE_W-1:0]           dec_plane,
  input  logic                         dec_drop,

  // DRAIN CHECKPOINT
  input  logic [TS_W-1:0]              now,
  input  logic [GAP_W-1:0]             idle_gap,
  input  logic                         ck_clear,
  output logic                         ck_valid,
  output logic [TS_W-1:0]              ck_age,      // ticks since the checkpoint's probe started

  // FRONT CHECK
  output logic                         chk_want,
  input  logic                         chk_ok,
  output logic [GROUP_W-1:0]           chk_group,   // group of the check starting now
  input  logic [NUM_PLANES-1:0]        chk_up,

  // REQUEST AND LAUNCH
  output logic                         push_want,
  input  logic                         push_ok,
  output logic                         push,
  output logic [PLANE_W-1:0]           push_plane,
  output logic [LEN_W-1:0]             push_len,
  output logic [GROUP_W-1:0]           push_group,
  input  logic                         xb_grant,
  input  logic                         xb_reject,
  input  logic                         xb_withdraw,  // second open request displaced by an escape push
  input  logic                         xb_take,
  output logic [DATA_W-1:0]            launch_data,
  output logic [SB_W-1:0]              launch_sb,
  output logic [DATA_W-1:0]            stage_data,  // launch register contents after this edge
  output logic [SB_W-1:0]              stage_sb,

  // CREDITS AND EVENTS
  output logic                         crd_free,
  output logic                         drop_first,    // a first check found no plane
  output logic                         drop_refresh,  // a refresh found no plane
  output logic                         ecc_corr,
  output logic                         ecc_uncorr
);

  localparam int DESC_N  = 32;
  localparam int DESC_AW = 5;
  localparam int PTR_W   = DESC_AW + 1;
  localparam int WORDS   = LANES + 1;
  localparam int CHECK_LIFE = 3;  // cycles a front check result may wait for its push

  // DESCRIPTORS
  logic [LEN_W-1:0]    d_len   [DESC_N];
  logic [GROUP_W-1:0]  d_group [DESC_N];
  logic [PLANE_W-1:0]  d_plane [DESC_N];
  logic [LEN_W-1:0]    d_cutpt [DESC_N];
  logic [DESC_N-1:0]   d_decided;
  logic [DESC_N-1:0]   d_drop;
  logic [DESC_N-1:0]   d_cut;

  logic [PTR_W-1:0]    wp;      // next descriptor to allocate
  logic [PTR_W-1:0]    fp;      // packet being fetched into the launch stage
  logic [PTR_W-1:0]    lp;      // packet at the launch register
  logic [PTR_W-1:0]    cp;      // next packet to check
  logic [PTR_W-1:0]    rq;      // next packet to request

  logic                alloc;
  logic [DESC_AW-1:0]  last_wp;

  assign alloc      = acc_vld && acc_head;
  assign head_index = wp[DESC_AW-1:0];
  assign desc_full  = wp == (lp ^ PTR_W'(DESC_N));
  assign last_wp    = wp[DESC_AW-1:0] - DESC_AW'(1);

  // BUFFER POINTERS
  logic [BUF_AW-1:0]   wr_ptr;
  logic [BUF_AW-1:0]   rd_ptr;
  logic [BUF_AW:0]     occ;

  // FETCH
  logic [3:0]          fk;
  logic                f_exists;
  logic [LEN_W-1:0]    f_len;
  logic                fill_due;
  logic                issue_fill;
  logic                issue_read;
  logic                bypass;
  logic [LEN_W-1:0]    fetch_len;
  logic                fetch_tail;
  logic                fetch_go;

  // LAUNCH STAGE
  logic [1:0]          s_vld;
  logic [DATA_W-1:0]   s_data [2];
  logic [SB_W-1:0]     s_sb   [2];
  logic [1:0]          s_cred;
  logic [1:0]          s_corr;
  logic [1:0]          s_unc;
  logic                i_vld;
  logic                i_fill;
  logic                i_head;
  logic                i_tail;
  logic [SB_GRP_HI:SB_LEN_LO] i_fields;
  logic                pop_take;
  logic                pop_drop;
  logic                pop;
  logic [1:0]          kept;
  logic                keep0;
  logic                land;
  logic                room_read;
  logic                room_bypass;
  logic [DATA_W-1:0]   new_data;
  logic [SB_W-1:0]     new_sb;
  logic                new_corr;
  logic                new_unc;
  logic                l_tail;

  // READ DATA
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORDS*LANE_W-1:0] rd_words;      // top ten bits of the check word are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_W-1:0]       dec_data;
  logic [SB_W-1:0]         dec_sb;
  logic [WORDS-1:0]        word_corr;
  logic [WORDS-1:0]        word_unc;
  logic                    any_corr;
  logic                    any_unc;

  // CHECK AND REQUEST
  logic                c_ready;
  logic                c_skip;
  logic                c_want;
  logic                chk_start;
  logic [2:0]          rf_cand;       // checked packets that may be checked again
  logic [DESC_AW-1:0]  rf_index [3];
  logic [2:0]          rf_age   [3];
  logic [DESC_AW-1:0]  rf_pick;
  logic [2:0]          rf_pick_age;
  logic                rf_front;      // the packet at the request pointer goes first
  logic [DESC_AW-1:0]  rf_next;
  logic                rf_want;
  logic                rf_first;
  logic                rf_start;
  logic [DESC_AW-1:0]  rf_offset;
  logic [PTR_W-1:0]    ahead;
  logic                c1_vld;
  logic                c1_ref;
  logic [DESC_AW-1:0]  c1_index;
  logic                c2_vld;
  logic                c2_ref;
  logic [DESC_AW-1:0]  c2_index;
  logic [PLANE_W-1:0]  s_plane;
  logic                chk_done;      // a check's plane lands
  logic                chk_first;     // a first check lands
  logic                rf_drop_vld;   // a refresh found no plane last cycle
  logic [DESC_AW-1:0]  rf_drop_index;
  logic [DESC_AW-1:0]  rf_drop_offset;
  logic                rf_drop_now;
  logic [PLANE_W-1:0]  chk_plane;
  logic                chk_drop;
  logic                r_checked;
  logic                r_skip;
  logic                r_gone;
  logic                direct_want;
  logic                normal_want;
  logic                flush;
  logic [1:0]          ug;            // requests neither granted nor rejected
  logic [PTR_W-1:0]    ug_ptr   [2];
  logic [1:0]          ug_short;
  logic                resolved;
  logic [1:0]          ug_after;
  logic                rem_short;
  logic                allowed;
  logic                open_free;     // allowed before this cycle's answers
  logic                hold;
  logic                c1_rq;
  logic                c2_rq;
  logic [2:0]          chk_age [4];   // cycles since the check of each descriptor slot modulo 4
  logic [GROUP_W-1:0]  chk_slot_group [4];  // group of the packet first checked in each slot
  logic                r_stale;

  // DESCRIPTOR WRITES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DESC_N; i++) begin
      if (alloc && wp[DESC_AW-1:0] == DESC_AW'(i)) begin
        d_len[i]     <= rx_sb[SB_LEN_HI:SB_LEN_LO];
        d_group[i]   <= rx_sb[SB_GRP_HI:SB_GRP_LO];
        d_decided[i] <= 1'b0;
        d_drop[i]    <= 1'b0;
        d_cut[i]     <= 1'b0;
      end
      if (cut_vld && last_wp == DESC_AW'(i)) begin
        d_cut[i]   <= 1'b1;
        d_cutpt[i] <= cut_count;
      end
      if (dec_vld && dec_index == DESC_AW'(i)) begin
        d_plane[i]   <= dec_plane;
        d_drop[i]    <= dec_drop;
        d_decided[i] <= 1'b1;
      end
      if (chk_done && c2_index == DESC_AW'(i)) begin
        d_plane[i] <= chk_plane;
      end
      if (chk_first && c2_index == DESC_AW'(i)) begin
        d_drop[i] <= chk_drop;
      end
      if (rf_drop_now && rf_drop_index == DESC_AW'(i)) begin
        d_drop[i] <= 1'b1;
      end
    end
  end

  // BUFFER
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    vc_regfile u_rf (
      .clk    (clk),
      .wr_en  (ram_write),
      .wr_addr(wr_ptr),
      .wr_data(wr_words[w*LANE_W +: LANE_W]),
      .rd_en  (issue_read),
      .rd_addr(rd_ptr),
      .rd_data(rd_words[w*LANE_W +: LANE_W])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      occ    <= '0;
      held   <= '0;
    end else begin
      wr_ptr <= wr_ptr + BUF_AW'(ram_write);
      rd_ptr <= rd_ptr + BUF_AW'(issue_read);
      occ    <= occ + (BUF_AW+1)'(ram_write) - (BUF_AW+1)'(issue_read);
      held   <= held + (BUF_AW+1)'(acc_vld) - (BUF_AW+1)'(crd_free);
    end
  end

  // LANE CORRECTION
  for (genvar l = 0; l < LANES; l++) begin : g_dec
    secded_dec #(
      .DATA_W (LANE_W),
      .CHECK_W(LANE_CHECK_W)
    ) u_dec (
      .data_in      (rd_words[l*LANE_W +: LANE_W]),
      .check_in     (rd_words[LANES*LANE_W + l*LANE_CHECK_W +: LANE_CHECK_W]),
      .data_out     (dec_data[l*LANE_W +: LANE_W]),
      .corrected    (word_corr[l]),
      .uncorrectable(word_unc[l])
    );
  end

  secded_dec #(
    .DATA_W (SB_W),
    .CHECK_W(SB_CHECK_W)
  ) u_sb_dec (
    .data_in      (rd_words[LANES*LANE_W + 32 +: SB_W]),
    .check_in     (rd_words[LANES*LANE_W + 48 +: SB_CHECK_W]),
    .data_out     (dec_sb),
    .corrected    (word_corr[LANES]),
    .uncorrectable(word_unc[LANES])
  );

  assign any_corr = |word_corr;
  assign any_unc  = |word_unc;

  // FETCH INTO THE LAUNCH STAGE
  // Every packet passes exactly len entries through the stage: received flits
  // from the buffer or the bypass, then poisoned fill after a cut.
  assign f_exists = fp != wp;
  assign f_len    = d_len[fp[DESC_AW-1:0]];
  assign fill_due = f_exists && d_cut[fp[DESC_AW-1:0]] && LEN_W'(fk) >= d_cutpt[fp[DESC_AW-1:0]];

  assign pop_take = xb_take;
  assign pop_drop = s_vld[0] && d_drop[lp[DESC_AW-1:0]] && lp != wp;
  assign pop      = pop_take || pop_drop;
  assign kept     = 2'(s_vld[0]) + 2'(s_vld[1]) - 2'(pop);

  // A read issued now lands two edges later, a bypass one edge later.
  assign room_read   = 2'(kept) + 2'(i_vld) <= 2'd1;
  assign room_bypass = kept <= 2'd1 && !i_vld;

  assign issue_fill = fill_due && room_read;
  assign issue_read = f_exists && !fill_due && occ != '0 && room_read;
  assign bypass     = acc_vld && !bypass_off && occ == '0 && !fill_due && room_bypass && (!acc_head || fp == wp);
  assign ram_write  = acc_vld && !bypass;

  assign fetch_len  = bypass && acc_head ? rx_sb[SB_LEN_HI:SB_LEN_LO] : f_len;
  assign fetch_tail = LEN_W'(fk) == fetch_len - LEN_W'(1);
  assign fetch_go   = issue_fill || issue_read || bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fk    <= '0;
      fp    <= '0;
      i_vld <= 1'b0;
    end else begin
      if (fetch_go) begin
        fk <= fetch_tail ? 4'd0 : fk + 4'd1;
        fp <= fp + PTR_W'(fetch_tail);
      end
      i_vld <= issue_fill || issue_read;
    end
  end

  always_ff @(posedge clk) begin
    i_fill <= issue_fill;
    i_head <= fk == 4'd0;
    i_tail <= fetch_tail;
    i_fields <= {d_group[fp[DESC_AW-1:0]], f_len};
  end

  // STAGE ENTRY
  // Length and group of a head read from the buffer are taken from its
  // descriptor, so an uncorrectable sideband error cannot change them.
  assign land     = i_vld || bypass;
  assign new_data = (rx_data & {DATA_W{bypass}}) | (dec_data & {DATA_W{i_vld && !i_fill}});

  always_comb begin
    if (bypass) begin
      new_sb = {rx_sb[SB_W-1:SB_TAIL+1], fetch_tail, fk == 4'd0};
    end else if (i_fill) begin
      new_sb = '0;
      new_sb[SB_POISON] = 1'b1;
      new_sb[SB_TAIL] = i_tail;
    end else begin
      new_sb = {dec_sb[SB_W-1:SB_TAIL+1], i_tail, i_head};
      new_sb[SB_POISON] = dec_sb[SB_POISON] || any_unc;
      if (i_head) begin
        new_sb[SB_GRP_HI:SB_LEN_LO] = i_fields;
      end
    end
  end

  assign new_corr = i_vld && !i_fill && any_corr && !any_unc;
  assign new_unc  = i_vld && !i_fill && any_unc;

  assign keep0 = pop ? s_vld[1] : s_vld[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_vld <= '0;
    end else begin
      s_vld[0] <= keep0 || land;
      s_vld[1] <= (!pop && s_vld[1]) || (keep0 && land);
    end
  end

  always_comb begin
    if (pop && s_vld[1]) begin
      stage_data = s_data[1];
      stage_sb   = s_sb[1];
    end else if (!keep0 && land) begin
      stage_data = new_data;
      stage_sb   = new_sb;
    end else begin
      stage_data = s_data[0];
      stage_sb   = s_sb[0];
    end
  end

  always_ff @(posedge clk) begin
    s_data[0] <= stage_data;
    s_sb[0]   <= stage_sb;
    if (pop && s_vld[1]) begin
      s_cred[0] <= s_cred[1];
      s_corr[0] <= s_corr[1];
      s_unc[0]  <= s_unc[1];
    end else if (!keep0 && land) begin
      s_cred[0] <= !i_fill || bypass;
      s_corr[0] <= new_corr;
      s_unc[0]  <= new_unc;
    end
    if (keep0 && land) begin
      s_data[1] <= new_data;
      s_sb[1]   <= new_sb;
      s_cred[1] <= !i_fill || bypass;
      s_corr[1] <= new_corr;
      s_unc[1]  <= new_unc;
    end
  end

  // LAUNCH
  assign launch_data = s_data[0];
  assign launch_sb   = s_sb[0];
  assign l_tail      = s_sb[0][SB_TAIL];
  assign crd_free    = pop && s_cred[0];
  assign ecc_corr    = pop_take && s_corr[0];
  assign ecc_uncorr  = pop_take && s_unc[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lp <= '0;
      wp <= '0;
    end else begin
      lp <= lp + PTR_W'(pop && l_tail);
      wp <= wp + PTR_W'(alloc);
    end
  end

  // FRONT CHECK
  // Checks run up to three packets ahead of the request pointer. The health
  // bits come back two edges after the start, and the result is written into
  // the descriptor before the packet may be requested.
  assign flush   = xb_reject || xb_withdraw;
  assign ahead   = cp - rq;
  assign c_ready = cp != wp && d_decided[cp[DESC_AW-1:0]] && ahead < PTR_W'(3) && !hold && !flush;
  assign c_skip  = c_ready && d_drop[cp[DESC_AW-1:0]];
  assign c_want  = c_ready && !d_drop[cp[DESC_AW-1:0]];

  // REFRESH
  // Checked packets waiting in the window are checked again and keep their
  // last result until the new one lands. The packet at the request pointer
  // goes first, as soon as no check of it is in flight and unless it is
  // requested now, so its result never turns stale. The others follow oldest
  // result first, and take the lookup ahead of a first check only once their
  // result is stale.
  for (genvar k = 0; k < 3; k++) begin : g_refresh
    assign rf_index[k] = rq[DESC_AW-1:0] + DESC_AW'(k);
    assign rf_age[k]   = chk_age[rf_index[k][1:0]];
    assign rf_cand[k]  = PTR_W'(k) < ahead && (k != 0 || !d_drop[rf_index[k]])
                      && !(c1_vld && c1_index == rf_index[k]) && !(c2_vld && c2_index == rf_index[k]);
  end

  always_comb begin
    rf_pick     = rf_index[0];
    rf_pick_age = '0;
    for (int k = 2; k >= 1; k--) begin
      if (rf_cand[k] && rf_age[k] >= rf_pick_age) begin
        rf_pick     = rf_index[k];
        rf_pick_age = rf_age[k];
      end
    end
  end

  assign rf_front = rf_cand[0] && !(r_checked && !r_stale && open_free);
  assign rf_want  = (rf_front || |rf_cand[2:1]) && !hold && !flush;
  assign rf_first = rf_want && (rf_front || rf_pick_age >= 3'(CHECK_LIFE) || !c_want);
  assign rf_next  = rf_front ? rf_index[0] : rf_pick;

  assign chk_want  = c_want || rf_want;
  assign chk_group = rf_first ? chk_slot_group[rf_next[1:0]] : d_group[cp[DESC_AW-1:0]];
  assign rf_start  = rf_first && chk_ok;
  assign chk_start = c_want && !rf_first && chk_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_vld <= 1'b0;
      c2_vld <= 1'b0;
    end else begin
      c1_vld <= chk_start || rf_start;
      c2_vld <= c1_vld && !flush;
    end
  end

  // A refresh reads its group from a copy made at the first check, since a
  // select of the descriptors behind the late refresh choice cost each VC
  // three copies of that select in synthesis.
  always_ff @(posedge clk) begin
    if (chk_start) begin
      chk_slot_group[cp[1:0]] <= d_group[cp[DESC_AW-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (chk_start || rf_start) begin
      c1_ref   <= rf_start;
      c1_index <= rf_start ? rf_next : cp[DESC_AW-1:0];
    end
    c2_ref   <= c1_ref;
    c2_index <= c1_index;
  end

  // A refresh whose packet has been pushed is dropped. One that finds no
  // plane marks its packet dropped a cycle later, if the packet is still
  // waiting, and holds its request meanwhile. The packet may be pushed on
  // its last answer in the cycle the refresh lands, so the enables take no
  // grant or decision input.
  assign rf_offset      = c2_index - rq[DESC_AW-1:0];
  assign rf_drop_offset = rf_drop_index - rq[DESC_AW-1:0];
  assign s_plane        = d_plane[c2_index];
  assign chk_done       = c2_vld && !flush && (!c2_ref || PTR_W'(rf_offset) < ahead);
  assign chk_first      = chk_done && !c2_ref;
  assign rf_drop_now    = rf_drop_vld && !flush && !d_drop[rf_drop_index] && PTR_W'(rf_drop_offset) < ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_drop_vld <= 1'b0;
    end else begin
      rf_drop_vld <= chk_done && c2_ref && chk_drop;
    end
  end

  always_ff @(posedge clk) begin
    rf_drop_index <= c2_index;
  end

  // CHECK AGE
  // The crossbar trusts a request that reaches an empty queue for its first
  // cycle, so a check result may be pushed only while it is less than
  // CHECK_LIFE cycles old. The window of checked packets never spans more
  // than four slots.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (chk_done && c2_index[1:0] == 2'(i)) begin
        chk_age[i] <= '0;
      end else if (chk_age[i] != '1) begin
        chk_age[i] <= chk_age[i] + 3'd1;
      end
    end
  end

  if (ESCAPE) begin : g_escape
    assign chk_plane = s_plane;
    assign chk_drop  = !chk_up[s_plane];
    assign ck_valid  = 1'b0;
    assign ck_age    = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_time;
    assign unused_time = ^{now, idle_gap, ck_clear};
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_adaptive
    logic [PLANE_W-1:0] next_plane;
    logic [PTR_W-1:0]   probe_ptr;   // first packet allocated after the probe started
    logic [TS_W-1:0]    probe_time;
    logic [TS_W-1:0]    probe_end;   // tick at which the probe completed
    logic [TS_W-1:0]    probe_age;
    logic               wait_vld;
    logic [TS_W-1:0]    wait_start;
    logic [TS_W-1:0]    wait_end;
    logic [TS_W-1:0]    wait_age;
    logic [TS_W-1:0]    ck_time;
    logic               probe_done;
    logic               probe_seen;  // launch pointer has reached the probe
    logic               probe_old;
    logic               wait_old;
    logic               promote;
    logic               slot_free;
    logic               store;

    // NEXT HEALTHY PLANE
    // A packet whose plane went down takes the next healthy plane after it,
    // the same rule as a head whose stored plane is down. A lowest-load pick
    // here could send the packet to another plane than its flow's later heads.
    always_comb begin
      next_plane = s_plane;
      for (int k = NUM_PLANES - 1; k >= 1; k--) begin
        if (chk_up[s_plane + PLANE_W'(k)]) begin
          next_plane = s_plane + PLANE_W'(k);
        end
      end
    end

    assign chk_plane = chk_up[s_plane] ? s_plane : next_plane;
    assign chk_drop  = !(|chk_up);

    // DRAIN CHECKPOINT
    // A probe completes once every packet allocated before it has left the
    // launch register. A completed probe waits until its completion tick is
    // one gap old and then becomes the checkpoint: every head decided before
    // the probe started has been gone for at least a gap. The launch pointer
    // steps by one, so it meets the probe pointer exactly, and the meeting is
    // kept until the probe is taken.
    //
    // Ages are 13-bit differences. A probe is discarded, and a running one
    // restarted, once its start is 4,096 ticks old. The checkpoint is kept
    // until its age reaches 8,191 ticks, because the next promotion can take
    // up to twice the gap plus a packet's stay. It is dropped there before
    // its age wraps.
    //
    // A head whose write-back was dropped is in no entry's last-seen time, so
    // the checkpoint and the waiting probe are discarded and a probe is
    // started that covers it. No entry expires until that probe has aged.
    assign probe_age  = now - probe_time;
    assign wait_age   = now - wait_start;
    assign probe_old  = probe_age[TS_W-1];
    assign wait_old   = wait_age[TS_W-1];
    assign probe_done = probe_seen || lp == probe_ptr;
    assign promote    = wait_vld && !wait_old && TS_W'(now - wait_end) >= TS_W'(idle_gap);
    assign slot_free  = !wait_vld || promote || wait_old;
    assign store      = probe_done && slot_free && !probe_old;
    assign ck_age     = now - ck_time;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_ptr  <= '0;
        probe_time <= '0;
        probe_end  <= '0;
        probe_seen <= 1'b0;
        wait_vld   <= 1'b0;
        wait_start <= '0;
        wait_end   <= '0;
        ck_valid   <= 1'b0;
        ck_time    <= '0;
      end else if (ck_clear) begin
        probe_ptr  <= wp;
        probe_time <= now;
        probe_seen <= 1'b0;
        wait_vld   <= 1'b0;
        ck_valid   <= 1'b0;
      end else begin
        if (promote) begin
          ck_valid <= 1'b1;
          ck_time  <= wait_start;
        end else if (&ck_age) begin
          ck_valid <= 1'b0;
        end

        if (store) begin
          wait_vld   <= 1'b1;
          wait_start <= probe_time;
          wait_end   <= probe_seen ? probe_end : now;
        end else if (slot_free) begin
          wait_vld <= 1'b0;
        end

        if (store || probe_old) begin
          probe_ptr  <= wp;
          probe_time <= now;
          probe_seen <= 1'b0;
        end else begin
          probe_seen <= probe_done;
          if (!probe_seen) begin
            probe_end <= now;
          end
        end
      end
    end
  end

  // A first check and a refresh can both find no plane in one cycle, for two packets.
  assign drop_first   = chk_first && chk_drop;
  assign drop_refresh = rf_drop_now;

  // REQUESTS
  // The request pointer passes a dropped packet only after its last flit has
  // been discarded at the launch register. Otherwise the next packet could be
  // granted while the dropped flits still sit in front of it.
  //
  // A second request may be pushed while the first one waits only when the
  // first is a two-flit packet, the one case where waiting for its grant
  // would leave a gap on the plane.
  assign resolved  = xb_grant || xb_reject;
  assign ug_after  = ug - 2'(resolved) - 2'(xb_withdraw);
  assign rem_short = ug == 2'd2 && resolved ? ug_short[1] : ug_short[0];
  assign allowed   = !hold && !flush && (ug_after == 2'd0 || (ug_after == 2'd1 && rem_short));
  assign open_free = !hold && (ug == 2'd0 || (ug == 2'd1 && ug_short[0]));

  // A packet counts as checked once no first check of its own is in flight.
  assign c1_rq       = c1_vld && !c1_ref && c1_index == rq[DESC_AW-1:0];
  assign c2_rq       = c2_vld && !c2_ref && c2_index == rq[DESC_AW-1:0];
  assign r_checked   = rq != cp && !c1_rq && !c2_rq;
  assign r_gone      = (wp - lp) < (wp - rq);
  assign r_skip      = r_checked && d_drop[rq[DESC_AW-1:0]] && r_gone && !hold && !flush;
  assign r_stale     = chk_age[rq[1:0]] >= 3'(CHECK_LIFE);
  assign normal_want = r_checked && !d_drop[rq[DESC_AW-1:0]] && !r_stale && allowed
                    && !(rf_drop_vld && rf_drop_index == rq[DESC_AW-1:0]);
  assign direct_want = dec_vld && !dec_drop && rq == cp && rq[DESC_AW-1:0] == dec_index && !(c1_vld && !c1_ref) && !(c2_vld && !c2_ref) && allowed;
  assign push_want   = normal_want || direct_want;
  assign push        = push_want && push_ok;
  assign push_plane  = direct_want ? dec_plane : d_plane[rq[DESC_AW-1:0]];
  assign push_len    = d_len[rq[DESC_AW-1:0]];
  assign push_group  = d_group[rq[DESC_AW-1:0]];

  // OUTSTANDING REQUESTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ug   <= '0;
      hold <= 1'b0;
    end else begin
      ug   <= ug_after + 2'(push);
      hold <= hold ? ug_after != 2'd0 : xb_reject && ug == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (resolved) begin
      ug_ptr[0]   <= ug_ptr[1];
      ug_short[0] <= ug_short[1];
    end
    if (push) begin
      ug_ptr[ug_after[0]]   <= rq;
      ug_short[ug_after[0]] <= d_len[rq[DESC_AW-1:0]] == LEN_W'(MIN_LEN);
    end
  end

  // CHECK AND REQUEST POINTERS
  // A rejected packet goes back to the front check. Any younger request still
  // queued in the crossbar must be rejected as well before checks resume. A
  // withdrawn request goes back to the front check alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cp <= '0;
      rq <= '0;
    end else if (xb_reject) begin
      if (!hold) begin
        cp <= ug_ptr[0];
        rq <= ug_ptr[0];
      end
    end else if (xb_withdraw) begin
      cp <= ug_ptr[1];
      rq <= ug_ptr[1];
    end else begin
      cp <= cp + PTR_W'(chk_start || c_skip || (push && direct_want));
      rq <= rq + PTR_W'(push || r_skip);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(xb_take && !s_vld[0]));
      assert (!(pop_take && pop_drop));
      assert (!(land && keep0 && !pop && s_vld[1]));
      assert (!(ram_write && occ == (BUF_AW+1)'(BUF_DEPTH)));
      assert (held <= (BUF_AW+1)'(BUF_DEPTH));
      assert (!(alloc && desc_full));
      assert (!(resolved && ug == 2'd0));
      assert (!(xb_withdraw && (ug != 2'd2 || resolved || ESCAPE)));
      assert (!(xb_grant && hold));
    end
  end

endmodule
