module dsi_header_ecc (
  input  logic [23:0] header,
  input  logic [5:0]  ecc,
  output logic [23:0] fixed,
  output logic        corrected,
  output logic        uncorrectable
);

  // parity masks over the 24 header bits, one per ecc bit
  localparam logic [23:0] MASK0 = 24'hF12CB7;
  localparam logic [23:0] MASK1 = 24'hF2555B;
  localparam logic [23:0] MASK2 = 24'h749A6D;
  localparam logic [23:0] MASK3 = 24'hB8E38E;
  localparam logic [23:0] MASK4 = 24'hDF03F0;
  localparam logic [23:0] MASK5 = 24'hEFFC00;

  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        one_hot;

  assign syndrome[0] = ^(header & MASK0) ^ ecc[0];
  assign syndrome[1] = ^(header & MASK1) ^ ecc[1];
  assign syndrome[2] = ^(header & MASK2) ^ ecc[2];
  assign syndrome[3] = ^(header & MASK3) ^ ecc[3];
  assign syndrome[4] = ^(header & MASK4) ^ ecc[4];
  assign syndrome[5] = ^(header & MASK5) ^ ecc[5];

  // the syndrome of a single data bit error is that bit's column
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = (syndrome == {MASK5[i], MASK4[i], MASK3[i], MASK2[i], MASK1[i], MASK0[i]});
    end
  end

  assign fixed = header ^ flip;

  // a single ecc bit error leaves one syndrome bit set
  assign one_hot = (syndrome & (syndrome - 6'd1)) == 6'd0;

  always_comb begin
    corrected = 1'b0;
    uncorrectable = 1'b0;
    if (syndrome != 6'd0) begin
      if ((flip != 24'd0) || one_hot) begin
        corrected = 1'b1;
      end else begin
        uncorrectable = 1'b1;
      end
    end
  end

endmodule
