// AXI4-Lite slave front end on axi_clk, one access at a time.
module top_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,       // released on axi_clk
  input  logic        axi_rst_core_n,  // asserted and released on clk
  output logic        channel_clear,   // channel state at its reset value

  // AXI4-LITE SLAVE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REQUEST TO THE REGISTER FILE
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_strobe_full,
  output logic [9:0]  req_word,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [1:0]  ack_resp,
  input  logic [31:0] read_data
);

  logic write_accept;  // drives awready and wready
  logic read_accept;
  logic busy;
  logic read_turn;     // the next tie goes to a read
  logic [1:0] resp;

  logic write_waiting;
  logic idle;
  logic start_write;
  logic start_read;
  logic write_handshake;
  logic read_handshake;
  logic done;

  // ARBITRATION
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign idle = !write_accept && !read_accept && !busy && !s_axi_bvalid && !s_axi_rvalid;
  assign start_write = idle && write_waiting && (!s_axi_arvalid || !read_turn);
  assign start_read = idle && s_axi_arvalid && (!write_waiting || read_turn);

  assign write_handshake = write_accept && write_waiting;
  assign read_handshake = read_accept && s_axi_arvalid;

  // The register file copies the toggle one clk edge after it sees the
  // request. The reply is therefore in place by the next axi_clk edge.
  assign done = busy && (ack_toggle == req_toggle);

  // CHANNEL STATE
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      busy <= 1'b0;
      read_turn <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (start_write) begin
        write_accept <= 1'b1;
        read_turn <= 1'b1;
      end else if (write_handshake) begin
        write_accept <= 1'b0;
      end

      if (start_read) begin
        read_accept <= 1'b1;
        read_turn <= 1'b0;
      end else if (read_handshake) begin
        read_accept <= 1'b0;
      end

      if (write_handshake || read_handshake) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (done && req_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (done && !req_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // REQUEST TOGGLE
  // The toggle is cleared by the same copy of the AXI reset that clears
  // ack_toggle in the register file, so a reset never shows as a request.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_core_n) begin
      req_toggle <= 1'b0;
    end else if (write_handshake || read_handshake) begin
      req_toggle <= !req_toggle;
    end
  end

  assign channel_clear = !write_accept && !read_accept && !busy && !req_toggle && !read_turn
                         && !s_axi_bvalid && !s_axi_rvalid;

  // REQUEST CAPTURE
  always_ff @(posedge axi_clk) begin
    if (write_handshake) begin
      req_write <= 1'b1;
      req_strobe_full <= s_axi_wstrb == 4'hF;
      req_word <= s_axi_awaddr[11:2];
      req_wdata <= s_axi_wdata;
    end else if (read_handshake) begin
      req_write <= 1'b0;
      req_word <= s_axi_araddr[11:2];
    end
  end

  // RESPONSE CAPTURE
  always_ff @(posedge axi_clk) begin
    if (done) begin
      resp <= ack_resp;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (done && !req_write) begin
      s_axi_rdata <= read_data;
    end
  end

  assign s_axi_awready = write_accept;
  assign s_axi_wready = write_accept;
  assign s_axi_arready = read_accept;
  assign s_axi_bresp = resp;
  assign s_axi_rresp = resp;

endmodule
