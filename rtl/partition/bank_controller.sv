module bank_controller
  import pyrenees_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [BANKS-1:0]                read_select,
  input  logic [BANK_ADDR_BITS-1:0]       read_addr,
  input  logic                            write_valid,
  input  logic [1:0]                      write_bank,
  input  logic [BANK_ADDR_BITS-1:0]       write_addr,
  input  logic [63:0]                     write_data,
  output logic                            write_grant,
  output logic [BANKS-1:0][63:0]          read_data
);

  logic [BANKS-1:0] bank_write;

  // a read wins its bank, the write waits in staging
  assign write_grant = |bank_write;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                      bank_read;
    logic [BANK_ADDR_BITS-1:0] bank_addr;
    logic [63:0]               sram_data;
    logic                      read_done;
    logic                      data_clk;
    logic [63:0]               data_q;

    assign bank_read = read_select[b];
    assign bank_write[b] = write_valid && write_bank == 2'(b) && !bank_read;
    assign bank_addr = bank_read ? read_addr : write_addr;

    sram_1024x64 u_sram (
      .clk    (clk),
      .enable (bank_read || bank_write[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr),
      .wdata  (write_data),
      .rdata  (sram_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= bank_read;
      end
    end

    // read data register at the macro pins, clocked only after a read
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= sram_data;
      end
    end

    assign read_data[b] = data_q;
  end

endmodule
