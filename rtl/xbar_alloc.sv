// Wavefront allocator of the planes to the requesters.
module xbar_alloc
  import altamaha_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [NUM_REQ-1:0]                 head_vld,
  input  logic [NUM_REQ-1:0]                 head_ok,
  input  logic [NUM_REQ-1:0][PLANE_W-1:0]    head_plane,
  input  logic [NUM_REQ-1:0][LEN_W-1:0]      head_len,
  input  logic [NUM_REQ-1:0]                 head_vc,
  input  logic [NUM_PLANES-1:0][NUM_REQ-1:0] crd_ok,
  input  logic [NUM_PLANES-1:0]              pln_ready,
  output logic [NUM_PLANES-1:0][NUM_REQ-1:0] grant,
  output logic [NUM_REQ-1:0]                 pop,
  output logic [NUM_PLANES-1:0][NUM_REQ-1:0] sel_d,   // next select, registered again in every lane
  output logic [NUM_PLANES-1:0][NUM_REQ-1:0] sel_q,
  output logic [NUM_REQ-1:0]                 granted,  // next grant, reject and take, registered in each band
  output logic [NUM_REQ-1:0]                 reject,
  output logic [NUM_REQ-1:0]                 take_d,
  output logic [NUM_PLANES-1:0]              out_vld,
  output logic [NUM_PLANES-1:0]              out_vc
);

  logic [NUM_PLANES-1:0][LEN_W-1:0]                left_q;   // take cycles left, this one included
  logic [NUM_PLANES-1:0]                           vc_q;
  logic [NUM_PLANES-1:0]                           abandon_q; // rest of the packet is not sent
  logic [NUM_PLANES-1:0]                           abandon;
  logic [REQ_W-1:0]                                diag_q;
  logic [NUM_REQ-1:0][REQ_W-1:0]                   age_q;    // boundaries lost by the head
  logic [NUM_PLANES-1:0]                           free_q;   // no take after this cycle
  logic [NUM_REQ-1:0]                              busy_q;   // holds a take after this cycle
  logic [NUM_PLANES-1:0]                           last;
  logic [NUM_PLANES-1:0]                           free_d;
  logic [NUM_REQ-1:0]                              busy_d;
  logic [NUM_REQ-1:0]                              ready;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0]              request;
  logic [NUM_PLANES-1:0][REQ_W-1:0]                start;
  logic [NUM_PLANES-1:0][NUM_REQ-1:0][NUM_REQ-1:0] outranks; // [p][r][s]: s beats r for plane p
  logic [NUM_PLANES-1:0]                           taken;
  logic [NUM_PLANES-1:0][LEN_W-1:0]                len_pick;
  logic [NUM_PLANES-1:0]                           vc_pick;
  logic [NUM_REQ-1:0]                              reject_q;
  logic [NUM_REQ-1:0]                              reject_old; // rejected two cycles ago
  logic [NUM_REQ-1:0]                              flush;
  logic [NUM_REQ-1:0]                              lost;

  // PLANE AND REQUESTER STATE
  // A plane in its last take cycle is free, and so is a requester whose grant
  // ends in this cycle, so back-to-back packets leave no gap. Both flags are
  // registered to keep the length compare off the allocation path.
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      last[p]   = left_q[p] == LEN_W'(1);
      free_d[p] = ~taken[p] & (left_q[p] <= LEN_W'(2));
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      busy_d[r] = granted[r];
      for (int p = 0; p < NUM_PLANES; p++) begin
        busy_d[r] = busy_d[r] | (sel_q[p][r] & (left_q[p] > LEN_W'(2)));
      end
    end
  end

  // REQUESTS
  // For two cycles after a reject, the requester's remaining entry and one
  // pushed before the ingress saw the reject are rejected too, so a younger
  // packet never overtakes a rejected one.
  assign flush = reject_q | reject_old;

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      ready[r]  = head_vld[r] & head_ok[r] & ~flush[r] & ~busy_q[r];
      reject[r] = head_vld[r] & (~head_ok[r] | flush[r]);
      for (int p = 0; p < NUM_PLANES; p++) begin
        request[p][r] = ready[r] & (head_plane[r] == PLANE_W'(p)) & free_q[p] & crd_ok[p][r];
      end
    end
  end

  // PRIORITY
  // Escape heads rank first, then heads that have lost more boundaries, then
  // the wavefront order. The age is needed because a pair that meets at every
  // boundary would otherwise split the plane by its distance along the
  // diagonal rather than take turns. Each row carries a single request, so the
  // wavefront reduces to one chain per plane column starting at the row where
  // the diagonal crosses it. The ranks depend on registers only and settle
  // while the requests are still being formed.
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      start[p] = diag_q + REQ_W'(p);
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int s = 0; s < NUM_REQ; s++) begin
          if (head_vc[s] != head_vc[r]) begin
            outranks[p][r][s] = head_vc[s];
          end else if (age_q[s] != age_q[r]) begin
            outranks[p][r][s] = age_q[s] > age_q[r];
          end else begin
            outranks[p][r][s] = (REQ_W'(s) - start[p]) < (REQ_W'(r) - start[p]);
          end
        end
      end
    end
  end

  // WAVEFRONT
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        grant[p][r] = request[p][r] & ~|(request[p] & outranks[p][r]);
      end
    end
  end

  // GRANT BOOKKEEPING
  // A request on a free plane always wins somebody the plane, so taken and the
  // diagonal step come from the requests and not from the grants.
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      taken[p]    = |request[p];
      vc_pick[p]  = |(grant[p] & head_vc);
      len_pick[p] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        len_pick[p] = len_pick[p] | (head_len[r] & {LEN_W{grant[p][r]}});
        sel_d[p][r] = grant[p][r] | (sel_q[p][r] & ~last[p]);
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      granted[r] = 1'b0;
      lost[r]    = 1'b0;
      take_d[r]  = 1'b0;
      for (int p = 0; p < NUM_PLANES; p++) begin
        granted[r] = granted[r] | grant[p][r];
        lost[r]    = lost[r] | request[p][r];
        take_d[r]  = take_d[r] | sel_d[p][r];
      end
      lost[r] = lost[r] & ~granted[r];
    end
  end

  assign pop = granted | reject;

  // ABANDONED PACKETS
  // A plane whose receiver goes into reset drops the packet it was taking, so
  // the rest of that packet is still taken from the ingress but not sent,
  // even if the plane comes back before the tail.
  always_comb begin
    for (int p = 0; p < NUM_PLANES; p++) begin
      abandon[p] = abandon_q[p] | ~pln_ready[p];
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q    <= '0;
      free_q    <= '1;
      busy_q    <= '0;
      vc_q      <= '0;
      sel_q     <= '0;
      diag_q    <= '0;
      age_q     <= '0;
      reject_q  <= '0;
      reject_old <= '0;
      out_vld   <= '0;
      out_vc    <= '0;
      abandon_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PLANES; p++) begin
        if (taken[p]) begin
          left_q[p] <= len_pick[p];
          vc_q[p]   <= vc_pick[p];
        end else if (left_q[p] != '0) begin
          left_q[p] <= left_q[p] - LEN_W'(1);
        end
        out_vld[p] <= left_q[p] != '0 && !abandon[p];
        if (taken[p]) begin
          abandon_q[p] <= ~pln_ready[p];
        end else if (left_q[p] <= LEN_W'(1)) begin
          abandon_q[p] <= 1'b0;
        end else begin
          abandon_q[p] <= abandon[p];
        end
      end
      free_q    <= free_d;
      busy_q    <= busy_d;
      sel_q     <= sel_d;
      diag_q    <= diag_q + REQ_W'(|taken);
      for (int r = 0; r < NUM_REQ; r++) begin
        if (pop[r]) begin
          age_q[r] <= '0;
        end else if (lost[r] && age_q[r] != '1) begin
          age_q[r] <= age_q[r] + REQ_W'(1);
        end
      end
      reject_q  <= reject;
      reject_old <= reject_q;
      out_vc    <= vc_q;
    end
  end

  // CHECKS
  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane_check
    assert property (@(posedge clk) disable iff (!rst_n) (grant[p] & (grant[p] - 1'b1)) == '0);
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_req_check
    logic [NUM_PLANES-1:0] held;
    for (genvar p = 0; p < NUM_PLANES; p++) begin : g_held
      assign held[p] = sel_q[p][r];
    end
    assert property (@(posedge clk) disable iff (!rst_n) (held & (held - 1'b1)) == '0);
    assert property (@(posedge clk) disable iff (!rst_n) !(granted[r] && busy_q[r]));
    assert property (@(posedge clk) disable iff (!rst_n) !(granted[r] && reject[r]));
  end

endmodule
