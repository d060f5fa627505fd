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

  // pairing decision
  always_comb begin
    pop_pair = (count0 != 2'd0) && (count1 != 2'd0) && !broken;
    pop_single = 1'b0;
    finish = 1'b0;
    if (in_burst && !pop_pair && (lane_active == 2'b00) && (lane_valid == 2'b00)) begin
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
  assign overflow = (lane_valid[0] && !lane_sync[0] && (left0 == 2'd2))
                 || (lane_valid[1] && !lane_sync[1] && (left1 == 2'd2));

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
      if (lane_valid != 2'b00) begin
        in_burst <= 1'b1;
      end
      if (lane_valid[0] && lane_sync[0]) begin
        count0 <= 2'd1;
      end else begin
        count0 <= left0 + {1'b0, lane_valid[0]};
      end
      if (lane_valid[1] && lane_sync[1]) begin
        count1 <= 2'd1;
      end else begin
        count1 <= left1 + {1'b0, lane_valid[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop_pair || pop_single) begin
      queue0[0] <= queue0[1];
    end
    if (lane_valid[0]) begin
      if (lane_sync[0] || (left0 == 2'd0)) begin
        queue0[0] <= lane_data[7:0];
      end else begin
        queue0[1] <= lane_data[7:0];
      end
    end
    if (pop_pair) begin
      queue1[0] <= queue1[1];
    end
    if (lane_valid[1]) begin
      if (lane_sync[1] || (left1 == 2'd0)) begin
        queue1[0] <= lane_data[15:8];
      end else begin
        queue1[1] <= lane_data[15:8];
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
