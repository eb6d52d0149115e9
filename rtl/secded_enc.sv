// SEC-DED check-bit generator for one word, odd-weight column code.
module secded_enc #(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = 8
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  // COLUMN TABLE
  // Columns are taken in order of weight (3, then 5, ...) and value, so every
  // data column has odd weight and a double error never aliases a single one.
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

  // PARITY TREES
  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      check = check ^ (H[i*CHECK_W +: CHECK_W] & {CHECK_W{data[i]}});
    end
  end

endmodule
