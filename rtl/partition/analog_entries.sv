module analog_entries
  import pyrenees_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pixel_keep,
  input  logic [6:0]           pixel_code,
  input  logic                 line_start,
  input  logic [8:0]           line_row,
  input  logic                 end_tail,
  input  logic                 lookup_valid,
  input  logic [8:0]           lookup_row,
  input  logic                 read_valid,
  input  logic [3:0]           read_beat,
  output logic [BEAT_BITS-1:0] read_data,
  output logic                 entry_overrun,
  output logic                 slot_miss
);

  localparam int CODE_BITS = 7;
  localparam int ENTRY_BITS = PARTITION_COLUMNS * CODE_BITS;
  localparam int PADDED_BITS = ANALOG_BEATS * BEAT_BITS;
  localparam logic [3:0] LAST_BEAT = 4'(ANALOG_BEATS - 1);

  logic [ANALOG_ROWS-1:0]                full;
  logic [ANALOG_ROWS-1:0][8:0]           tag;
  logic [ANALOG_ROWS-1:0]                filling;
  logic [ANALOG_ROWS-1:0]                selected;
  logic [ANALOG_ROWS-1:0]                allocate;
  logic [ANALOG_ROWS-1:0]                hit_first;
  logic [ANALOG_ROWS-1:0]                shift;
  logic [ANALOG_ROWS-1:0][BEAT_BITS-1:0] entry_beat;
  logic                                  any_free;
  logic                                  any_hit;
  logic                                  release_entry;
  logic [BEAT_BITS-1:0]                  beat_data;
  logic                                  read_clk;

  // lowest free entry
  always_comb begin
    allocate = '0;
    any_free = 1'b0;
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      allocate[e] = !full[e] && !any_free;
      any_free = any_free || !full[e];
    end
  end

  // lowest entry holding the slot's row
  always_comb begin
    hit_first = '0;
    any_hit = 1'b0;
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      hit_first[e] = full[e] && tag[e] == lookup_row && !any_hit;
      any_hit = any_hit || (full[e] && tag[e] == lookup_row);
    end
  end

  assign release_entry = read_valid && read_beat == LAST_BEAT;

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full          <= '0;
      tag           <= '0;
      filling       <= '0;
      selected      <= '0;
      entry_overrun <= 1'b0;
      slot_miss     <= 1'b0;
    end else begin
      entry_overrun <= line_start && !any_free;
      slot_miss     <= lookup_valid && !any_hit;
      if (line_start) begin
        filling <= allocate;
      end else if (pixel_keep && end_tail) begin
        filling <= '0;
      end
      if (lookup_valid) begin
        selected <= hit_first;
      end
      for (int e = 0; e < ANALOG_ROWS; e++) begin
        if (line_start && allocate[e]) begin
          full[e] <= 1'b1;
          tag[e]  <= line_row;
        end else if (release_entry && selected[e]) begin
          full[e] <= 1'b0;
        end
      end
    end
  end

  // each entry shifts one code in per kept pixel, so column 0 ends in bits 6:0
  assign shift = pixel_keep ? (line_start ? allocate : filling) : '0;

  for (genvar e = 0; e < ANALOG_ROWS; e++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_BITS-1:0]  codes;
    logic [PADDED_BITS-1:0] padded;
    logic [BEAT_BITS-1:0]   beat;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        codes <= '0;
      end else begin
        codes <= {pixel_code, codes[ENTRY_BITS-1:CODE_BITS]};
      end
    end

    // beat select
    assign padded = {{(PADDED_BITS - ENTRY_BITS){1'b0}}, codes};

    always_comb begin
      beat = '0;
      for (int k = 0; k < ANALOG_BEATS; k++) begin
        if (selected[e] && read_beat == 4'(k)) begin
          beat = padded[k*BEAT_BITS +: BEAT_BITS];
        end
      end
    end

    assign entry_beat[e] = beat;
  end

  always_comb begin
    beat_data = '0;
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      beat_data = beat_data | entry_beat[e];
    end
  end

  // analog beat register, one stage before the column bus
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= beat_data;
    end
  end

endmodule
