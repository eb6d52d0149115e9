// Plane receiver that returns credits, reports its queue depth and checks every packet.
`timescale 1ns/1ps
module tb_plane_receiver #(
  parameter int PLANE = 0
) (
  input  logic         clk,
  input  logic         vld,
  input  logic         vc,
  input  logic [255:0] data,
  input  logic [15:0]  sb,
  input  logic         rdy,
  output logic         receiver_rdy,
  output logic [1:0]   crd,
  output logic [5:0]   qdepth
);
  import quad_tb_pkg::*;

  int      given [2];
  int      received [2];
  int      owed [2];
  int      init_left [2];
  longint  due [2][$];
  bit      rdy_seen;
  int      slots [2];
  int      returned [2];           // credits for freed slots, past the initial ones
  longint  last_return [2];

  // own reset
  int      reset_left;
  longint  fall_at;
  longint  hold_until;
  int      cut_serial;            // packet abandoned by the last reset
  int      cut_left;              // its flits that must never arrive

  // packet being received
  bit            in_pkt;
  logic          pkt_vc;
  int            pkt_serial;
  int            pkt_count;
  bit            pkt_known;
  logic [255:0]  pkt_data [32];
  logic [15:0]   pkt_sb [32];

  initial begin
    crd = 2'b00;
    qdepth = '0;
    receiver_rdy = 1;
    rdy_seen = 0;
    in_pkt = 0;
    reset_left = 0;
    fall_at = 0;
    hold_until = 0;
    cut_serial = -1;
    cut_left = 0;
    for (int v = 0; v < 2; v++) begin
      given[v] = 0;
      received[v] = 0;
      owed[v] = 0;
      init_left[v] = 0;
      slots[v] = 0;
      returned[v] = 0;
      last_return[v] = -1000;
    end
  end

  function automatic void forget_credits();
    for (int v = 0; v < 2; v++) begin
      given[v] = 0;
      received[v] = 0;
      owed[v] = 0;
      init_left[v] = 0;
      returned[v] = 0;
      due[v].delete();
    end
  endfunction

  function automatic void close_packet();
    pkt_rec_t r;
    if (pkt_known) begin
      r = pkt_mem[pkt_serial];
      if (pkt_count != int'(r.len_field))
        fail($sformatf("plane %0d: packet %0d left with %0d flits, length is %0d", PLANE, pkt_serial, pkt_count, r.len_field));
      for (int i = 0; i < pkt_count && i < 32; i++)
        check_flit(PLANE, pkt_serial, i, pkt_data[i], pkt_sb[i]);
    end
    in_pkt = 0;
  endfunction

  always @(negedge clk) begin
    bit ready;
    bit reset_window;
    bit own_reset;
    int pending;
    ready = armed && (rdy === 1'b1);
    reset_window = core_in_reset || (cyc <= core_reset_at + RESET_WINDOW);
    own_reset = ready && reset_left > 0;

    // OWN RESET
    // The partial packet and every credit are dropped at the fall.
    if (own_reset && cyc == fall_at) begin
      if (in_pkt && pkt_known) begin
        cut_serial = pkt_serial;
        cut_left = int'(pkt_mem[pkt_serial].len_field) - pkt_count;
        abandoned[pkt_serial] = 1;
        if (trace && !finished)
          $display("[%0d] TRACE plane %0d reset, packet %0d abandoned after %0d flits", cyc, PLANE, pkt_serial,
                   pkt_count);
      end
      in_pkt = 0;
      forget_credits();
    end

    // FLIT CHECKS
    if (armed && vld === 1'b1 && own_reset) begin
      // flits driven up to two cycles after the fall are dropped by the plane
      if (cyc >= fall_at + 3)
        fail($sformatf("plane %0d: flit (sb %h) %0d cycles after pln_receiver_rdy fell", PLANE, sb, cyc - fall_at));
      if (cut_left > 0)
        cut_left--;
    end else if (armed && vld === 1'b1) begin
      int v;
      v = (vc === 1'b1) ? 1 : 0;
      if (!ready && !reset_window)
        fail($sformatf("plane %0d: flit while pln_rdy is low", PLANE));
      if (ready) begin
        if (given[v] - received[v] <= 0)
          fail($sformatf("plane %0d: flit on VC %0d beyond the %0d credits given", PLANE, v, given[v]));
        received[v]++;
        if (received[v] - returned[v] > slots[v])
          fail($sformatf("plane %0d: %0d flits held on VC %0d, the plane has %0d slots", PLANE,
                         received[v] - returned[v], v, slots[v]));
        due[v].push_back(cyc + plane_delay[PLANE]);
      end

      if (sb[0] !== 1'b1 && !in_pkt && cut_left > 0) begin
        fail($sformatf("plane %0d: flit of packet %0d after the plane reset abandoned it (sb %h)", PLANE,
                       cut_serial, sb));
        cut_left--;
      end else if (sb[0] === 1'b1) begin
        int serial, index;
        if (in_pkt) begin
          fail($sformatf("plane %0d: head inside packet %0d after %0d flits", PLANE, pkt_serial, pkt_count));
          close_packet();
        end
        in_pkt = 1;
        pkt_vc = vc;
        pkt_count = 0;
        pkt_known = identify(data, serial, index) && serial < n_pkt && index == 0;
        if (!pkt_known)
          fail($sformatf("plane %0d: head flit of no known packet (data %h)", PLANE, data[255:192]));
        else begin
          pkt_serial = serial;
          if (trace && !finished)
            $display("[%0d] TRACE plane %0d head of packet %0d port %0d vc %0d len %0d", cyc, PLANE, serial,
                     pkt_mem[serial].port, vc, pkt_mem[serial].len_field);
          check_head(PLANE, vc, serial, cyc);
        end
      end else if (!in_pkt) begin
        fail($sformatf("plane %0d: flit outside a packet (sb %h)", PLANE, sb));
      end

      if (in_pkt) begin
        if (vc !== pkt_vc)
          fail($sformatf("plane %0d: VC changed inside packet %0d", PLANE, pkt_serial));
        if (pkt_count < 32) begin
          pkt_data[pkt_count] = data;
          pkt_sb[pkt_count] = sb;
        end
        pkt_count++;
        if (pkt_known && measuring)
          meas_flits[pkt_mem[pkt_serial].port]++;
        if (sb[1] === 1'b1)
          close_packet();
        else if (pkt_count >= 17) begin
          fail($sformatf("plane %0d: packet %0d runs past 16 flits", PLANE, pkt_serial));
          in_pkt = 0;
        end
      end
    end else if (armed && in_pkt) begin
      if (!reset_window)
        fail($sformatf("plane %0d: gap inside packet %0d after %0d flits", PLANE, pkt_serial, pkt_count));
      in_pkt = 0;
    end

    // CREDIT RETURN
    crd = 2'b00;
    if (!ready) begin
      rdy_seen = 0;
      reset_left = 0;
      receiver_rdy = 1;
      forget_credits();
    end else if (own_reset) begin
      // Credits from the second cycle after the fall on are ignored, so drive some.
      receiver_rdy = 0;
      if (cyc >= fall_at + 2)
        crd = 2'b11;
      reset_left--;
      if (reset_left == 0) begin
        rdy_seen = 1;
        init_left[0] = plane_reset_init[PLANE][0];
        init_left[1] = plane_reset_init[PLANE][1];
        slots[0] = init_left[0];
        slots[1] = init_left[1];
        hold_until = cyc + 1 + plane_reset_hold[PLANE];
        if (plane_reset_event[PLANE] != 0)
          events[plane_reset_event[PLANE]] = 1;
      end
    end else begin
      receiver_rdy = 1;
      if (!rdy_seen) begin
        rdy_seen = 1;
        init_left[0] = plane_init[PLANE][0];
        init_left[1] = plane_init[PLANE][1];
        slots[0] = init_left[0];
        slots[1] = init_left[1];
      end
      for (int v = 0; v < 2; v++) begin
        bit allowed;
        while (due[v].size() > 0 && due[v][0] <= cyc) begin
          void'(due[v].pop_front());
          owed[v]++;
        end
        allowed = !plane_withhold[PLANE] && cyc - last_return[v] >= longint'(plane_throttle[PLANE]);
        if (allowed && init_left[v] > 0) begin
          crd[v] = 1'b1;
          init_left[v]--;
          given[v]++;
          last_return[v] = cyc;
        end else if (allowed && owed[v] > 0 && cyc >= hold_until) begin
          crd[v] = 1'b1;
          owed[v]--;
          given[v]++;
          returned[v]++;
          last_return[v] = cyc;
        end
      end

      // reset trigger, a few flits into a 16-flit packet
      if (plane_reset_armed[PLANE] && in_pkt && pkt_known && pkt_mem[pkt_serial].len_field == 16 &&
          pkt_count == plane_reset_after[PLANE]) begin
        plane_reset_armed[PLANE] = 0;
        reset_left = plane_reset_cycles[PLANE];
        fall_at = cyc + 1;
      end
    end

    // QUEUE DEPTH
    pending = owed[0] + owed[1] + due[0].size() + due[1].size();
    if (plane_qdepth[PLANE] >= 0)
      qdepth = plane_qdepth[PLANE][5:0];
    else
      qdepth = pending > 63 ? 6'd63 : pending[5:0];
  end

endmodule
