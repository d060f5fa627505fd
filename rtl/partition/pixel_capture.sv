module pixel_capture
  import pyrenees_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] partition_index,
  input  logic       pix_valid,
  input  logic       pix_line_start,
  input  logic [8:0] pix_row,
  input  logic [2:0] pix_weight,
  input  logic [6:0] pix_code,
  output logic       pixel_keep,
  output logic [2:0] pixel_weight,
  output logic [6:0] pixel_code,
  output logic       line_start,
  output logic [8:0] line_row,
  output logic       end_low,
  output logic       end_high,
  output logic       end_tail
);

  localparam int COLUMN_BITS = 10;
  localparam logic [COLUMN_BITS-1:0] PAST_END = COLUMN_BITS'(PARTITION_COLUMNS);
  localparam logic [COLUMN_BITS-1:0] LOW_LAST = COLUMN_BITS'(63);
  localparam logic [COLUMN_BITS-1:0] HIGH_LAST = COLUMN_BITS'(127);
  localparam logic [COLUMN_BITS-1:0] TAIL_LAST = COLUMN_BITS'(PARTITION_COLUMNS - 1);

  logic [COLUMN_BITS-1:0] first_column;
  logic [COLUMN_BITS-1:0] next_column;
  logic [COLUMN_BITS-1:0] pixel_column;
  logic                   in_range;

  // local column of a line's first pixel, modulo 1024, so the count reaches 0 at the partition's first column
  assign first_column = COLUMN_BITS'(0 - int'(partition_index) * PARTITION_COLUMNS);

  assign pixel_column = pix_line_start ? first_column : next_column;
  assign in_range = pixel_column < PAST_END;

  // local column count, held once past the last column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= PAST_END;
    end else if (pix_valid && pixel_column != PAST_END) begin
      next_column <= pixel_column + 1'b1;
    end
  end

  // kept pixel and word ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_keep   <= 1'b0;
      pixel_weight <= '0;
      pixel_code   <= '0;
      line_start   <= 1'b0;
      line_row     <= '0;
      end_low      <= 1'b0;
      end_high     <= 1'b0;
      end_tail     <= 1'b0;
    end else begin
      pixel_keep   <= pix_valid && in_range;
      pixel_weight <= pix_weight;
      pixel_code   <= pix_code;
      line_start   <= pix_valid && pix_line_start;
      end_low      <= pix_valid && pixel_column == LOW_LAST;
      end_high     <= pix_valid && pixel_column == HIGH_LAST;
      end_tail     <= pix_valid && pixel_column == TAIL_LAST;
      if (pix_valid && pix_line_start) begin
        line_row <= pix_row;
      end
    end
  end

endmodule
