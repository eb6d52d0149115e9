// Link health table with its update port, lookup ports and the crossbar queue checks.
module top_health
  import altamaha_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ready_all,  // AND of the ingress lnk_rdy

  // HEALTH UPDATES
  input  logic               hlth_vld,
  input  logic [PLANE_W-1:0] hlth_plane,
  input  logic [GROUP_W-1:0] hlth_group,
  input  logic               hlth_up,
  output logic               hlth_rdy,

  // REGISTER ACCESS
  input  logic                         write,
  input  logic [2:0]                   write_word,
  input  logic [31:0]                  write_data,
  output logic [NUM_PLANES*GROUPS-1:0] table_bits,

  // LOOKUPS
  input  logic [NUM_PORTS*LOOKUPS*GROUP_W-1:0]    lookup_group,
  output logic [NUM_PORTS*LOOKUPS*NUM_PLANES-1:0] lookup_up,

  // CROSSBAR QUEUE CHECKS
  input  logic [NUM_REQ*2*PLANE_W-1:0]            query_plane,
  input  logic [NUM_REQ*2*GROUP_W-1:0]            query_group,
  output logic [NUM_REQ*2-1:0]                    query_up
);

  localparam int NUM_LOOKUPS = NUM_PORTS * LOOKUPS;

  logic                       update_valid;
  logic [PLANE_W+GROUP_W-1:0] update_index;  // bit 64 plane + group
  logic                       update_up;
  logic [NUM_PLANES*GROUPS-1:0] table_next;

  // UPDATE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hlth_rdy <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      hlth_rdy <= ready_all;
      update_valid <= hlth_vld && hlth_rdy;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= {hlth_plane, hlth_group};
    update_up <= hlth_up;
  end

  // TABLE
  // The pin update is applied after the register write and wins for its bit.
  // The word is decoded onto constant slices because Yosys turns a variable
  // base into a negative shift that Verilator misreads in the mutant netlist.
  always_comb begin
    table_next = table_bits;
    for (int w = 0; w < NUM_PLANES*GROUPS/32; w++) begin
      if (write && write_word == 3'(w)) begin
        table_next[32*w +: 32] = write_data;
      end
    end
    if (update_valid) begin
      table_next[update_index] = update_up;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_bits <= '1;
    end else begin
      table_bits <= table_next;
    end
  end

  // LOOKUP PORTS
  for (genvar l = 0; l < NUM_LOOKUPS; l++) begin : g_lookup
    for (genvar p = 0; p < NUM_PLANES; p++) begin : g_plane
      always_ff @(posedge clk) begin
        lookup_up[NUM_PLANES*l + p] <= table_bits[GROUPS*p + int'(lookup_group[GROUP_W*l +: GROUP_W])];
      end
    end
  end

  // CROSSBAR QUEUE CHECKS
  // The queue entries are checked against a copy one cycle behind the table,
  // as the lookup ports are. The selects stand here rather than in the
  // crossbar, so that the table does not cross the partition edge.
  logic [NUM_PLANES*GROUPS-1:0] copy;

  always_ff @(posedge clk) begin
    copy <= table_bits;
  end

  for (genvar q = 0; q < NUM_REQ*2; q++) begin : g_query
    assign query_up[q] = copy[GROUPS*int'(query_plane[PLANE_W*q +: PLANE_W]) + int'(query_group[GROUP_W*q +: GROUP_W])];
  end

endmodule
