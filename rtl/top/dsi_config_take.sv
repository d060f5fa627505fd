module dsi_config_take (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       send_toggle,
  input  logic [7:0] send_bundle,
  output logic       take_toggle,
  output logic       config_valid,
  output logic [1:0] config_vc,
  output logic [5:0] config_type
);

  logic send_seen;
  logic take;

  sync_2ff u_send_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (send_toggle),
    .q     (send_seen)
  );

  assign take = send_seen != take_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_toggle  <= 1'b0;
      config_valid <= 1'b0;
    end else if (take) begin
      take_toggle  <= send_seen;
      config_valid <= 1'b1;
    end
  end

  // the copy is read only while valid
  always_ff @(posedge clk) begin
    if (take) begin
      {config_type, config_vc} <= send_bundle;
    end
  end

endmodule
