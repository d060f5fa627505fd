// the hard macro replaces this module, so it declares its pins only
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module dphy_rx (
  input  logic        clk_p,
  input  logic        clk_n,
  input  logic        d0_p,
  input  logic        d0_n,
  input  logic        d1_p,
  input  logic        d1_n,
  output logic        byte_clk,
  output logic [15:0] rx_data,
  output logic [1:0]  rx_valid,
  output logic [1:0]  rx_active,
  output logic [1:0]  rx_sync,
  input  logic [1:0]  rx_enable
);

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
