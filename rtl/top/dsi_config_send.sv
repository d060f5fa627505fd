module dsi_config_send (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] dsi_vc,
  input  logic [5:0] pixel_type,
  input  logic       written,
  input  logic       config_ready,
  input  logic       phy_reset,
  input  logic       take_toggle,
  output logic       send_toggle,
  output logic [7:0] send_bundle
);

  logic take_seen;
  logic busy;
  logic needed;
  logic send;

  sync_2ff u_take_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (take_toggle),
    .q     (take_seen)
  );

  // a new copy waits for the core's own values, which the resend brings after a core reset
  assign busy = send_toggle != take_seen;
  assign send = needed & config_ready & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      needed      <= 1'b0;
      send_toggle <= 1'b0;
    end else begin
      needed <= written | phy_reset | (needed & ~send);
      if (send) begin
        send_toggle <= ~send_toggle;
      end
    end
  end

  // The bundle has no reset. A core reset returns the toggle to 0, and the byte side then takes the bundle
  // again unchanged, so its copy holds until the resend.
  always_ff @(posedge clk) begin
    if (send) begin
      send_bundle <= {pixel_type, dsi_vc};
    end
  end

  // the bundle holds while its toggle crosses
  assert property (@(posedge clk) disable iff (!rst_n) $past(busy) |-> $stable(send_bundle));

endmodule
