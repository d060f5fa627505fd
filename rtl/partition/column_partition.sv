module column_partition
  import pyrenees_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,
  input  logic [1:0]           partition_index,
  input  logic                 pix_valid,
  input  logic                 pix_line_start,
  input  logic [8:0]           pix_row,
  input  logic [2:0]           pix_weight,
  input  logic [6:0]           pix_code,
  input  logic                 slot_valid,
  input  logic [1:0]           slot_kind,
  input  logic [8:0]           slot_row,
  output logic [BEAT_BITS-1:0] col_data,
  output logic [3:0]           col_beat,
  output logic [1:0]           col_kind,
  output logic                 col_valid,
  output logic                 col_latch,
  output logic                 entry_overrun,
  output logic                 slot_miss
);

  localparam int WORD_BITS = 64;

  logic rst_n;

  logic [1:0] index_q;
  logic       pix_valid_q;
  logic       pix_line_start_q;
  logic [8:0] pix_row_q;
  logic [2:0] pix_weight_q;
  logic [6:0] pix_code_q;
  logic       slot_valid_q;
  logic [1:0] slot_kind_q;
  logic [8:0] slot_row_q;

  logic       pixel_keep;
  logic [2:0] pixel_weight;
  logic [6:0] pixel_code;
  logic       line_start;
  logic [8:0] line_row;
  logic       end_low;
  logic       end_high;
  logic       end_tail;

  logic                  write_valid;
  logic [1:0]            write_bank;
  logic [BANK_ADDR_BITS-1:0] write_addr;
  logic [WORD_BITS-1:0]  write_data;
  logic                  write_grant;

  logic [BANKS-1:0]          read_select;
  logic [BANK_ADDR_BITS-1:0] read_addr;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  logic                 lookup_valid;
  logic                 analog_read;
  logic [3:0]           analog_beat;
  logic [BEAT_BITS-1:0] analog_data;

  // chains are stitched in layout
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // pin registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      index_q          <= '0;
      pix_valid_q      <= 1'b0;
      pix_line_start_q <= 1'b0;
      pix_row_q        <= '0;
      pix_weight_q     <= '0;
      pix_code_q       <= '0;
      slot_valid_q     <= 1'b0;
      slot_kind_q      <= '0;
      slot_row_q       <= '0;
    end else begin
      index_q          <= partition_index;
      pix_valid_q      <= pix_valid;
      pix_line_start_q <= pix_line_start;
      pix_row_q        <= pix_row;
      pix_weight_q     <= pix_weight;
      pix_code_q       <= pix_code;
      slot_valid_q     <= slot_valid;
      slot_kind_q      <= slot_kind;
      slot_row_q       <= slot_row;
    end
  end

  pixel_capture u_pixel_capture (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .partition_index (index_q),
    .pix_valid       (pix_valid_q),
    .pix_line_start  (pix_line_start_q),
    .pix_row         (pix_row_q),
    .pix_weight      (pix_weight_q),
    .pix_code        (pix_code_q),
    .pixel_keep      (pixel_keep),
    .pixel_weight    (pixel_weight),
    .pixel_code      (pixel_code),
    .line_start      (line_start),
    .line_row        (line_row),
    .end_low         (end_low),
    .end_high        (end_high),
    .end_tail        (end_tail)
  );

  plane_packer u_plane_packer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pixel_keep   (pixel_keep),
    .pixel_weight (pixel_weight),
    .end_low      (end_low),
    .end_high     (end_high),
    .end_tail     (end_tail),
    .line_row     (line_row),
    .write_grant  (write_grant),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  bank_controller u_bank_controller (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_select (read_select),
    .read_addr   (read_addr),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_grant (write_grant),
    .read_data   (bank_data)
  );

  analog_entries u_analog_entries (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pixel_keep    (pixel_keep),
    .pixel_code    (pixel_code),
    .line_start    (line_start),
    .line_row      (line_row),
    .end_tail      (end_tail),
    .lookup_valid  (lookup_valid),
    .lookup_row    (slot_row_q),
    .read_valid    (analog_read),
    .read_beat     (analog_beat),
    .read_data     (analog_data),
    .entry_overrun (entry_overrun),
    .slot_miss     (slot_miss)
  );

  beat_sequencer u_beat_sequencer (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid_q),
    .slot_kind    (slot_kind_q),
    .slot_row     (slot_row_q),
    .bank_data    (bank_data),
    .analog_data  (analog_data),
    .read_select  (read_select),
    .read_addr    (read_addr),
    .lookup_valid (lookup_valid),
    .analog_read  (analog_read),
    .analog_beat  (analog_beat),
    .col_data     (col_data),
    .col_beat     (col_beat),
    .col_kind     (col_kind),
    .col_valid    (col_valid),
    .col_latch    (col_latch)
  );

endmodule
