module beat_sequencer
  import pyrenees_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_valid,
  input  logic [1:0]                slot_kind,
  input  logic [8:0]                slot_row,
  input  logic [BANKS-1:0][63:0]    bank_data,
  input  logic [BEAT_BITS-1:0]      analog_data,
  output logic [BANKS-1:0]          read_select,
  output logic [BANK_ADDR_BITS-1:0] read_addr,
  output logic                      lookup_valid,
  output logic                      analog_read,
  output logic [3:0]                analog_beat,
  output logic [BEAT_BITS-1:0]      col_data,
  output logic [3:0]                col_beat,
  output logic [1:0]                col_kind,
  output logic                      col_valid,
  output logic                      col_latch
);

  localparam int WORD_BITS = 64;
  localparam int TAIL_BITS = PARTITION_COLUMNS - 2 * WORD_BITS;
  localparam logic [3:0] ANALOG_LAST = 4'(ANALOG_BEATS - 1);
  localparam logic [3:0] PLANE_LAST = 4'(PLANE_BEATS - 1);

  logic             plane_slot;
  logic [1:0]       slot_plane;
  logic [BANKS-1:0] slot_select;

  logic                      second_valid;
  logic [1:0]                second_kind;
  logic [BANKS-1:0]          pending_select;
  logic [BANK_ADDR_BITS-1:0] pending_addr;
  logic                      pending_high;
  logic                      pending_tail;

  logic [BANKS-1:0] beat_select;
  logic             beat_upper_tail;
  logic             beat_active;
  logic [3:0]       beat_index;
  logic [1:0]       beat_kind;
  logic [3:0]       beat_last;

  logic             stage_valid;
  logic [3:0]       stage_index;
  logic [1:0]       stage_kind;

  logic [WORD_BITS-1:0] word_select;
  logic [WORD_BITS-1:0] word_low;
  logic [TAIL_BITS-1:0] tail;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 word_clk;
  logic                 column_clk;

  // slot decode
  assign plane_slot = slot_valid && slot_kind != KIND_ANALOG;
  assign slot_plane = slot_kind - 2'd1;
  assign lookup_valid = slot_valid && slot_kind == KIND_ANALOG;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign slot_select[b] = plane_slot && slot_row[1:0] == 2'(b);
  end

  // bank reads: word 2p from the pin register, then word 2p+1 and the tail word (6, or 7 for plane 2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid   <= 1'b0;
      second_kind    <= '0;
      pending_select <= '0;
      pending_addr   <= '0;
      pending_high   <= 1'b0;
      pending_tail   <= 1'b0;
    end else begin
      second_valid <= slot_valid;
      second_kind  <= slot_kind;
      if (plane_slot) begin
        pending_select <= slot_select;
        pending_addr   <= {slot_row[8:2], slot_plane, 1'b1};
        pending_high   <= 1'b1;
        pending_tail   <= 1'b0;
      end else if (pending_high) begin
        pending_addr <= {pending_addr[BANK_ADDR_BITS-1:3], 2'b11, pending_addr[2]};
        pending_high <= 1'b0;
        pending_tail <= 1'b1;
      end else begin
        pending_select <= '0;
        pending_tail   <= 1'b0;
      end
    end
  end

  assign read_select = plane_slot ? slot_select : pending_select;
  assign read_addr = plane_slot ? {slot_row[8:2], slot_plane, 1'b0} : pending_addr;

  // beat timing
  assign beat_last = beat_kind == KIND_ANALOG ? ANALOG_LAST : PLANE_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_select     <= '0;
      beat_upper_tail <= 1'b0;
      beat_active     <= 1'b0;
      beat_index      <= '0;
      beat_kind       <= '0;
      stage_valid     <= 1'b0;
      stage_index     <= '0;
      stage_kind      <= '0;
    end else begin
      if (pending_high) begin
        beat_select     <= pending_select;
        beat_upper_tail <= pending_addr[2:1] == 2'd1;
      end
      if (second_valid) begin
        beat_active <= 1'b1;
        beat_index  <= '0;
        beat_kind   <= second_kind;
      end else if (beat_active) begin
        if (beat_index == beat_last) begin
          beat_active <= 1'b0;
        end else begin
          beat_index <= beat_index + 1'b1;
        end
      end
      stage_valid <= beat_active;
      stage_index <= beat_index;
      stage_kind  <= beat_kind;
    end
  end

  assign analog_read = beat_active && beat_kind == KIND_ANALOG;
  assign analog_beat = beat_index;

  // plane words
  always_comb begin
    word_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      word_select = word_select | (beat_select[b] ? bank_data[b] : '0);
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pending_tail),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low <= '0;
    end else begin
      word_low <= word_select;
    end
  end

  assign tail = beat_upper_tail ? word_select[WORD_BITS-1 -: TAIL_BITS] : word_select[TAIL_BITS-1:0];

  always_comb begin
    if (stage_kind == KIND_ANALOG) begin
      beat_data = analog_data;
    end else if (stage_index == '0) begin
      beat_data = {word_select, word_low};
    end else begin
      beat_data = {{(BEAT_BITS - TAIL_BITS){1'b0}}, tail};
    end
  end

  // column bus register, data held between beats
  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_data <= '0;
      col_beat <= '0;
      col_kind <= '0;
    end else begin
      col_data <= beat_data;
      col_beat <= stage_index;
      col_kind <= stage_kind;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_latch <= 1'b0;
    end else begin
      col_valid <= stage_valid;
      col_latch <= stage_valid && stage_index == '0;
    end
  end

endmodule
