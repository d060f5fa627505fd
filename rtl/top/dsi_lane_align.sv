module dsi_lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic [1:0]  lane_valid,
  input  logic [1:0]  lane_active,
  input  logic [1:0]  lane_sync,
  output logic        pair_valid,
  output logic        pair_full,
  output logic [15:0] pair_data,
  output logic        burst_end
);

  // A lane ends its burst with whole bytes of its HS-trail (all ones or all zeros, the inverse of its last
  // data bit) while it is still active. Each lane is delayed by DELAY_BYTES byte clocks, and when its active
  // flag falls the delayed bytes at its end that equal its last byte are dropped, with any idle cycles after
  // them. The last data byte always differs from the trail, so exactly the trail goes. At 400 Mb/s at most 6
  // whole trail bytes reach the PPI, since the lane is in LP-11 within 105 ns + 12 UI of the trail's start.
  localparam int DELAY_BYTES = 8;

  logic [DELAY_BYTES-1:0][7:0] delay_data [2];
  logic [DELAY_BYTES-1:0]      delay_valid [2];
  logic [DELAY_BYTES-1:0]      delay_sync [2];
  logic [DELAY_BYTES-1:0]      delay_active [2];
  logic [DELAY_BYTES-1:0]      trail [2];
  logic [7:0]                  trail_byte [2];
  logic [1:0]                  lane_end;

  logic [15:0] late_data;
  logic [1:0]  late_valid;
  logic [1:0]  late_active;
  logic [1:0]  late_sync;

  logic [7:0] queue0 [2];
  logic [7:0] queue1 [2];
  logic [1:0] count0;
  logic [1:0] count1;
  logic       in_burst;
  logic       broken;

  logic       pop_pair;
  logic       pop_single;
  logic       finish;
  logic [1:0] left0;
  logic [1:0] left1;
  logic       overflow;

  // trail removal, stage 0 holds the newest byte
  for (genvar lane = 0; lane < 2; lane++) begin : g_trail
    logic chain;
    logic found;

    assign lane_end[lane] = delay_active[lane][0] && !lane_active[lane];

    // stages from the newest back to the last byte that differs from the newest byte
    always_comb begin
      trail[lane] = '0;
      trail_byte[lane] = 8'h00;
      chain = 1'b1;
      found = 1'b0;
      for (int stage = 0; stage < DELAY_BYTES; stage++) begin
        if (chain && delay_valid[lane][stage]) begin
          if (!found) begin
            trail_byte[lane] = delay_data[lane][stage];
            found = 1'b1;
          end else if (delay_data[lane][stage] != trail_byte[lane]) begin
            chain = 1'b0;
          end
        end
        trail[lane][stage] = chain;
        if (delay_sync[lane][stage]) begin
          chain = 1'b0;
        end
      end
      if (!lane_end[lane] || !((trail_byte[lane] == 8'h00) || (trail_byte[lane] == 8'hFF))) begin
        trail[lane] = '0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_valid[lane] <= '0;
        delay_sync[lane] <= '0;
        delay_active[lane] <= '0;
      end else begin
        delay_valid[lane] <= {delay_valid[lane][DELAY_BYTES-2:0] & ~trail[lane][DELAY_BYTES-2:0], lane_valid[lane]};
        delay_sync[lane] <= {delay_sync[lane][DELAY_BYTES-2:0], lane_sync[lane]};
        delay_active[lane] <= {delay_active[lane][DELAY_BYTES-2:0] & ~trail[lane][DELAY_BYTES-2:0],
                               lane_active[lane]};
      end
    end

    always_ff @(posedge clk) begin
      delay_data[lane] <= {delay_data[lane][DELAY_BYTES-2:0], lane_data[8 * lane +: 8]};
    end

    assign late_data[8 * lane +: 8] = delay_data[lane][DELAY_BYTES-1];
    assign late_valid[lane] = delay_valid[lane][DELAY_BYTES-1] && !trail[lane][DELAY_BYTES-1];
    assign late_active[lane] = delay_active[lane][DELAY_BYTES-1] && !trail[lane][DELAY_BYTES-1];
    assign late_sync[lane] = delay_sync[lane][DELAY_BYTES-1];
  end

  // pairing decision
  always_comb begin
    pop_pair = (count0 != 2'd0) && (count1 != 2'd0) && !broken;
    pop_single = 1'b0;
    finish = 1'b0;
    if (in_burst && !pop_pair && (late_active == 2'b00) && (late_valid == 2'b00)) begin
      if ((count0 != 2'd0) && (count1 == 2'd0) && !broken) begin
        pop_single = 1'b1;
      end else begin
        finish = 1'b1;
      end
    end
  end

  assign left0 = count0 - {1'b0, pop_pair || pop_single};
  assign left1 = count1 - {1'b0, pop_pair};

  // a lane more than one byte clock ahead of the other fills its queue
  assign overflow = (late_valid[0] && !late_sync[0] && (left0 == 2'd2))
                 || (late_valid[1] && !late_sync[1] && (left1 == 2'd2));

  // lane queues
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count0 <= '0;
      count1 <= '0;
      in_burst <= 1'b0;
      broken <= 1'b0;
    end else if (finish || broken || overflow) begin
      count0 <= '0;
      count1 <= '0;
      in_burst <= !finish;
      broken <= !finish;
    end else begin
      if (late_valid != 2'b00) begin
        in_burst <= 1'b1;
      end
      if (late_valid[0] && late_sync[0]) begin
        count0 <= 2'd1;
      end else begin
        count0 <= left0 + {1'b0, late_valid[0]};
      end
      if (late_valid[1] && late_sync[1]) begin
        count1 <= 2'd1;
      end else begin
        count1 <= left1 + {1'b0, late_valid[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_pair || pop_single) begin
      queue0[0] <= queue0[1];
    end
    if (late_valid[0]) begin
      if (late_sync[0] || (left0 == 2'd0)) begin
        queue0[0] <= late_data[7:0];
      end else begin
        queue0[1] <= late_data[7:0];
      end
    end
    if (pop_pair) begin
      queue1[0] <= queue1[1];
    end
    if (late_valid[1]) begin
      if (late_sync[1] || (left1 == 2'd0)) begin
        queue1[0] <= late_data[15:8];
      end else begin
        queue1[1] <= late_data[15:8];
      end
    end
  end

  // aligned pairs, byte 0 of the pair from lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_full <= 1'b0;
      pair_data <= '0;
      burst_end <= 1'b0;
    end else begin
      pair_valid <= pop_pair || pop_single;
      pair_full <= pop_pair;
      pair_data <= {queue1[0], queue0[0]};
      burst_end <= finish;
    end
  end

endmodule
