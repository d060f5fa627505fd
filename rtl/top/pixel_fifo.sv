module pixel_fifo #(
  parameter int WIDTH = 37,
  parameter int DEPTH_BITS = 3
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic             read_available,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_BITS:0] write_pointer;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] write_gray_sync;
  logic [DEPTH_BITS:0] write_gray_hold;
  logic [DEPTH_BITS:0] write_gray_seen;
  logic [DEPTH_BITS:0] write_seen;
  logic [DEPTH_BITS:0] read_pointer;

  // write side
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      memory[write_pointer[DEPTH_BITS-1:0]] <= write_data;
    end
  end

  // pointer crossing
  sync_2ff #(
    .WIDTH (DEPTH_BITS + 1)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // two more stages, so a write pointer cleared by the phy reset is seen only after the
  // synchronized reset flag, which the read side uses to flush
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_hold <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_hold <= write_gray_sync;
      write_gray_seen <= write_gray_hold;
    end
  end

  always_comb begin
    for (int i = 0; i <= DEPTH_BITS; i++) begin
      write_seen[i] = ^(write_gray_seen >> i);
    end
  end

  // read side
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
    end else if (read_flush) begin
      read_pointer <= write_seen;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  assign read_available = (read_pointer != write_seen);
  assign read_data = memory[read_pointer[DEPTH_BITS-1:0]];

endmodule
