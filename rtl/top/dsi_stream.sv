module dsi_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phy_reset,
  input  logic        read_available,
  input  logic [36:0] read_data,
  output logic        read_flush,
  output logic        read_enable,
  output logic        read_ready,
  output logic        stream_valid,
  output logic [1:0]  stream_kind,
  output logic [7:0]  stream_data,
  output logic        stream_line,
  output logic        stream_match,
  output logic [15:0] stream_word
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  localparam logic [9:0] LINE_PIXELS = 10'd640;

  logic [2:0] settle;
  logic       second;
  logic       in_line;
  logic       padding;
  logic [9:0] count;

  logic [9:0] item;
  logic       last;
  logic       take;

  assign item = second ? read_data[20:11] : read_data[10:1];
  assign last = second || !read_data[0];

  // after the core reset the pointer copy needs four cycles to settle, so the fifo
  // is flushed until the counter saturates
  assign read_flush = (settle != 3'd7) || phy_reset;
  assign take = !padding && !read_flush && read_available;
  assign read_enable = take && last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  // item order and line padding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      in_line <= 1'b0;
      padding <= 1'b0;
      count <= '0;
      stream_valid <= 1'b0;
      stream_kind <= KIND_PIXEL;
      stream_data <= '0;
      read_ready <= 1'b0;
    end else begin
      stream_valid <= 1'b0;
      read_ready <= (settle == 3'd7) && !phy_reset && !padding;
      if (padding) begin
        stream_valid <= 1'b1;
        if (count == LINE_PIXELS) begin
          stream_kind <= KIND_STATUS;
          stream_data <= 8'b0000_0010;
          padding <= 1'b0;
          in_line <= 1'b0;
        end else begin
          stream_kind <= KIND_PIXEL;
          stream_data <= 8'd0;
          count <= count + 10'd1;
        end
      end else if (read_flush) begin
        second <= 1'b0;
        padding <= phy_reset && in_line;
      end else if (take) begin
        second <= !last;
        stream_valid <= 1'b1;
        stream_kind <= item[9:8];
        stream_data <= item[7:0];
        if (item[9:8] == KIND_START) begin
          in_line <= read_data[21];
          count <= '0;
        end else if (item[9:8] == KIND_STATUS) begin
          in_line <= 1'b0;
        end else if (item[9:8] == KIND_PIXEL) begin
          count <= count + 10'd1;
        end
      end
    end
  end

  // a start item's decision: bit 21 a pixel line, bit 22 this display's channel and type
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_line <= 1'b0;
      stream_match <= 1'b0;
      stream_word <= '0;
    end else if (take) begin
      stream_line <= read_data[21];
      stream_match <= read_data[22];
      stream_word <= read_data[36:21];
    end
  end

endmodule
