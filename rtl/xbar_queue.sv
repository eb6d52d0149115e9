// Two-entry request queue of one requester, with the health check of its head.
module xbar_queue
  import altamaha_pkg::*;
#(
  parameter bit VC_FIXED = 1'b1,  // the read path carries one VC, so esc is not stored
  parameter bit VC_VALUE = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  output logic [1:0][PLANE_W-1:0]           check_plane,  // head, then successor
  output logic [1:0][GROUP_W-1:0]           check_group,
  input  logic [1:0]                        check_up,
  input  logic                              push,
  input  logic [PLANE_W-1:0]                push_plane,
  input  logic [LEN_W-1:0]                  push_len,
  input  logic                              push_esc,
  input  logic [GROUP_W-1:0]                push_group,
  input  logic                              pop,
  output logic                              head_vld,
  output logic                              head_ok,
  output logic [PLANE_W-1:0]                head_plane,
  output logic [LEN_W-1:0]                  head_len,
  output logic                              head_esc,
  output logic                              next_vld,
  output logic [PLANE_W-1:0]                next_plane
);

  typedef struct packed {
    logic [PLANE_W-1:0] plane;
    logic [LEN_W-1:0]   len;
    logic [GROUP_W-1:0] group;
  } entry_t;

  entry_t head_q;
  entry_t next_q;
  entry_t push_entry;
  entry_t rem_head;    // the head after a pop, before the push
  logic   head_vld_q;
  logic   next_vld_q;
  logic   head_ok_q;
  logic   rem_vld;
  logic   rem_esc;
  logic   head_from_push;
  logic   head_up;
  logic   jump;        // an escape push goes ahead of a waiting adaptive head

  assign push_entry = '{plane: push_plane, len: push_len, group: push_group};
  assign rem_head   = pop ? next_q : head_q;
  assign rem_vld    = pop ? next_vld_q : head_vld_q;
  assign jump       = push & push_esc & rem_vld & ~rem_esc;

  assign head_from_push = jump | (push & ~rem_vld);

  // HEALTH CHECK
  // The head and a queued successor are looked up from registers every cycle,
  // in the top beside its copy of the health table. A request that becomes the
  // head straight from the push is trusted for its first cycle, because the
  // lookup behind the partition pins would not fit the cycle. The ingress
  // pushes only requests whose own check is at most a few cycles old.
  assign check_plane = {next_q.plane, head_q.plane};
  assign check_group = {next_q.group, head_q.group};
  assign head_up     = check_up[0];

  // QUEUE
  // An escape push that finds two adaptive requests takes the head, the old
  // head becomes the successor, and the second adaptive request is dropped.
  // The ingress keeps the same queue and withdraws that request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_vld_q <= 1'b0;
      next_vld_q <= 1'b0;
      head_ok_q  <= 1'b0;
      head_q     <= '0;
      next_q     <= '0;
    end else begin
      head_vld_q <= rem_vld | push;
      next_vld_q <= (rem_vld & push) | (~pop & next_vld_q);
      if (head_from_push) begin
        head_q    <= push_entry;
        head_ok_q <= 1'b1;
      end else if (pop) begin
        head_q    <= next_q;
        head_ok_q <= check_up[1];
      end else begin
        head_ok_q <= head_up;
      end
      if (jump) begin
        next_q <= rem_head;
      end else if (rem_vld & push) begin
        next_q <= push_entry;
      end
    end
  end

  assign head_vld   = head_vld_q;
  assign head_ok    = head_ok_q;
  assign head_plane = head_q.plane;
  assign head_len   = head_q.len;
  assign next_vld   = next_vld_q;
  assign next_plane = next_q.plane;

  // ESCAPE BIT
  // A shared read path carries both VCs. An escape request is placed ahead of
  // the adaptive request that would be the head after this cycle's pop,
  // because an adaptive packet stalled on plane credits must not hold up the
  // escape VC.
  if (VC_FIXED) begin : g_fixed_vc
    assign head_esc = VC_VALUE;
    assign rem_esc  = VC_VALUE;

    assert property (@(posedge clk) disable iff (!rst_n) !push || push_esc == VC_VALUE);
  end else begin : g_stored_vc
    logic head_esc_q;
    logic next_esc_q;

    assign rem_esc = pop ? next_esc_q : head_esc_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_esc_q <= 1'b0;
        next_esc_q <= 1'b0;
      end else begin
        if (head_from_push) begin
          head_esc_q <= push_esc;
        end else if (pop) begin
          head_esc_q <= next_esc_q;
        end
        if (jump) begin
          next_esc_q <= rem_esc;
        end else if (rem_vld & push) begin
          next_esc_q <= push_esc;
        end
      end
    end

    assign head_esc = head_esc_q;
  end

  // CHECKS
  // The ingress keeps at most two open requests of a VC and withdraws the one
  // that an escape push displaces, so no request is answered twice.
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && next_vld_q && !jump));
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_vld_q);

endmodule
