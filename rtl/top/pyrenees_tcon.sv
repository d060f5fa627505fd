module pyrenees_tcon
  import pyrenees_pkg::*;
  import register_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_apb,
  input  logic         clk_scan,
  // the core reset is also sampled as data, by the lookup's reset and the
  // apb side's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         rst_phy_n,
  input  logic         rst_apb_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // the top's own chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         dphy_clk_p,
  input  logic         dphy_clk_n,
  input  logic         dphy_d0_p,
  input  logic         dphy_d0_n,
  input  logic         dphy_d1_p,
  input  logic         dphy_d1_n,

  output logic [8:0]   row_addr,
  output logic [1:0]   row_kind,
  output logic         row_strobe,
  output logic         row_line,

  output logic [127:0] col0_data,
  output logic [3:0]   col0_beat,
  output logic [1:0]   col0_kind,
  output logic         col0_valid,
  output logic         col0_latch,
  output logic [127:0] col1_data,
  output logic [3:0]   col1_beat,
  output logic [1:0]   col1_kind,
  output logic         col1_valid,
  output logic         col1_latch,
  output logic [127:0] col2_data,
  output logic [3:0]   col2_beat,
  output logic [1:0]   col2_kind,
  output logic         col2_valid,
  output logic         col2_latch,
  output logic [127:0] col3_data,
  output logic [3:0]   col3_beat,
  output logic [1:0]   col3_kind,
  output logic         col3_valid,
  output logic         col3_latch
);

  // resets
  logic core_rst_n;
  logic lookup_rst_n;
  logic core_link_apb_n;
  logic core_link_rst_n;
  logic apb_rst_n;
  logic apb_link_core_n;
  logic apb_link_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // the lookup srams see their control registers change only after a clock
  // edge, also when the core reset is asserted
  reset_sync_assert u_lookup_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (lookup_rst_n)
  );

  // Either reset drops the register handshake on both sides. A side's registers are read by logic on its own
  // domain's reset alone, so the other domain's reset reaches them only just after the side's clock edge.
  reset_sync_assert u_core_link_apb (
    .clk       (clk_core),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_link_apb_n)
  );

  reset_sync u_core_link_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n & core_link_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_link_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync_assert u_apb_link_core (
    .clk       (clk_apb),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_link_core_n)
  );

  reset_sync u_apb_link_reset (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n & apb_link_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (apb_link_rst_n)
  );

  // phy and byte clock
  logic        byte_clk;
  logic        clk_byte;
  logic [15:0] rx_data;
  logic [1:0]  rx_valid;
  logic [1:0]  rx_active;
  logic [1:0]  rx_sync;
  logic [1:0]  rx_enable;

  dphy_rx u_dphy (
    .clk_p     (dphy_clk_p),
    .clk_n     (dphy_clk_n),
    .d0_p      (dphy_d0_p),
    .d0_n      (dphy_d0_n),
    .d1_p      (dphy_d1_p),
    .d1_n      (dphy_d1_n),
    .byte_clk  (byte_clk),
    .rx_data   (rx_data),
    .rx_valid  (rx_valid),
    .rx_active (rx_active),
    .rx_sync   (rx_sync),
    .rx_enable (rx_enable)
  );

  clock_mux u_byte_clock_mux (
    .clk0    (byte_clk),
    .clk1    (clk_scan),
    .select  (scan_mode),
    .clk_out (clk_byte)
  );

  // dsi receiver and pixel fifo
  logic [1:0]  dsi_vc;
  logic [5:0]  pixel_type;
  logic        config_written;
  logic        config_ready;
  logic        stream_valid;
  logic [1:0]  stream_kind;
  logic [7:0]  stream_data;
  logic        stream_line;
  logic        stream_match;
  logic        phy_in_reset;

  // short packet data bytes are not used by the core
  /* verilator lint_off PINCONNECTEMPTY */
  dsi_receiver u_receiver (
    .byte_clk         (clk_byte),
    .rst_phy_n        (rst_phy_n),
    .scan_mode        (scan_mode),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_active        (rx_active),
    .rx_sync          (rx_sync),
    .rx_enable        (rx_enable),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .dsi_vc           (dsi_vc),
    .pixel_type       (pixel_type),
    .config_written   (config_written),
    .config_ready     (config_ready),
    .stream_valid     (stream_valid),
    .stream_kind      (stream_kind),
    .stream_data      (stream_data),
    .stream_line      (stream_line),
    .stream_match     (stream_match),
    .stream_word      (),
    .phy_in_reset     (phy_in_reset)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // core registers
  logic [10:0] line_timer;
  logic [8:0]  plane_w1;
  logic [8:0]  plane_w2;
  logic [9:0]  frame_lines;
  logic        swap_request;
  logic        state_load;
  logic [1:0]  state_value;
  logic [1:0]  table_state;
  logic        access_start;
  logic        access_write;
  logic [7:0]  access_index;
  logic [15:0] access_wdata;
  logic        access_done;
  logic [15:0] access_rdata;

  logic        core_request_valid;
  logic [3:0]  core_request_op;
  logic [7:0]  core_request_index;
  logic [15:0] core_request_data;
  logic        core_response_valid;
  logic [15:0] core_response_data;

  logic                     request_toggle;
  logic [REQUEST_BITS-1:0]  request_bundle;
  logic                     response_toggle;
  logic [RESPONSE_BITS-1:0] response_bundle;

  reg_response u_reg_response (
    .clk             (clk_core),
    .rst_n           (core_link_rst_n),
    .request_toggle  (request_toggle),
    .request_bundle  (request_bundle),
    .response_toggle (response_toggle),
    .response_bundle (response_bundle),
    .request_valid   (core_request_valid),
    .request_op      (core_request_op),
    .request_index   (core_request_index),
    .request_data    (core_request_data),
    .response_valid  (core_response_valid),
    .response_data   (core_response_data)
  );

  core_regs u_core_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .request_valid  (core_request_valid),
    .request_op     (core_request_op),
    .request_index  (core_request_index),
    .request_data   (core_request_data),
    .response_valid (core_response_valid),
    .response_data  (core_response_data),
    .line_timer     (line_timer),
    .plane_w1       (plane_w1),
    .plane_w2       (plane_w2),
    .dsi_vc         (dsi_vc),
    .pixel_type     (pixel_type),
    .config_written (config_written),
    .config_ready   (config_ready),
    .frame_lines    (frame_lines),
    .swap_request   (swap_request),
    .state_load     (state_load),
    .state_value    (state_value),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_index   (access_index),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // pixel path
  logic       lookup_valid;
  logic [7:0] lookup_level;
  logic       frame_start;
  logic [9:0] lookup_entry;
  logic       sched_sync;
  logic       sched_vsync;
  logic       sched_line;
  logic       sched_first;
  logic [8:0] line_row;
  logic       line_broadcast;
  logic       row_overflow;

  logic       pix_valid;
  logic       pix_line_start;
  logic [8:0] pix_row;
  logic [2:0] pix_weight;
  logic [6:0] pix_code;

  logic       event_ecc_corrected;
  logic       event_ecc_error;
  logic       event_checksum;
  logic       event_length;
  logic       event_truncated;

  pixel_broadcast u_broadcast (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .config_ready        (config_ready),
    .dsi_vc              (dsi_vc),
    .stream_valid        (stream_valid),
    .stream_kind         (stream_kind),
    .stream_data         (stream_data),
    .stream_line         (stream_line),
    .stream_match        (stream_match),
    .phy_in_reset        (phy_in_reset),
    .lookup_valid        (lookup_valid),
    .lookup_level        (lookup_level),
    .frame_start         (frame_start),
    .lookup_entry        (lookup_entry),
    .sched_sync          (sched_sync),
    .sched_vsync         (sched_vsync),
    .sched_line          (sched_line),
    .sched_first         (sched_first),
    .line_row            (line_row),
    .line_broadcast      (line_broadcast),
    .pix_valid           (pix_valid),
    .pix_line_start      (pix_line_start),
    .pix_row             (pix_row),
    .pix_weight          (pix_weight),
    .pix_code            (pix_code),
    .event_ecc_corrected (event_ecc_corrected),
    .event_ecc_error     (event_ecc_error),
    .event_checksum      (event_checksum),
    .event_length        (event_length),
    .event_truncated     (event_truncated)
  );

  gray_lookup u_lookup (
    .clk          (clk_core),
    .rst_n        (lookup_rst_n),
    .pixel_valid  (lookup_valid),
    .pixel_level  (lookup_level),
    .pixel_entry  (lookup_entry),
    .frame_start  (frame_start),
    .swap_request (swap_request),
    .state_load   (state_load),
    .state_value  (state_value),
    .table_state  (table_state),
    .access_start (access_start),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // row scheduler
  logic       slot_valid;
  logic [1:0] slot_kind;
  logic [8:0] slot_row;

  row_scheduler u_scheduler (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .line_timer     (line_timer),
    .plane_w1       (plane_w1),
    .plane_w2       (plane_w2),
    .sync_event     (sched_sync),
    .vsync_event    (sched_vsync),
    .line_event     (sched_line),
    .first_pixel    (sched_first),
    .line_row       (line_row),
    .line_broadcast (line_broadcast),
    .row_overflow   (row_overflow),
    .frame_lines    (frame_lines),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_row       (slot_row),
    .row_line       (row_line),
    .row_addr       (row_addr),
    .row_kind       (row_kind),
    .row_strobe     (row_strobe)
  );

  // status events
  logic [3:0]        entry_overrun;
  logic [3:0]        slot_miss;
  logic [EVENTS-1:0] event_flag;
  logic [EVENTS-1:0] event_ack;

  status_collect u_status (
    .clk           (clk_core),
    .rst_n         (core_link_rst_n),
    .ecc_corrected (event_ecc_corrected),
    .ecc_error     (event_ecc_error),
    .checksum      (event_checksum),
    .length        (event_length),
    .truncated     (event_truncated),
    .row_overflow  (row_overflow),
    .entry_overrun (entry_overrun),
    .slot_miss     (slot_miss),
    .flag          (event_flag),
    .flag_ack      (event_ack)
  );

  // apb side
  logic                     request_start;
  logic [REQUEST_BITS-1:0]  request_next;
  logic                     request_idle;
  logic                     request_done;
  logic [RESPONSE_BITS-1:0] request_data;

  apb_regs u_apb_regs (
    .clk            (clk_apb),
    .rst_n          (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rst_core_n     (rst_core_n),
    .phy_in_reset   (phy_in_reset),
    .table_state    (table_state),
    .event_flag     (event_flag),
    .event_ack      (event_ack),
    .request_start  (request_start),
    .request_bundle (request_next),
    .request_idle   (request_idle),
    .request_done   (request_done),
    .request_data   (request_data)
  );

  reg_request u_reg_request (
    .clk             (clk_apb),
    .rst_n           (apb_link_rst_n),
    .start           (request_start),
    .bundle          (request_next),
    .idle            (request_idle),
    .done            (request_done),
    .done_data       (request_data),
    .request_toggle  (request_toggle),
    .request_bundle  (request_bundle),
    .response_toggle (response_toggle),
    .response_bundle (response_bundle)
  );

  // column partitions, west to east
  column_partition u_partition0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .partition_index (2'd0),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_row         (pix_row),
    .pix_weight      (pix_weight),
    .pix_code        (pix_code),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_row        (slot_row),
    .col_data        (col0_data),
    .col_beat        (col0_beat),
    .col_kind        (col0_kind),
    .col_valid       (col0_valid),
    .col_latch       (col0_latch),
    .entry_overrun   (entry_overrun[0]),
    .slot_miss       (slot_miss[0])
  );

  column_partition u_partition1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .partition_index (2'd1),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_row         (pix_row),
    .pix_weight      (pix_weight),
    .pix_code        (pix_code),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_row        (slot_row),
    .col_data        (col1_data),
    .col_beat        (col1_beat),
    .col_kind        (col1_kind),
    .col_valid       (col1_valid),
    .col_latch       (col1_latch),
    .entry_overrun   (entry_overrun[1]),
    .slot_miss       (slot_miss[1])
  );

  column_partition u_partition2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .partition_index (2'd2),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_row         (pix_row),
    .pix_weight      (pix_weight),
    .pix_code        (pix_code),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_row        (slot_row),
    .col_data        (col2_data),
    .col_beat        (col2_beat),
    .col_kind        (col2_kind),
    .col_valid       (col2_valid),
    .col_latch       (col2_latch),
    .entry_overrun   (entry_overrun[2]),
    .slot_miss       (slot_miss[2])
  );

  column_partition u_partition3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .partition_index (2'd3),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_row         (pix_row),
    .pix_weight      (pix_weight),
    .pix_code        (pix_code),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_row        (slot_row),
    .col_data        (col3_data),
    .col_beat        (col3_beat),
    .col_kind        (col3_kind),
    .col_valid       (col3_valid),
    .col_latch       (col3_latch),
    .entry_overrun   (entry_overrun[3]),
    .slot_miss       (slot_miss[3])
  );

  assign scan_out[10:8] = 3'b000;

endmodule
