// Health source that sends table updates and replays its table when hlth_rdy rises.
`timescale 1ns/1ps
module tb_health_source (
  input  logic       clk,
  output logic       vld,
  output logic [1:0] plane,
  output logic [5:0] group,
  output logic       up,
  input  logic       rdy
);
  import quad_tb_pkg::*;

  bit rdy_seen;

  initial begin
    vld = 0;
    plane = '0;
    group = '0;
    up = 0;
    rdy_seen = 0;
    for (int p = 0; p < 4; p++)
      for (int g = 0; g < 64; g++)
        source_table[p][g] = 1;
  end

  always @(negedge clk) begin
    bit ready;
    ready = armed && (rdy === 1'b1);
    vld = 0;
    if (!ready) begin
      rdy_seen = 0;
    end else begin
      // replay the down entries; core reset has set every bit up
      if (!rdy_seen) begin
        rdy_seen = 1;
        for (int p = 0; p < 4; p++)
          for (int g = 0; g < 64; g++)
            if (!source_table[p][g])
              health_queue.push_front({1'b0, p[1:0], g[5:0]});
      end
      if (health_queue.size() > 0) begin
        logic [8:0] u;
        u = health_queue.pop_front();
        vld = 1;
        up = u[8];
        plane = u[7:6];
        group = u[5:0];
        health_set(int'(u[7:6]), int'(u[5:0]), u[8], cyc);
        if (trace && !finished)
          $display("[%0d] TRACE health plane %0d group %0d %s", cyc, u[7:6], u[5:0], u[8] ? "up" : "down");
      end
    end
  end

endmodule
