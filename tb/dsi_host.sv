module dsi_host (
  output logic clk_p,
  output logic clk_n,
  output logic d0_p,
  output logic d0_n,
  output logic d1_p,
  output logic d1_n
);

  import tcon_model_pkg::*;

  lane_timing timing = new();
  bit clock_on;
  longint bursts_sent;
  int trail_least;
  int trail_most;
  logic [1:0] queued0[$];
  logic [1:0] queued1[$];
  event drained;

  initial begin
    clock_on = 1'b1;
    bursts_sent = 0;
    trail_least = 1 << 30;
    trail_most = 0;
    d0_p = 1'b1;
    d0_n = 1'b1;
    d1_p = 1'b1;
    d1_n = 1'b1;
  end

  // continuous clock lane, an edge every bit time; a burst's lane states are set in the same step as the edge
  // that samples them, from this one process, so that the receiver sees them without a race
  initial begin
    clk_p = 1'b0;
    clk_n = 1'b1;
    forever begin
      #(timing.bit_ns);
      if (queued0.size() > 0 || queued1.size() > 0) begin
        {d0_p, d0_n} = queued0.size() > 0 ? queued0.pop_front() : 2'b11;
        {d1_p, d1_n} = queued1.size() > 0 ? queued1.pop_front() : 2'b11;
        if (queued0.size() == 0 && queued1.size() == 0) -> drained;
      end
      if (clock_on) begin
        clk_p = ~clk_p;
        clk_n = ~clk_p;
      end
    end
  end

  // one high-speed burst, lane 1 late by skew_bits; a burst sent as soon as the last one returns follows it with no
  // more than the two bursts' lane timings between them
  task automatic send_burst(input byte_queue_t data, input int skew_bits, input lane_timing states = null);
    logic [1:0] lane0[$];
    logic [1:0] lane1[$];
    if (states == null) states = timing;
    if (states.trail_bits < trail_least) trail_least = states.trail_bits;
    if (states.trail_bits > trail_most) trail_most = states.trail_bits;
    states.lane_states(data, 0, 0, lane0);
    states.lane_states(data, 1, skew_bits, lane1);
    queued0 = lane0;
    queued1 = lane1;
    @(drained);
    bursts_sent++;
  endtask

endmodule
