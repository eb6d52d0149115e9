// Link receive register with credit, framing, length and escape-room checks.
module ing_rx
  import altamaha_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready,
  input  logic                 lnk_sender_rdy,
  input  logic                 lnk_vld,
  input  logic                 lnk_vc,
  input  logic [DATA_W-1:0]    lnk_data,
  input  logic [SB_W-1:0]      lnk_sb,
  input  logic [NUM_VCS-1:0]   lnk_crd,
  input  logic [BUF_AW:0]      esc_held,    // flits held by the escape VC
  input  logic [NUM_VCS-1:0]   desc_full,
  output logic [DATA_W-1:0]    rx_data,
  output logic [SB_W-1:0]      rx_sb,
  output logic                 rx_vc,
  output logic                 acc_vld,     // flit kept, on VC rx_vc
  output logic                 acc_head,
  output logic                 cut_vld,
  output logic                 cut_vc,
  output logic [LEN_W-1:0]     cut_count,   // flits received before the cut
  output logic                 disc_credit, // discarded flit that came with a credit
  output logic [1:0]           link_err,
  output logic                 sender_up,   // link sender out of reset, one cycle late
  output logic [NUM_VCS*(BUF_AW+1)-1:0] reclaim  // unused sender credits taken back
);

  logic                 rx_vld;
  logic [NUM_VCS-1:0]   crd_late;
  logic [BUF_AW:0]      mirror [NUM_VCS];
  logic                 in_pkt;
  logic                 pkt_vc;
  logic [LEN_W-1:0]     remain;
  logic [LEN_W-1:0]     count;
  logic                 rx_head;
  logic                 rx_tail;
  logic [LEN_W-1:0]     rx_len;
  logic                 has_credit;
  logic                 expected;
  logic                 fresh;
  logic                 len_ok;
  logic                 room_ok;
  logic                 discard;
  logic [BUF_AW+1:0]    esc_need;

  // RECEIVE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_vld    <= 1'b0;
      sender_up <= 1'b0;
    end else begin
      rx_vld    <= lnk_vld && ready && lnk_sender_rdy;
      sender_up <= lnk_sender_rdy;
    end
  end

  always_ff @(posedge clk) begin
    rx_vc   <= lnk_vc;
    rx_data <= lnk_data;
    rx_sb   <= lnk_sb;
  end

  assign rx_head = rx_sb[SB_HEAD];
  assign rx_tail = rx_sb[SB_TAIL];
  assign rx_len  = rx_sb[SB_LEN_HI:SB_LEN_LO];

  // CREDIT MIRROR
  // The returned pulses are added two edges late, so a flit is checked against
  // the credits returned strictly before the cycle it was on the link.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_late <= '0;
    end else begin
      crd_late <= lnk_crd;
    end
  end

  // A sender in reset forgets its credits, so while it is down the mirror is
  // handed back to the pending count every cycle, with the pulses still on
  // their way. No flit is received in those cycles.
  assign has_credit = mirror[rx_vc] != '0;

  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VCS; v++) begin
      if (!rst_n) begin
        mirror[v] <= '0;
      end else if (!sender_up) begin
        mirror[v] <= (BUF_AW+1)'(crd_late[v]);
      end else begin
        mirror[v] <= mirror[v] + (BUF_AW+1)'(crd_late[v]) - (BUF_AW+1)'(rx_vld && rx_vc == 1'(v) && has_credit);
      end
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      reclaim[v*(BUF_AW+1) +: BUF_AW+1] = sender_up ? '0 : mirror[v];
    end
  end

  // FRAMING CHECKS
  assign expected = in_pkt && rx_vld && rx_vc == pkt_vc && !rx_head && rx_tail == (remain == LEN_W'(1)) && has_credit;
  assign cut_vld  = in_pkt && !expected;
  assign fresh    = rx_vld && !expected;

  assign len_ok   = rx_len >= LEN_W'(MIN_LEN) && rx_len <= LEN_W'(MAX_LEN);
  assign esc_need = (BUF_AW+2)'(esc_held) + (BUF_AW+2)'(rx_len) + (BUF_AW+2)'(ESC_RESERVE);
  assign room_ok  = !rx_vc || esc_need <= (BUF_AW+2)'(BUF_DEPTH);

  assign acc_head    = fresh && rx_head && len_ok && has_credit && room_ok && !desc_full[rx_vc];
  assign acc_vld     = expected || acc_head;
  assign discard     = fresh && !acc_head;
  assign disc_credit = discard && has_credit;
  assign cut_vc      = pkt_vc;
  assign cut_count   = count;
  assign link_err    = 2'(cut_vld) + 2'(discard);

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_pkt <= 1'b0;
    end else if (acc_head) begin
      in_pkt <= 1'b1;
    end else if (expected) begin
      in_pkt <= remain != LEN_W'(1);
    end else if (cut_vld) begin
      in_pkt <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_head) begin
      pkt_vc <= rx_vc;
      remain <= rx_len - LEN_W'(1);
      count  <= LEN_W'(1);
    end else if (expected) begin
      remain <= remain - LEN_W'(1);
      count  <= count + LEN_W'(1);
    end
  end

endmodule
