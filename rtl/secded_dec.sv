// SEC-DED corrector for one word, matching secded_enc.
module secded_dec #(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = 8
) (
  input  logic [DATA_W-1:0]  data_in,
  input  logic [CHECK_W-1:0] check_in,
  output logic [DATA_W-1:0]  data_out,
  output logic               corrected,
  output logic               uncorrectable
);

  // COLUMN TABLE
  function automatic logic [DATA_W*CHECK_W-1:0] columns();
    logic [DATA_W*CHECK_W-1:0] table_bits;
    int found;
    int ones;
    table_bits = '0;
    found = 0;
    for (int weight = 3; weight <= CHECK_W; weight += 2) begin
      for (int value = 0; value < (1 << CHECK_W); value++) begin
        ones = 0;
        for (int b = 0; b < CHECK_W; b++) begin
          ones += (value >> b) & 1;
        end
        if (ones == weight && found < DATA_W) begin
          table_bits[found*CHECK_W +: CHECK_W] = CHECK_W'(value);
          found++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [DATA_W*CHECK_W-1:0] H = columns();

  logic [CHECK_W-1:0] recomputed;
  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;
  logic               check_hit;

  // SYNDROME
  secded_enc #(
    .DATA_W (DATA_W),
    .CHECK_W(CHECK_W)
  ) u_enc (
    .data (data_in),
    .check(recomputed)
  );

  assign syndrome = recomputed ^ check_in;

  // CORRECTION
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      flip[i] = syndrome == H[i*CHECK_W +: CHECK_W];
    end
  end

  always_comb begin
    check_hit = 1'b0;
    for (int j = 0; j < CHECK_W; j++) begin
      check_hit = check_hit | (syndrome == CHECK_W'(1 << j));
    end
  end

  assign data_out      = data_in ^ flip;
  assign corrected     = (|flip) | check_hit;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
