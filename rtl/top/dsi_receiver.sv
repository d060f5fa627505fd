module dsi_receiver (
  input  logic        byte_clk,
  input  logic        rst_phy_n,
  input  logic        scan_mode,
  input  logic [15:0] rx_data,
  input  logic [1:0]  rx_valid,
  input  logic [1:0]  rx_active,
  input  logic [1:0]  rx_sync,
  output logic [1:0]  rx_enable,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [1:0]  dsi_vc,
  input  logic [5:0]  pixel_type,
  input  logic        config_written,
  input  logic        config_ready,
  output logic        stream_valid,
  output logic [1:0]  stream_kind,
  output logic [7:0]  stream_data,
  output logic        stream_line,
  output logic        stream_match,
  output logic [15:0] stream_word,
  output logic        phy_in_reset
);

  logic        byte_rst_n;
  logic        read_ready;
  logic        pass_enable;

  logic [15:0] lane_data;
  logic [1:0]  lane_valid;
  logic [1:0]  lane_active;
  logic [1:0]  lane_sync;

  logic        pair_valid;
  logic        pair_full;
  logic [15:0] pair_data;
  logic        burst_end;

  logic        word_valid;
  logic [36:0] word;

  logic        send_toggle;
  logic [7:0]  send_bundle;
  logic        take_toggle;
  logic        config_valid;
  logic [1:0]  config_vc;
  logic [5:0]  config_type;

  logic        read_flush;
  logic        read_enable;
  logic        read_available;
  logic [36:0] read_data;

  // byte clock reset and handshake flags
  reset_sync u_byte_reset (
    .clk       (byte_clk),
    .rst_in_n  (rst_phy_n),
    .scan_mode (scan_mode),
    .rst_out_n (byte_rst_n)
  );

  sync_2ff u_ready_sync (
    .clk   (byte_clk),
    .rst_n (byte_rst_n),
    .d     (read_ready),
    .q     (pass_enable)
  );

  sync_2ff u_phy_reset_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (!byte_rst_n),
    .q     (phy_in_reset)
  );

  // DSI_CONFIG copy for the byte side
  dsi_config_send u_config_send (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .dsi_vc       (dsi_vc),
    .pixel_type   (pixel_type),
    .written      (config_written),
    .config_ready (config_ready),
    .phy_reset    (phy_in_reset),
    .take_toggle  (take_toggle),
    .send_toggle  (send_toggle),
    .send_bundle  (send_bundle)
  );

  dsi_config_take u_config_take (
    .clk          (byte_clk),
    .rst_n        (byte_rst_n),
    .send_toggle  (send_toggle),
    .send_bundle  (send_bundle),
    .take_toggle  (take_toggle),
    .config_valid (config_valid),
    .config_vc    (config_vc),
    .config_type  (config_type)
  );

  // byte side
  ppi_capture u_capture (
    .clk         (byte_clk),
    .rst_n       (byte_rst_n),
    .scan_mode   (scan_mode),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_active   (rx_active),
    .rx_sync     (rx_sync),
    .rx_enable   (rx_enable),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_active (lane_active),
    .lane_sync   (lane_sync)
  );

  dsi_lane_align u_align (
    .clk         (byte_clk),
    .rst_n       (byte_rst_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_active (lane_active),
    .lane_sync   (lane_sync),
    .pair_valid  (pair_valid),
    .pair_full   (pair_full),
    .pair_data   (pair_data),
    .burst_end   (burst_end)
  );

  dsi_packet u_packet (
    .clk          (byte_clk),
    .rst_n        (byte_rst_n),
    .pass_enable  (pass_enable),
    .config_valid (config_valid),
    .config_vc    (config_vc),
    .config_type  (config_type),
    .pair_valid   (pair_valid),
    .pair_full    (pair_full),
    .pair_data    (pair_data),
    .burst_end    (burst_end),
    .word_valid   (word_valid),
    .word         (word)
  );

  // clock crossing
  pixel_fifo u_fifo (
    .write_clk      (byte_clk),
    .write_rst_n    (byte_rst_n),
    .write_enable   (word_valid),
    .write_data     (word),
    .read_clk       (clk_core),
    .read_rst_n     (core_rst_n),
    .read_flush     (read_flush),
    .read_enable    (read_enable),
    .read_available (read_available),
    .read_data      (read_data)
  );

  // core side
  dsi_stream u_stream (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .phy_reset        (phy_in_reset),
    .read_available   (read_available),
    .read_data        (read_data),
    .read_flush       (read_flush),
    .read_enable      (read_enable),
    .read_ready       (read_ready),
    .stream_valid     (stream_valid),
    .stream_kind      (stream_kind),
    .stream_data      (stream_data),
    .stream_line      (stream_line),
    .stream_match     (stream_match),
    .stream_word      (stream_word)
  );

endmodule
