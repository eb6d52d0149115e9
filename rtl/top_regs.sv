// Configuration, status and counter registers of the quad on clk.
module top_regs
  import altamaha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,      // core reset
  input  logic axi_rst_n,  // AXI reset asserted and released on clk

  // REQUEST FROM THE AXI FRONT END
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic        req_strobe_full,
  input  logic [9:0]  req_word,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [1:0]  ack_resp,
  output logic [31:0] read_data,

  input  logic ready,

  // CONFIGURATION
  output logic [31:0]      cfg_hash_seed,
  output logic [GAP_W-1:0] cfg_idle_gap,
  output logic [15:0]      cfg_timer_div,

  // ERROR INJECTION
  output logic [NUM_PORTS-1:0] inj_arm,
  output logic                 inj_vc,
  output logic [2:0]           inj_word,
  output logic [5:0]           inj_bit_a,
  output logic [5:0]           inj_bit_b,
  output logic                 inj_double,
  output logic [3:0]           inj_skip,
  input  logic [NUM_PORTS-1:0] inj_done,

  // COUNTER EVENTS
  input  logic [NUM_PORTS-1:0]   evt_pkt_in,
  input  logic [NUM_PORTS*2-1:0] evt_link_err,
  input  logic [NUM_PORTS*2-1:0] evt_drop,
  input  logic [NUM_PORTS-1:0]   evt_collision,
  input  logic [NUM_PORTS*2-1:0] evt_ecc_corr,
  input  logic [NUM_PORTS*2-1:0] evt_ecc_uncorr,
  input  logic [NUM_PLANES-1:0]  evt_pkt_out,

  // HEALTH TABLE ACCESS
  output logic                         health_write,
  output logic [2:0]                   health_word,
  input  logic [NUM_PLANES*GROUPS-1:0] health_table
);

  localparam int PORT_COUNTERS = 6;  // PKT_IN to ECC_UNCORR

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic pending;
  logic write_ok;

  logic       in_low;
  logic       in_port;
  logic       in_plane;
  logic       in_health;
  logic [2:0] low_index;
  logic [1:0] port_index;
  logic [2:0] port_field;
  logic [1:0] plane_index;
  logic       low_hit;
  logic       port_hit;
  logic       hit;

  logic [22:0] err_inj_fields;
  logic        inj_armed;
  logic        inj_write;
  logic [1:0]  inj_restart;  // ERR_INJ written one and two cycles ago

  logic [31:0] port_count [NUM_PORTS][PORT_COUNTERS];
  logic [1:0]  port_event [NUM_PORTS][PORT_COUNTERS];
  logic [31:0] plane_count [NUM_PLANES];

  // DECODE
  // The two low address bits are ignored.
  assign in_low = req_word[9:3] == 7'd0;
  assign low_index = req_word[2:0];
  assign low_hit = in_low && low_index <= REG_ERR_INJ[4:2];

  assign in_port = req_word[9:5] == REG_PORT_BASE[11:7];
  assign port_index = req_word[4:3];
  assign port_field = req_word[2:0];
  assign port_hit = in_port && port_field < 3'(PORT_COUNTERS);

  assign in_plane = req_word[9:4] == REG_PLANE_BASE[11:6] && req_word[1:0] == 2'd0;
  assign plane_index = req_word[3:2];

  assign in_health = req_word[9:3] == REG_HEALTH_BASE[11:5];

  assign hit = low_hit || port_hit || in_plane || in_health;

  // HANDSHAKE
  // A request is served at the first clk edge that sees the toggle differ.
  // Copying the toggle at that edge stops a second execution. The AXI reset
  // reaches the handshake only through its copy that changes at clk edges,
  // because the loads it gates are not cleared by it. The core reset clears
  // everything a write loads and holds the response at SLVERR, so it may act
  // as soon as it is asserted.
  assign pending = axi_rst_n && (req_toggle != ack_toggle);
  assign write_ok = pending && rst_n && req_write && req_strobe_full && hit;

  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (pending) begin
      ack_toggle <= req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_resp <= RESP_SLVERR;
    end else if (!axi_rst_n) begin
      ack_resp <= RESP_OKAY;
    end else if (pending) begin
      if (req_write && !req_strobe_full) begin
        ack_resp <= RESP_SLVERR;
      end else if (!hit) begin
        ack_resp <= RESP_DECERR;
      end else begin
        ack_resp <= RESP_OKAY;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hash_seed <= '0;
      cfg_idle_gap <= IDLE_GAP_RESET;
      cfg_timer_div <= TIMER_DIV_RESET;
    end else if (write_ok && in_low) begin
      if (low_index == REG_HASH_SEED[4:2]) begin
        cfg_hash_seed <= req_wdata;
      end
      if (low_index == REG_IDLE_GAP[4:2]) begin
        cfg_idle_gap <= req_wdata[GAP_W-1:0];
      end
      if (low_index == REG_TIMER_DIV[4:2]) begin
        cfg_timer_div <= req_wdata[15:0];
      end
    end
  end

  // ERROR INJECTION
  // Every write holds inj_arm low for one cycle to clear the ingress's fired
  // state and skip count, which makes each write with arm set a new shot.
  // inj_done is ignored for two cycles after a write because it may still
  // come from the old shot.
  assign inj_write = write_ok && in_low && low_index == REG_ERR_INJ[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_inj_fields <= '0;
      inj_armed <= 1'b0;
    end else if (inj_write) begin
      err_inj_fields <= req_wdata[22:0];
      inj_armed <= req_wdata[31];
    end else if (|inj_done && !(|inj_restart)) begin
      inj_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_restart <= '0;
    end else begin
      inj_restart <= {inj_restart[0], inj_write};
    end
  end

  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_inj_arm
    assign inj_arm[n] = inj_armed && !inj_restart[0] && err_inj_fields[1:0] == 2'(n);
  end

  assign inj_vc = err_inj_fields[2];
  assign inj_word = err_inj_fields[5:3];
  assign inj_bit_a = err_inj_fields[11:6];
  assign inj_bit_b = err_inj_fields[17:12];
  assign inj_double = err_inj_fields[18];
  assign inj_skip = err_inj_fields[22:19];

  // PORT COUNTERS
  for (genvar n = 0; n < NUM_PORTS; n++) begin : g_port
    assign port_event[n][0] = {1'b0, evt_pkt_in[n]};
    assign port_event[n][1] = evt_link_err[2*n +: 2];
    assign port_event[n][2] = evt_drop[2*n +: 2];
    assign port_event[n][3] = {1'b0, evt_collision[n]};
    assign port_event[n][4] = evt_ecc_corr[2*n +: 2];
    assign port_event[n][5] = evt_ecc_uncorr[2*n +: 2];

    for (genvar k = 0; k < PORT_COUNTERS; k++) begin : g_counter
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          port_count[n][k] <= '0;
        end else if (write_ok && in_port && port_index == 2'(n) && port_field == 3'(k)) begin
          port_count[n][k] <= '0;
        end else begin
          port_count[n][k] <= port_count[n][k] + 32'(port_event[n][k]);
        end
      end
    end
  end

  // PLANE COUNTERS
  for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        plane_count[p] <= '0;
      end else if (write_ok && in_plane && plane_index == 2'(p)) begin
        plane_count[p] <= '0;
      end else begin
        plane_count[p] <= plane_count[p] + 32'(evt_pkt_out[p]);
      end
    end
  end

  // HEALTH ACCESS
  assign health_write = write_ok && in_health;
  assign health_word = req_word[2:0];

  // READ MUX
  always_comb begin
    read_data = '0;
    if (low_hit) begin
      case (low_index)
        REG_ID[4:2]:        read_data = ID_VALUE;
        REG_STATUS[4:2]:    read_data = {31'd0, ready};
        REG_HASH_SEED[4:2]: read_data = cfg_hash_seed;
        REG_IDLE_GAP[4:2]:  read_data = 32'(cfg_idle_gap);
        REG_TIMER_DIV[4:2]: read_data = 32'(cfg_timer_div);
        default:            read_data = {inj_armed, 8'd0, err_inj_fields};
      endcase
    end
    if (port_hit) begin
      read_data = port_count[port_index][port_field];
    end
    if (in_plane) begin
      read_data = plane_count[plane_index];
    end
    if (in_health) begin
      read_data = health_table[32*health_word +: 32];
    end
  end

endmodule
