// Head pipeline: flow hash, flow-table lookup and write-back, plane decision.
module ing_head
  import altamaha_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   port_id,
  input  logic [31:0]                  cfg_hash_seed,
  input  logic [15:0]                  cfg_timer_div,
  input  logic                         head_vld,
  input  logic                         head_vc,
  input  logic [4:0]                   head_index,
  input  logic [GROUP_W-1:0]           head_group,
  input  logic [63:0]                  head_label,
  output logic [GROUP_W-1:0]           hl_group,
  input  logic [NUM_PLANES-1:0]        hl_up,
  input  logic [NUM_PLANES*LOAD_W-1:0] plane_load,
  input  logic                         ck_valid,     // adaptive VC drain checkpoint
  input  logic [TS_W-1:0]              ck_age,
  output logic                         dec_vld,
  output logic                         dec_vc,
  output logic [4:0]                   dec_index,
  output logic [PLANE_W-1:0]           dec_plane,
  output logic                         dec_drop,
  output logic                         collision,
  output logic                         wb_lost,      // a write-back was dropped for want of a port cycle
  output logic [TS_W-1:0]              now,
  output logic                         ready
);

  logic [31:0]          hash_mix;
  logic [FT_AW-1:0]     hash_index;
  logic                 h2_vld;
  logic                 h2_vc;
  logic [4:0]           h2_index;
  logic [PLANE_W-1:0]   h2_esc_plane;
  logic [FT_AW-1:0]     h2_ft;
  logic [TAG_W-1:0]     h2_tag;
  logic                 h3_vld;
  logic                 h3_vc;
  logic [4:0]           h3_index;
  logic [PLANE_W-1:0]   h3_esc_plane;
  logic [FT_AW-1:0]     h3_ft;
  logic [TAG_W-1:0]     h3_tag;
  logic [FT_AW-1:0]     walk_addr;
  logic [15:0]          prescale;
  logic                 tick;
  logic [TS_W-1:0]      now_next;
  logic [PLANE_W-1:0]   rotate;
  logic                 ram_en;
  logic                 ram_wr;
  logic [FT_AW-1:0]     ram_addr;
  logic [31:0]          ram_wdata;
  logic [31:0]          ram_rdata;
  logic                 rd_req;
  logic                 wb_req;
  logic                 wb_need;
  logic                 pick_used;
  logic                 wb_write;
  logic [31:0]          wb_word;
  logic                 pending_vld;
  logic                 pending_pick;   // pending word records a new plane
  logic [FT_AW-1:0]     pending_addr;
  logic [30:0]          pending_word;   // valid bit of the word is always set
  logic                 pending_write;
  logic                 pending_load;
  logic                 pick_lost;      // a new plane meets a waiting one
  logic                 pick_kept;
  logic                 read_is_wb;
  logic                 read_is_pending;
  logic                 wb_is_pending;
  logic                 forward;
  logic [31:0]          entry_word;

  // FLOW HASH
  // The seed enters ahead of a sum, so its carries change which labels share an entry.
  assign hash_mix   = (head_label[63:32] ^ cfg_hash_seed) + head_label[31:0];
  assign hash_index = hash_mix[7:0] ^ hash_mix[15:8] ^ hash_mix[23:16] ^ hash_mix[31:24];

  // HEAD PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_vld <= 1'b0;
      h3_vld <= 1'b0;
    end else begin
      h2_vld <= head_vld;
      h3_vld <= h2_vld;
    end
  end

  always_ff @(posedge clk) begin
    if (head_vld) begin
      h2_vc    <= head_vc;
      h2_index <= head_index;
      h2_esc_plane <= head_group[PLANE_W-1:0];
      h2_ft    <= hash_index;
      h2_tag   <= hash_mix[31:16];
      hl_group <= head_group;
    end
    h3_vc    <= h2_vc;
    h3_index <= h2_index;
    h3_esc_plane <= h2_esc_plane;
    h3_ft    <= h2_ft;
    h3_tag   <= h2_tag;
  end

  // TABLE WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_addr <= '0;
      ready     <= 1'b0;
    end else if (!ready) begin
      walk_addr <= walk_addr + FT_AW'(1);
      ready     <= walk_addr == FT_AW'(FT_DEPTH - 1);
    end
  end

  // TICK TIMER
  assign tick     = prescale >= cfg_timer_div;
  assign now_next = now + TS_W'(tick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      now      <= '0;
    end else begin
      prescale <= tick ? 16'd0 : prescale + 16'd1;
      now      <= now_next;
    end
  end

  // FLOW TABLE PORT
  // The read always takes the port. A write-back that meets a read waits in
  // the pending register and is written in the next cycle without a read,
  // ahead of any newer write-back, which then waits in its place.
  assign rd_req = h2_vld && !h2_vc;
  assign wb_req = h3_vld && !h3_vc && wb_need;

  assign read_is_wb      = h2_ft == h3_ft;
  assign read_is_pending = h2_ft == pending_addr;
  assign wb_is_pending   = h3_ft == pending_addr;

  assign pending_write = ready && !rd_req && pending_vld;
  assign wb_write      = ready && !rd_req && !pending_vld && wb_req;

  // A second one-flit cut that comes before two cycles without an adaptive
  // head finds the pending register taken, and one write-back is dropped. A
  // new plane is kept over a time refresh. Of two new planes the waiting one
  // is kept, and the newer head, which is always a one-flit cut, is dropped
  // with its packet, so no packet leaves on a plane that its entry lacks. The
  // flag does not wait for wb_need, which keeps the decision out of the
  // checkpoint logic, so a head without a write-back can restart the
  // checkpoint too.
  assign wb_lost      = rd_req && pending_vld && h3_vld && !h3_vc && !wb_is_pending;
  assign pick_lost    = wb_lost && pending_pick;
  assign pending_load = wb_req && (rd_req ? !wb_lost || !pending_pick : pending_vld);

  assign ram_en    = !ready || rd_req || pending_write || wb_write;
  assign ram_wr    = !ready || pending_write || wb_write;
  assign ram_addr  = !ready ? walk_addr : (rd_req ? h2_ft : (pending_vld ? pending_addr : h3_ft));
  assign ram_wdata = (!ready || pending_vld) ? ({1'b1, pending_word} & {32{ready}}) : wb_word;

  flow_ram u_flow_ram (
    .clk  (clk),
    .en   (ram_en),
    .wr   (ram_wr),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // PENDING WRITE-BACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_vld <= 1'b0;
      forward     <= 1'b0;
    end else begin
      pending_vld <= pending_load || (pending_vld && rd_req);
      forward     <= rd_req && (pending_load ? read_is_wb : pending_vld && read_is_pending);
    end
  end

  // A write-back that replaces a waiting new plane of its own entry carries
  // that plane, which the table does not hold yet, so it still counts as new.
  assign pick_kept = rd_req && pending_vld && wb_is_pending && pending_pick;

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_pick <= pick_used || pick_kept;
      pending_addr <= h3_ft;
      pending_word <= wb_word[30:0];
    end
  end

  // The compare is made in the read cycle, so the decision sees one select.
  assign entry_word = forward ? {1'b1, pending_word} : ram_rdata;

  // PLANE DECISION
  logic                 e_valid;
  logic [PLANE_W-1:0]   e_plane;
  logic [TS_W-1:0]      e_time;
  logic [TAG_W-1:0]     e_tag;
  logic [TS_W-1:0]      e_age;
  logic                 expired;
  logic                 hit;
  logic                 stored_up;
  logic [PLANE_W-1:0]   pick_plane;
  logic                 pick_found;
  logic [PLANE_W-1:0]   next_plane;
  logic                 next_found;
  logic [PLANE_W-1:0]   esc_plane;
  logic [PLANE_W-1:0]   pick_offset;

  assign e_valid = entry_word[31];
  assign e_plane = entry_word[30:29];
  assign e_time  = entry_word[28:16];
  assign e_tag   = entry_word[15:0];

  // EXPIRY
  // The entry was last seen before the checkpoint's probe started, so every
  // packet it counted left at least a gap ago.
  assign e_age     = now - e_time;
  assign expired   = ck_valid && e_age > ck_age;
  assign hit       = e_valid && !expired;
  assign stored_up = hl_up[e_plane];
  assign esc_plane = h3_esc_plane;

  assign pick_offset = port_id + rotate;

  ing_plane_pick u_pick (
    .up    (hl_up),
    .load  (plane_load),
    .offset(pick_offset),
    .plane (pick_plane),
    .found (pick_found)
  );

  // next healthy plane after the stored one
  always_comb begin
    next_plane = e_plane;
    next_found = 1'b0;
    for (int k = NUM_PLANES - 1; k >= 1; k--) begin
      if (hl_up[e_plane + PLANE_W'(k)]) begin
        next_plane = e_plane + PLANE_W'(k);
        next_found = 1'b1;
      end
    end
  end

  always_comb begin
    dec_plane  = pick_plane;
    dec_drop   = 1'b0;
    wb_need    = 1'b0;
    pick_used  = 1'b0;
    collision  = 1'b0;
    if (h3_vc) begin
      dec_plane = esc_plane;
      dec_drop  = !hl_up[esc_plane];
    end else if (!hit) begin
      dec_drop  = !pick_found || pick_lost;
      wb_need   = pick_found;
      pick_used = pick_found;
    end else if (!stored_up) begin
      // Owner or not, the head refreshes only the time. A new plane written
      // here would pull a colliding flow of another group onto it within its
      // gap. Queued packets of the flow are moved by their front check with
      // the same next-plane rule.
      dec_plane  = next_plane;
      dec_drop   = !next_found;
      wb_need    = 1'b1;
      collision  = e_tag != h3_tag;
    end else begin
      dec_plane = e_plane;
      wb_need   = 1'b1;
      collision = e_tag != h3_tag;
    end
    collision = collision && h3_vld;
  end

  // WRITE-BACK WORD
  // Selected on hit alone, so the stored plane's health stays out of the
  // write-data select.
  assign wb_word = hit ? {1'b1, e_plane, now, e_tag} : {1'b1, pick_plane, now, h3_tag};

  assign dec_vld   = h3_vld;
  assign dec_vc    = h3_vc;
  assign dec_index = h3_index;

  // TIE-BREAK ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
    end else if (h3_vld && pick_used) begin
      rotate <= rotate + PLANE_W'(1);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_req && ram_wr));
      assert (!(head_vld && !ready));
    end
  end

endmodule
