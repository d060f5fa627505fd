module core_regs
  import pyrenees_pkg::*;
  import register_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [3:0]  request_op,
  input  logic [7:0]  request_index,
  input  logic [15:0] request_data,
  output logic        response_valid,
  output logic [15:0] response_data,

  output logic [10:0] line_timer,
  output logic [8:0]  plane_w1,
  output logic [8:0]  plane_w2,
  output logic [1:0]  dsi_vc,
  output logic [5:0]  pixel_type,
  output logic        config_written,
  output logic        config_ready,
  input  logic [9:0]  frame_lines,

  output logic        swap_request,
  output logic        state_load,
  output logic [1:0]  state_value,

  output logic        access_start,
  output logic        access_write,
  output logic [7:0]  access_index,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [15:0] access_rdata
);

  logic resume_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_timer     <= 11'(LINE_TIMER_RESET);
      plane_w1       <= 9'(PLANE_W1_RESET);
      plane_w2       <= 9'(PLANE_W2_RESET);
      dsi_vc         <= DSI_VC_RESET;
      pixel_type     <= DSI_PIXEL_TYPE_RESET;
      config_written <= 1'b0;
      config_ready   <= 1'b0;
      resume_step    <= 1'b0;
      swap_request   <= 1'b0;
      state_load     <= 1'b0;
      state_value    <= 2'b00;
      access_start   <= 1'b0;
      access_write   <= 1'b0;
      access_index   <= '0;
      access_wdata   <= '0;
      response_valid <= 1'b0;
      response_data  <= '0;
    end else begin
      swap_request   <= 1'b0;
      state_load     <= 1'b0;
      access_start   <= 1'b0;
      resume_step    <= 1'b0;
      response_valid <= 1'b0;
      config_written <= 1'b0;

      // the table state is taken only by a core that has just left reset,
      // because a running core holds the newer copy
      if (request_valid) begin
        case (request_op)
          OP_LINE_TIMER: begin
            line_timer     <= request_data[10:0];
            response_valid <= 1'b1;
          end
          OP_PLANE_W1: begin
            plane_w1       <= request_data[8:0];
            response_valid <= 1'b1;
          end
          OP_PLANE_W2: begin
            plane_w2       <= request_data[8:0];
            response_valid <= 1'b1;
          end
          OP_DSI_CONFIG: begin
            dsi_vc         <= request_data[1:0];
            pixel_type     <= request_data[13:8];
            config_written <= 1'b1;
            response_valid <= 1'b1;
          end
          OP_RESUME: begin
            state_load  <= ~config_ready;
            state_value <= request_data[1:0];
            resume_step <= 1'b1;
          end
          OP_SWAP: begin
            swap_request   <= 1'b1;
            response_valid <= 1'b1;
          end
          OP_LUT_WRITE, OP_LUT_READ: begin
            access_start <= 1'b1;
            access_write <= request_op == OP_LUT_WRITE;
            access_index <= request_index;
            access_wdata <= request_data;
          end
          OP_FRAME_LINES: begin
            response_data  <= {6'b0, frame_lines};
            response_valid <= 1'b1;
          end
          default: begin
            response_valid <= 1'b1;
          end
        endcase
      end

      if (resume_step) begin
        config_ready   <= 1'b1;
        response_valid <= 1'b1;
      end

      if (access_done) begin
        response_data  <= access_rdata;
        response_valid <= 1'b1;
      end
    end
  end

endmodule
