module reg_request
  import register_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     start,
  input  logic [REQUEST_BITS-1:0]  bundle,
  output logic                     idle,
  output logic                     done,
  output logic [RESPONSE_BITS-1:0] done_data,

  output logic                     request_toggle,
  output logic [REQUEST_BITS-1:0]  request_bundle,
  input  logic                     response_toggle,
  input  logic [RESPONSE_BITS-1:0] response_bundle
);

  logic response_seen;
  logic alive;
  logic busy;
  logic answered;

  sync_2ff u_response_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_seen)
  );

  // idle only once out of reset, so a start is never lost in a reset
  assign idle     = alive & ~busy;
  assign answered = busy & (response_seen == request_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive          <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      done_data      <= '0;
      request_toggle <= 1'b0;
    end else begin
      alive <= 1'b1;
      done  <= answered;
      if (start && idle) begin
        busy           <= 1'b1;
        request_toggle <= ~request_toggle;
      end else if (answered) begin
        busy      <= 1'b0;
        done_data <= response_bundle;
      end
    end
  end

  // the core may be loading the bundle when the APB reset asserts, so the bundle has no reset
  always_ff @(posedge clk) begin
    if (start && idle) begin
      request_bundle <= bundle;
    end
  end

endmodule
