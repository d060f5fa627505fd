module dsi_checksum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        take0,
  input  logic        take1,
  input  logic [7:0]  byte0,
  input  logic [7:0]  byte1,
  output logic [15:0] crc
);

  logic [15:0] start;
  logic [15:0] after0;
  logic [15:0] after1;

  // crc-16-ccitt, reflected, least significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] result;
    result = value;
    for (int i = 0; i < 8; i++) begin
      if (result[0] ^ data[i]) begin
        result = (result >> 1) ^ 16'h8408;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  assign start = restart ? 16'hFFFF : crc;
  assign after0 = take0 ? crc_byte(start, byte0) : start;
  assign after1 = take1 ? crc_byte(after0, byte1) : after0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else begin
      crc <= after1;
    end
  end

endmodule
