module reg_response
  import register_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     request_toggle,
  input  logic [REQUEST_BITS-1:0]  request_bundle,
  output logic                     response_toggle,
  output logic [RESPONSE_BITS-1:0] response_bundle,

  output logic                     request_valid,
  output logic [3:0]               request_op,
  output logic [7:0]               request_index,
  output logic [15:0]              request_data,
  input  logic                     response_valid,
  input  logic [15:0]              response_data
);

  logic request_seen;
  logic busy;
  logic request_new;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign request_new = (request_seen != response_toggle) & ~busy;

  // the bundle is held by the register side from before its toggle, so it
  // is stable when the synchronized toggle is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      request_valid   <= 1'b0;
      request_op      <= '0;
      request_index   <= '0;
      request_data    <= '0;
      response_toggle <= 1'b0;
    end else begin
      request_valid <= request_new;
      if (request_new) begin
        busy          <= 1'b1;
        request_op    <= request_bundle[27:24];
        request_index <= request_bundle[23:16];
        request_data  <= request_bundle[15:0];
      end else if (response_valid && busy) begin
        busy            <= 1'b0;
        response_toggle <= ~response_toggle;
      end
    end
  end

  // the APB side may be loading the bundle when the core reset asserts, so the bundle has no reset
  always_ff @(posedge clk) begin
    if (response_valid && busy) begin
      response_bundle <= response_data;
    end
  end

endmodule
