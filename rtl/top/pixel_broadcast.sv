module pixel_broadcast (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       config_ready,
  input  logic [1:0] dsi_vc,

  input  logic       stream_valid,
  input  logic [1:0] stream_kind,
  input  logic [7:0] stream_data,
  input  logic       stream_line,
  input  logic       stream_match,
  input  logic       phy_in_reset,

  output logic       lookup_valid,
  output logic [7:0] lookup_level,
  output logic       frame_start,
  input  logic [9:0] lookup_entry,

  output logic       sched_sync,
  output logic       sched_vsync,
  output logic       sched_line,
  output logic       sched_first,
  input  logic [8:0] line_row,
  input  logic       line_broadcast,

  output logic       pix_valid,
  output logic       pix_line_start,
  output logic [8:0] pix_row,
  output logic [2:0] pix_weight,
  output logic [6:0] pix_code,

  output logic       event_ecc_corrected,
  output logic       event_ecc_error,
  output logic       event_checksum,
  output logic       event_length,
  output logic       event_truncated
);

  localparam logic [1:0] ITEM_PIXEL  = 2'd0;
  localparam logic [1:0] ITEM_SHORT  = 2'd1;
  localparam logic [1:0] ITEM_LONG   = 2'd2;
  localparam logic [1:0] ITEM_STATUS = 2'd3;
  localparam logic [5:0] TYPE_VSYNC_START = 6'h01;
  localparam logic [5:0] TYPE_HSYNC_START = 6'h21;

  logic       item_valid;
  logic [1:0] item_kind;
  logic [7:0] item_data;
  logic       item_line;
  logic       item_match;

  logic armed;
  logic in_line;
  logic first_pending;

  logic vc_match;
  logic is_short;
  logic is_long;
  logic is_vsync;
  logic is_hsync;
  logic line_accept;
  logic is_pixel;
  logic is_status;

  logic [2:0] pixel_stage;
  logic [2:0] first_stage;
  logic [2:0] sync_stage;
  logic [2:0] vsync_stage;
  logic [2:0] line_stage;

  // stream item register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid     <= 1'b0;
      item_kind      <= ITEM_PIXEL;
      item_data      <= '0;
      item_line      <= 1'b0;
      item_match     <= 1'b0;
    end else begin
      item_valid     <= stream_valid;
      item_kind      <= stream_kind;
      item_data      <= stream_data;
      item_line      <= stream_line;
      item_match     <= stream_match;
    end
  end

  // packet decode
  // A long packet is judged by the decision that its start item carries, which the byte side made at its
  // header and also used for its padding. Short packets are judged by the live register.
  assign vc_match    = item_data[7:6] == dsi_vc;
  assign is_short    = item_valid & (item_kind == ITEM_SHORT) & config_ready & vc_match;
  assign is_vsync    = is_short & (item_data[5:0] == TYPE_VSYNC_START);
  assign is_hsync    = is_short & (item_data[5:0] == TYPE_HSYNC_START);
  assign is_long     = item_valid & (item_kind == ITEM_LONG) & config_ready;
  assign line_accept = is_long & item_line & armed;
  assign is_pixel    = item_valid & (item_kind == ITEM_PIXEL) & in_line;
  assign is_status   = item_valid & (item_kind == ITEM_STATUS) & config_ready;

  // a phy reset drops the frame in flight, but a line already accepted is
  // still completed by the receiver and passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      in_line       <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      armed         <= ~phy_in_reset & (armed | is_vsync);
      in_line       <= line_accept | (in_line & ~(item_valid & (item_kind != ITEM_PIXEL)));
      first_pending <= line_accept | (first_pending & ~is_pixel);
    end
  end

  assign lookup_valid = is_pixel;
  assign lookup_level = item_data;
  assign frame_start  = is_vsync;

  // error events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_ecc_corrected <= 1'b0;
      event_ecc_error     <= 1'b0;
      event_checksum      <= 1'b0;
      event_length        <= 1'b0;
      event_truncated     <= 1'b0;
    end else begin
      event_checksum      <= is_status & item_data[0];
      // only an accepted line counts as cut short, and in_line still holds in the cycle of its closing status item
      event_truncated     <= is_status & item_data[1] & in_line;
      event_ecc_corrected <= is_status & item_data[2];
      event_ecc_error     <= is_status & item_data[3];
      event_length        <= is_long & item_match & ~item_line;
    end
  end

  // events and pixels travel together to the lookup data stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_stage <= '0;
      first_stage <= '0;
      sync_stage  <= '0;
      vsync_stage <= '0;
      line_stage  <= '0;
    end else begin
      pixel_stage <= {pixel_stage[1:0], is_pixel};
      first_stage <= {first_stage[1:0], is_pixel & first_pending};
      sync_stage  <= {sync_stage[1:0], is_vsync | is_hsync};
      vsync_stage <= {vsync_stage[1:0], is_vsync};
      line_stage  <= {line_stage[1:0], line_accept};
    end
  end

  assign sched_sync  = sync_stage[2];
  assign sched_vsync = vsync_stage[2];
  assign sched_line  = line_stage[2];
  assign sched_first = first_stage[2];

  // broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid      <= 1'b0;
      pix_line_start <= 1'b0;
      pix_row        <= '0;
      pix_weight     <= '0;
      pix_code       <= '0;
    end else begin
      pix_valid      <= pixel_stage[2] & line_broadcast;
      pix_line_start <= first_stage[2] & line_broadcast;
      if (pixel_stage[2]) begin
        pix_row    <= line_row;
        pix_weight <= lookup_entry[2:0];
        pix_code   <= lookup_entry[9:3];
      end
    end
  end

endmodule
