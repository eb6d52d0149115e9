// Pending link credits per VC, returned at one pulse per VC per cycle.
module ing_credit
  import altamaha_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ready,
  input  logic               sender_up,
  input  logic [NUM_VCS*(BUF_AW+1)-1:0] reclaim,
  input  logic [NUM_VCS-1:0] freed,     // flit with a credit left the VC
  input  logic [NUM_VCS-1:0] discarded, // flit with a credit dropped at receive
  output logic [NUM_VCS-1:0] lnk_crd
);

  logic [BUF_AW:0]      pending [NUM_VCS];
  logic [NUM_VCS-1:0]   emit;

  // The initial credits sit in the counters from reset and leave once ready is up.
  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      emit[v] = ready && sender_up && pending[v] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending[0] <= (BUF_AW+1)'(ADAPT_CREDITS);
      pending[1] <= (BUF_AW+1)'(ESC_CREDITS);
      lnk_crd    <= '0;
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        pending[v] <= pending[v]
                      + reclaim[v*(BUF_AW+1) +: BUF_AW+1]
                      + (BUF_AW+1)'(freed[v])
                      + (BUF_AW+1)'(discarded[v])
                      - (BUF_AW+1)'(emit[v]);
      end
      lnk_crd <= emit;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pending[0] <= (BUF_AW+1)'(ADAPT_CREDITS));
      assert (pending[1] <= (BUF_AW+1)'(ESC_CREDITS));
    end
  end

endmodule
