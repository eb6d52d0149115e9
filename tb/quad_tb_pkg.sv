// Records, shared state and checks of the quad testbench.
`timescale 1ns/1ps
package quad_tb_pkg;

  // SIZES
  localparam int MAX_PKT = 16384;
  localparam int MAX_CMD = 4096;
  localparam int MAX_FLOW = 1024;
  localparam int MAX_EVENT = 256;
  localparam int LINK_ADAPTIVE_CREDITS = 64;
  localparam int LINK_ESCAPE_CREDITS = 48;
  localparam int HEALTH_WINDOW = 12;   // cycles after an update in which a granted packet may still leave
  localparam int RESET_WINDOW = 3;

  // PACKET RECORD
  // One line of <test>_pkt.hex, written by model/gen_cases.py with the same layout.
  typedef struct packed {
    logic [20:0] spare;
    logic [3:0]  also_on;        // planes that a health update may move the packet to
    logic        cut_check;      // head must be at the plane pins when the packet is cut
    logic [11:0] max_wait;       // cycles from link pins to plane pins, 0 for no limit
    logic [3:0]  reset_cycles;   // sender reset after the emitted flits
    logic        chain;          // next record of the port starts in the next cycle
    logic [7:0]  post_event;
    logic [4:0]  mode_arg;
    logic [7:0]  held_target;
    logic [9:0]  flow_seq;
    logic [9:0]  flow_id;
    logic [4:0]  ecc_uncorr;
    logic [4:0]  ecc_corr;
    logic        collision;
    logic [4:0]  link_err;
    logic        accepted;
    logic [15:0] poison_mask;
    logic [4:0]  fill_from;
    logic [2:0]  exp_plane;      // 4: any plane
    logic [1:0]  fate;
    logic [7:0]  sync_event;
    logic [15:0] wait_cycles;
    logic [3:0]  mode;
    logic [1:0]  user;
    logic [5:0]  group;
    logic [4:0]  nflits;
    logic [4:0]  len_field;
    logic        vc;
    logic [1:0]  port;
    logic [15:0] serial;
    logic [63:0] label;
  } pkt_rec_t;

  localparam logic [3:0] MODE_NORMAL     = 4'd0;
  localparam logic [3:0] MODE_INTERLEAVE = 4'd1;
  localparam logic [3:0] MODE_TARGET     = 4'd2;
  localparam logic [3:0] MODE_WRONG_TAIL = 4'd3;
  localparam logic [3:0] MODE_ORPHAN     = 4'd4;
  localparam logic [3:0] MODE_GAP        = 4'd5;   // idle cycle after flit mode_arg
  localparam logic [3:0] MODE_RESET      = 4'd6;   // sender reset after the emitted flits
  localparam logic [3:0] MODE_GHOST      = 4'd7;   // driven while the sender is in reset
  localparam logic [3:0] MODE_NO_CREDIT  = 4'd8;   // sent at once, without credits

  localparam logic [1:0] FATE_DELIVER = 2'd0;
  localparam logic [1:0] FATE_DISCARD = 2'd1;
  localparam logic [1:0] FATE_DROP    = 2'd2;
  localparam logic [1:0] FATE_EITHER  = 2'd3;

  // SHARED STATE
  pkt_rec_t pkt_mem [MAX_PKT];
  int       n_pkt;
  longint   cyc;                 // rising edges of clk so far
  int       errors;
  bit       armed;               // first reset has acted
  bit       trace;
  bit       finished;            // verdict printed, stay silent until $finish takes effect
  bit       events [MAX_EVENT];

  // packet status
  bit       sent [MAX_PKT];
  bit       delivered [MAX_PKT];
  bit       lost_ok [MAX_PKT];
  bit       abandoned [MAX_PKT]; // cut short by a plane reset
  bit       late [MAX_PKT];
  int       epoch_of [MAX_PKT];
  int       out_plane [MAX_PKT];
  longint   head_in [MAX_PKT];   // cycle in which the head was at the link pins
  longint   head_out [MAX_PKT];  // cycle in which the head was at the plane pins

  // flow state
  int       flow_seq_last [MAX_FLOW];
  int       flow_plane [MAX_FLOW];
  longint   flow_depart [MAX_FLOW];

  // health shadow
  bit       health_up [4][64];
  longint   health_down_at [4][64];
  longint   health_change_at [4][64];

  // health source
  bit         source_table [4][64];
  logic [8:0] health_queue [$];   // {up, plane, group}

  // configuration shadow
  int       idle_gap = 64;
  int       timer_div = 255;

  // plane models
  int       plane_delay [4];
  bit       plane_withhold [4];
  int       plane_qdepth [4];    // -1: report own queue
  int       plane_init [4][2];
  int       plane_throttle [4];  // cycles between two returns on one VC

  // plane resets
  bit       plane_reset_armed [4];
  int       plane_reset_after [4];   // flits of a 16-flit packet received before the fall
  int       plane_reset_cycles [4];
  int       plane_reset_init [4][2];
  int       plane_reset_hold [4];    // cycles after the rise with initial credits only
  int       plane_reset_event [4];

  // turns on one plane
  bit       turn_active;
  int       turn_plane;
  logic [3:0] turn_ports;
  int       turn_order [$];

  // core reset
  int       core_epoch;
  bit       core_in_reset;
  longint   core_reset_at;
  longint   core_release_at;

  // link senders
  bit       link_done [4];
  int       link_held [4][2];
  int       link_quiet [4];

  // measurement
  bit       measuring;
  longint   meas_start;
  longint   meas_flits [4];
  longint   max_head_gap [4];
  longint   last_head [4];
  int       max_latency;
  int       latency_samples;
  int       plane_pkts [4];

  // REPORTING
  function automatic void fail(string msg);
    errors++;
    if (!finished)
      $display("[%0d] ERROR %s", cyc, msg);
  endfunction

  function automatic void note(string msg);
    if (!finished)
      $display("[%0d] %s", cyc, msg);
  endfunction

  // FLIT CONTENT
  function automatic logic [31:0] mix32(logic [15:0] serial, logic [7:0] index, logic [7:0] lane);
    logic [31:0] x;
    x = {serial, index, lane} ^ 32'h6A09E667;
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [63:0] lane_word(logic [15:0] serial, int index, int lane);
    return {serial, index[7:0], lane[7:0], mix32(serial, index[7:0], lane[7:0])};
  endfunction

  function automatic logic [255:0] flit_data(pkt_rec_t r, int index);
    logic [255:0] d;
    for (int lane = 0; lane < 4; lane++)
      d[64*lane +: 64] = lane_word(r.serial, index, lane);
    if (index == 0 && r.mode != MODE_ORPHAN)
      d[63:0] = r.label;
    return d;
  endfunction

  function automatic logic [15:0] flit_sb(pkt_rec_t r, int index);
    logic [15:0] s;
    logic [31:0] m;
    m = mix32(r.serial, index[7:0], 8'hEE);
    s = '0;
    s[0] = (index == 0) && (r.mode != MODE_ORPHAN);
    s[1] = (r.mode == MODE_WRONG_TAIL) ? (index == int'(r.mode_arg)) : (index == int'(r.len_field) - 1);
    if (s[0]) begin
      s[6:2] = r.len_field;
      s[12:7] = r.group;
    end else begin
      s[12:2] = m[10:0];
    end
    s[15:14] = r.user ^ index[1:0];
    return s;
  endfunction

  // Serial and flit index by majority over lanes 1 to 3; a double error reaches one lane only.
  function automatic bit identify(logic [255:0] d, output int serial, output int index);
    logic [23:0] a, b, c;
    a = d[64*1+40 +: 24];
    b = d[64*2+40 +: 24];
    c = d[64*3+40 +: 24];
    if (a == b || a == c) begin
      serial = int'(a[23:8]);
      index = int'(a[7:0]);
      return 1;
    end
    if (b == c) begin
      serial = int'(b[23:8]);
      index = int'(b[7:0]);
      return 1;
    end
    return 0;
  endfunction

  // HEALTH SHADOW
  function automatic void health_set(int plane, int group, bit up, longint at);
    if (health_up[plane][group] && !up)
      health_down_at[plane][group] = at;
    if (health_up[plane][group] != up)
      health_change_at[plane][group] = at;
    health_up[plane][group] = up;
  endfunction

  function automatic void health_reset();
    for (int p = 0; p < 4; p++)
      for (int g = 0; g < 64; g++) begin
        health_up[p][g] = 1;
        health_down_at[p][g] = -1000000;
        health_change_at[p][g] = -1000000;
      end
  endfunction

  // A flow may change plane early when its group's health changed on the old or the new plane since
  // it last left the old one.
  function automatic bit health_moved(int old_plane, int new_plane, int group, longint since);
    return !health_up[old_plane][group] ||
           health_change_at[old_plane][group] >= since ||
           health_change_at[new_plane][group] >= since;
  endfunction

  function automatic void flows_reset();
    for (int f = 0; f < MAX_FLOW; f++) begin
      flow_seq_last[f] = -1;
      flow_plane[f] = -1;
      flow_depart[f] = 0;
    end
  endfunction

  // HEAD CHECKS AT THE PLANE PINS
  function automatic void check_head(int plane, logic vc, int serial, longint at);
    pkt_rec_t r;
    int f;
    longint gap_cycles;
    r = pkt_mem[serial];
    if (!sent[serial] && !lost_ok[serial]) begin
      fail($sformatf("plane %0d: packet %0d left before it was sent", plane, serial));
      return;
    end
    if (delivered[serial])
      fail($sformatf("plane %0d: packet %0d delivered twice", plane, serial));
    if (epoch_of[serial] != core_epoch && at > core_reset_at + RESET_WINDOW)
      fail($sformatf("plane %0d: packet %0d from before the core reset left after it", plane, serial));
    if (r.fate == FATE_DISCARD)
      fail($sformatf("plane %0d: packet %0d should have been discarded at the link", plane, serial));
    if (r.fate == FATE_DROP)
      fail($sformatf("plane %0d: packet %0d should have been dropped (no healthy plane)", plane, serial));
    if (vc !== r.vc)
      fail($sformatf("plane %0d: packet %0d on VC %0d, sent on VC %0d", plane, serial, vc, r.vc));
    if (r.vc && plane != int'(r.group) % 4)
      fail($sformatf("plane %0d: escape packet %0d for group %0d left on the wrong plane", plane, serial, r.group));
    if (r.exp_plane < 4 && plane != int'(r.exp_plane) && !r.also_on[plane])
      fail($sformatf("plane %0d: packet %0d expected on plane %0d", plane, serial, r.exp_plane));
    if (r.max_wait != 0 && at - head_in[serial] > longint'(r.max_wait) && !late[serial]) begin
      fail($sformatf("plane %0d: packet %0d (port %0d) left %0d cycles after its head arrived, limit %0d",
                     plane, serial, r.port, at - head_in[serial], r.max_wait));
      late[serial] = 1;
    end
    if (turn_active && plane == turn_plane && turn_ports[r.port])
      turn_order.push_back(int'(r.port));

    // health
    if (!health_up[plane][r.group]) begin
      longint down_at;
      down_at = health_down_at[plane][r.group];
      if (head_in[serial] >= down_at + 4 || at >= down_at + HEALTH_WINDOW)
        fail($sformatf("plane %0d: packet %0d for group %0d left on a plane down since cycle %0d (head in at %0d)",
                       plane, serial, r.group, down_at, head_in[serial]));
    end

    // flow order and plane changes
    f = int'(r.flow_id);
    if (flow_seq_last[f] >= int'(r.flow_seq))
      fail($sformatf("plane %0d: packet %0d of flow %0d out of order (seq %0d after %0d)",
                     plane, serial, f, r.flow_seq, flow_seq_last[f]));
    if (!r.vc && flow_plane[f] >= 0 && flow_plane[f] != plane) begin
      gap_cycles = longint'(idle_gap > 0 ? idle_gap - 1 : 0) * longint'(timer_div + 1);
      if (!health_moved(flow_plane[f], plane, int'(r.group), flow_depart[f]) && at - flow_depart[f] < gap_cycles)
        fail($sformatf("plane %0d: flow %0d moved from plane %0d after %0d cycles, idle gap is %0d cycles",
                       plane, f, flow_plane[f], at - flow_depart[f], gap_cycles));
    end
    flow_seq_last[f] = int'(r.flow_seq);
    flow_plane[f] = plane;
    flow_depart[f] = at;

    delivered[serial] = 1;
    out_plane[serial] = plane;
    head_out[serial] = at;
    plane_pkts[plane]++;

    // latency and head spacing
    if (at - head_in[serial] > longint'(max_latency))
      max_latency = int'(at - head_in[serial]);
    latency_samples++;
    if (measuring) begin
      if (last_head[r.port] >= 0 && at - last_head[r.port] > max_head_gap[r.port])
        max_head_gap[r.port] = at - last_head[r.port];
      last_head[r.port] = at;
    end
  endfunction

  // PACKET CONTENT CHECK AT THE TAIL
  function automatic void check_flit(int plane, int serial, int index, logic [255:0] d, logic [15:0] s);
    pkt_rec_t r;
    logic [15:0] want;
    r = pkt_mem[serial];
    want = flit_sb(r, index);
    if (index >= int'(r.fill_from)) begin
      if (d !== '0 || s[13] !== 1'b1 || s[0] !== (index == 0) || s[1] !== (index == int'(r.len_field) - 1))
        fail($sformatf("plane %0d: packet %0d flit %0d should be a poisoned fill flit (sb %h)", plane, serial, index, s));
    end else if (r.poison_mask[index]) begin
      if (s[13] !== 1'b1 || s[0] !== (index == 0) || s[1] !== (index == int'(r.len_field) - 1))
        fail($sformatf("plane %0d: packet %0d flit %0d should be poisoned with true framing (sb %h)", plane, serial, index, s));
    end else begin
      if (d !== flit_data(r, index))
        fail($sformatf("plane %0d: packet %0d flit %0d data differs", plane, serial, index));
      if (s !== want)
        fail($sformatf("plane %0d: packet %0d flit %0d sideband %h, expected %h", plane, serial, index, s, want));
    end
  endfunction

endpackage
