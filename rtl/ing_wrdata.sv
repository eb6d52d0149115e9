// Buffer write word: lane and sideband SEC-DED encode with error injection.
module ing_wrdata
  import altamaha_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [DATA_W-1:0]    rx_data,
  input  logic [SB_W-1:0]      rx_sb,
  input  logic                 rx_vc,
  input  logic [NUM_VCS-1:0]   ram_write,
  input  logic                 inj_arm,
  input  logic                 inj_vc,
  input  logic [2:0]           inj_word,
  input  logic [5:0]           inj_bit_a,
  input  logic [5:0]           inj_bit_b,
  input  logic                 inj_double,
  input  logic [3:0]           inj_skip,
  output logic [5*LANE_W-1:0]  wr_words,
  output logic                 inj_done
);

  logic [LANES*LANE_CHECK_W-1:0] lane_check;
  logic [SB_CHECK_W-1:0]         sb_check;
  logic [LANE_W-1:0]             check_word;
  logic [3:0]                    skipped;
  logic                          fired;
  logic                          shot;
  logic                          hit;
  logic [LANE_W-1:0]             flip;

  // ENCODE
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    secded_enc #(
      .DATA_W (LANE_W),
      .CHECK_W(LANE_CHECK_W)
    ) u_enc (
      .data (rx_data[l*LANE_W +: LANE_W]),
      .check(lane_check[l*LANE_CHECK_W +: LANE_CHECK_W])
    );
  end

  secded_enc #(
    .DATA_W (SB_W),
    .CHECK_W(SB_CHECK_W)
  ) u_sb_enc (
    .data (rx_sb),
    .check(sb_check)
  );

  assign check_word = {10'b0, sb_check, rx_sb, lane_check};

  // INJECTION
  // The flip is taken from registers and the flit's VC only, not from the write enable, whose
  // receive checks would put it on the buffer write path. A flipped word that is not written
  // does no harm, and the other VC never sees the flip.
  assign shot = inj_arm && !fired && rx_vc == inj_vc && skipped == inj_skip;
  assign hit  = shot && ram_write[inj_vc];
  assign flip = (LANE_W'(1) << inj_bit_a) | (LANE_W'(inj_double) << inj_bit_b);

  always_ff @(posedge clk) begin
    if (!rst_n || !inj_arm) begin
      skipped <= '0;
      fired   <= 1'b0;
    end else begin
      if (ram_write[inj_vc] && !fired) begin
        skipped <= skipped + 4'd1;
      end
      if (hit) begin
        fired <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_done <= 1'b0;
    end else begin
      inj_done <= hit;
    end
  end

  // WRITE WORDS
  for (genvar w = 0; w < LANES; w++) begin : g_word
    assign wr_words[w*LANE_W +: LANE_W] = rx_data[w*LANE_W +: LANE_W] ^ (flip & {LANE_W{shot && inj_word == 3'(w)}});
  end

  assign wr_words[LANES*LANE_W +: LANE_W] = check_word ^ (flip & {LANE_W{shot && inj_word == 3'(LANES)}});

endmodule
