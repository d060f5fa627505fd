module reset_sync_assert (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // no asynchronous clear: assertion also waits for two clock edges, so the
  // registers on this reset change only just after an edge, like any data
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // shift mode passes the port through, so shifting never clears a chain;
  // a kit mux keeps the choice glitch-free where synthesis would build it of gates
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
