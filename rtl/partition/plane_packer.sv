module plane_packer
  import pyrenees_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pixel_keep,
  input  logic [2:0]                pixel_weight,
  input  logic                      end_low,
  input  logic                      end_high,
  input  logic                      end_tail,
  input  logic [8:0]                line_row,
  input  logic                      write_grant,
  output logic                      write_valid,
  output logic [1:0]                write_bank,
  output logic [BANK_ADDR_BITS-1:0] write_addr,
  output logic [63:0]               write_data
);

  localparam int PLANES = 3;
  localparam int WORD_BITS = 64;
  localparam int TAIL_BITS = PARTITION_COLUMNS - 2 * WORD_BITS;
  localparam int STAGES = 3;

  logic [PLANES-1:0][WORD_BITS-1:0] plane;
  logic [PLANES-1:0][WORD_BITS-1:0] plane_next;
  logic                             plane_clk;

  logic [STAGES-1:0][WORD_BITS-1:0] stage_data;
  logic [STAGES-1:0]                stage_valid;
  logic [1:0]                       stage_position;
  logic                             stage_high;
  logic                             stage_tail;
  logic [8:0]                       stage_row;
  logic                             stage_clk;
  logic                             group_done;
  logic [2:0]                       head_word;

  // plane shift registers, column 0 ends in bit 0
  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    assign plane_next[p] = {pixel_weight[p], plane[p][WORD_BITS-1:1]};
  end

  clock_gate u_plane_gate (
    .clk         (clk),
    .enable      (pixel_keep),
    .test_enable (scan_en),
    .gated_clk   (plane_clk)
  );

  always_ff @(posedge plane_clk or negedge rst_n) begin
    if (!rst_n) begin
      plane <= '0;
    end else begin
      plane <= plane_next;
    end
  end

  // staging words, loaded three at a time and written from stage 0
  assign group_done = end_low || end_high || end_tail;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (group_done || write_grant),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // stage 2 takes plane 2 on every enabled edge, since it is only valid after a group load
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
    end else begin
      if (group_done && end_tail) begin
        stage_data[0] <= {plane_next[1][WORD_BITS-1 -: TAIL_BITS], plane_next[0][WORD_BITS-1 -: TAIL_BITS]};
        stage_data[1] <= {{(WORD_BITS - TAIL_BITS){1'b0}}, plane_next[2][WORD_BITS-1 -: TAIL_BITS]};
      end else if (group_done) begin
        stage_data[0] <= plane_next[0];
        stage_data[1] <= plane_next[1];
      end else begin
        stage_data[0] <= stage_data[1];
        stage_data[1] <= stage_data[2];
      end
      stage_data[2] <= plane_next[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid    <= '0;
      stage_position <= '0;
      stage_high     <= 1'b0;
      stage_tail     <= 1'b0;
      stage_row      <= '0;
    end else if (group_done) begin
      stage_valid    <= end_tail ? 3'b011 : 3'b111;
      stage_position <= '0;
      stage_high     <= end_high;
      stage_tail     <= end_tail;
      stage_row      <= line_row;
    end else if (write_grant) begin
      stage_valid    <= {1'b0, stage_valid[STAGES-1:1]};
      stage_position <= stage_position + 1'b1;
    end
  end

  // words 2p and 2p+1 of each plane, then the tails in words 6 and 7
  assign head_word = stage_tail ? {2'b11, stage_position[0]} : {stage_position, stage_high};

  assign write_valid = stage_valid[0];
  assign write_bank = stage_row[1:0];
  assign write_addr = {stage_row[8:2], head_word};
  assign write_data = stage_data[0];

endmodule
