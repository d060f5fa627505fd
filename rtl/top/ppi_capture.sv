module ppi_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_valid,
  input  logic [1:0]  rx_active,
  input  logic [1:0]  rx_sync,
  output logic [1:0]  rx_enable,
  output logic [15:0] lane_data,
  output logic [1:0]  lane_valid,
  output logic [1:0]  lane_active,
  output logic [1:0]  lane_sync
);

  logic [1:0] enable_q;

  // registers at the phy pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_valid <= '0;
      lane_active <= '0;
      lane_sync <= '0;
    end else begin
      lane_data <= rx_data;
      lane_valid <= rx_valid;
      lane_active <= rx_active;
      lane_sync <= rx_sync;
    end
  end

  // receiver enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= 2'b11;
    end
  end

  // scan shift holds the enables at their reset value
  assign rx_enable = scan_mode ? 2'b00 : enable_q;

endmodule
