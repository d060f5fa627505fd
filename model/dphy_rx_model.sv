module dphy_rx (
  input  logic        clk_p,
  input  logic        clk_n,
  input  logic        d0_p,
  input  logic        d0_n,
  input  logic        d1_p,
  input  logic        d1_n,
  output logic        byte_clk,
  output logic [15:0] rx_data,
  output logic [1:0]  rx_valid,
  output logic [1:0]  rx_active,
  output logic [1:0]  rx_sync,
  input  logic [1:0]  rx_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime OUTPUT_DELAY = 1.0;
  localparam logic [7:0] SYNC_BYTE = 8'hB8;

  localparam int LANE_WAIT_STOP = 0;
  localparam int LANE_STOP = 1;
  localparam int LANE_ARMED = 2;
  localparam int LANE_HUNT = 3;
  localparam int LANE_RECEIVE = 4;

  int         lane_state [2];
  logic [7:0] shifter [2];
  int         bit_count [2];
  logic       first_byte [2];
  logic       pending [2];
  logic       pending_first [2];
  logic [7:0] pending_byte [2];
  logic       burst_active [2];
  logic       ending [2];
  int         rise_count;
  logic       byte_rise;
  logic       lane_p;
  logic       lane_n;

  logic [15:0] data_next;
  logic [1:0]  valid_next;
  logic [1:0]  active_next;
  logic [1:0]  sync_next;

  initial begin
    byte_clk = 1'b0;
    rx_data = '0;
    rx_valid = '0;
    rx_active = '0;
    rx_sync = '0;
    rise_count = 0;
    for (int i = 0; i < 2; i++) begin
      lane_state[i] = LANE_WAIT_STOP;
      shifter[i] = '0;
      bit_count[i] = 0;
      first_byte[i] = 1'b0;
      pending[i] = 1'b0;
      pending_first[i] = 1'b0;
      pending_byte[i] = '0;
      burst_active[i] = 1'b0;
      ending[i] = 1'b0;
    end
  end

  // the clock lane is a ddr bit clock while it is in hs (clk_p != clk_n)
  always @(clk_p) begin
    if (clk_p !== clk_n) begin
      byte_rise = 1'b0;
      if (clk_p) begin
        rise_count = rise_count + 1;
        if (rise_count % 2 == 0) begin
          byte_clk = !byte_clk;
          byte_rise = byte_clk;
        end
      end

      // ppi outputs, one byte a lane per byte clock
      if (byte_rise) begin
        data_next = rx_data;
        valid_next = '0;
        sync_next = '0;
        active_next = '0;
        for (int i = 0; i < 2; i++) begin
          if (rx_enable[i] !== 1'b1) begin
            lane_state[i] = LANE_WAIT_STOP;
            pending[i] = 1'b0;
            burst_active[i] = 1'b0;
            ending[i] = 1'b0;
          end else if (pending[i]) begin
            data_next[8 * i +: 8] = pending_byte[i];
            valid_next[i] = 1'b1;
            sync_next[i] = pending_first[i];
            active_next[i] = 1'b1;
            pending[i] = 1'b0;
          end else if (ending[i]) begin
            ending[i] = 1'b0;
            burst_active[i] = 1'b0;
          end else begin
            active_next[i] = burst_active[i];
          end
        end
        rx_data <= #(OUTPUT_DELAY) data_next;
        rx_valid <= #(OUTPUT_DELAY) valid_next;
        rx_active <= #(OUTPUT_DELAY) active_next;
        rx_sync <= #(OUTPUT_DELAY) sync_next;
      end

      // data lanes, sampled on both clock edges
      for (int i = 0; i < 2; i++) begin
        lane_p = (i == 0) ? d0_p : d1_p;
        lane_n = (i == 0) ? d0_n : d1_n;
        case (lane_state[i])
          LANE_WAIT_STOP: begin
            if (lane_p && lane_n) begin
              lane_state[i] = LANE_STOP;
            end
          end
          LANE_STOP: begin
            if (!lane_p && !lane_n) begin
              lane_state[i] = LANE_ARMED;
            end else if (lane_p && !lane_n) begin
              lane_state[i] = LANE_WAIT_STOP;
            end
          end
          LANE_ARMED: begin
            if (lane_p !== lane_n) begin
              lane_state[i] = LANE_HUNT;
              shifter[i] = {lane_p, 7'd0};
            end else if (lane_p && lane_n) begin
              lane_state[i] = LANE_STOP;
            end
          end
          LANE_HUNT: begin
            if (lane_p === lane_n) begin
              lane_state[i] = (lane_p && lane_n) ? LANE_STOP : LANE_WAIT_STOP;
            end else begin
              shifter[i] = {lane_p, shifter[i][7:1]};
              if (shifter[i] == SYNC_BYTE) begin
                lane_state[i] = LANE_RECEIVE;
                bit_count[i] = 0;
                first_byte[i] = 1'b1;
                burst_active[i] = 1'b1;
              end
            end
          end
          LANE_RECEIVE: begin
            if (lane_p === lane_n) begin
              // a partial last byte is dropped
              lane_state[i] = (lane_p && lane_n) ? LANE_STOP : LANE_WAIT_STOP;
              ending[i] = 1'b1;
            end else begin
              shifter[i] = {lane_p, shifter[i][7:1]};
              bit_count[i] = bit_count[i] + 1;
              if (bit_count[i] == 8) begin
                bit_count[i] = 0;
                pending[i] = 1'b1;
                pending_byte[i] = shifter[i];
                pending_first[i] = first_byte[i];
                first_byte[i] = 1'b0;
              end
            end
          end
          default: begin
            lane_state[i] = LANE_WAIT_STOP;
          end
        endcase
      end
    end
  end

endmodule
