module reset_outputs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tcon_model_pkg::*;

  localparam realtime RESET_NS = 400;

  // clocks
  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  always #5 clk_core = ~clk_core;
  always #20 clk_apb = ~clk_apb;

  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic clk_p, clk_n, d0_p, d0_n, d1_p, d1_n;
  logic [10:0] scan_out;
  logic [8:0] row_addr;
  logic [1:0] row_kind;
  logic row_strobe, row_line;
  logic [127:0] col_data [4];
  logic [3:0] col_beat [4];
  logic [1:0] col_kind [4];
  logic [3:0] col_valid, col_latch;

  dsi_host u_host (.clk_p, .clk_n, .d0_p, .d0_n, .d1_p, .d1_n);

  pyrenees_tcon dut (
    .clk_core, .clk_apb, .clk_scan(1'b0),
    .rst_core_n, .rst_phy_n, .rst_apb_n,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out,
    .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr), .apb_pwdata(pwdata),
    .apb_pstrb(pstrb), .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
    .dphy_clk_p(clk_p), .dphy_clk_n(clk_n), .dphy_d0_p(d0_p), .dphy_d0_n(d0_n), .dphy_d1_p(d1_p),
    .dphy_d1_n(d1_n),
    .row_addr, .row_kind, .row_strobe, .row_line,
    .col0_data(col_data[0]), .col0_beat(col_beat[0]), .col0_kind(col_kind[0]), .col0_valid(col_valid[0]),
    .col0_latch(col_latch[0]),
    .col1_data(col_data[1]), .col1_beat(col_beat[1]), .col1_kind(col_kind[1]), .col1_valid(col_valid[1]),
    .col1_latch(col_latch[1]),
    .col2_data(col_data[2]), .col2_beat(col_beat[2]), .col2_kind(col_kind[2]), .col2_valid(col_valid[2]),
    .col2_latch(col_latch[2]),
    .col3_data(col_data[3]), .col3_beat(col_beat[3]), .col3_kind(col_kind[3]), .col3_valid(col_valid[3]),
    .col3_latch(col_latch[3])
  );

  // unknown control outputs, sampled mid-cycle on both register clocks
  bit checking = 1'b0;
  longint samples = 0;
  longint unknown = 0;
  longint strobes = 0;
  longint beats = 0;
  string first_unknown = "";

  function automatic void check(string name, logic [3:0] value, int width);
    logic [3:0] mask;
    mask = 4'((1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknown++;
      if (first_unknown == "") first_unknown = $sformatf("%s at %0t", name, $time);
    end
  endfunction

  always @(negedge clk_core) if (checking) begin
    samples++;
    check("row_strobe", 4'(row_strobe), 1);
    check("row_line", 4'(row_line), 1);
    check("row_kind", 4'(row_kind), 2);
    for (int n = 0; n < 4; n++) begin
      check($sformatf("col%0d_valid", n), 4'(col_valid[n]), 1);
      check($sformatf("col%0d_latch", n), 4'(col_latch[n]), 1);
      check($sformatf("col%0d_kind", n), 4'(col_kind[n]), 2);
      check($sformatf("col%0d_beat", n), col_beat[n], 4);
    end
    if (row_strobe === 1'b1) strobes++;
    if (col_valid[0] === 1'b1) beats++;
  end

  always @(negedge clk_apb) if (checking) begin
    check("apb_pready", 4'(pready), 1);
    check("apb_pslverr", 4'(pslverr), 1);
  end

  // apb transfer, ended by pready or after 200 cycles
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_apb);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? 4'hF : 4'h0;
    @(negedge clk_apb);
    penable = 1'b1;
    for (int waited = 0; waited < 200; waited++) begin
      @(posedge clk_apb);
      if (pready === 1'b1) break;
    end
    @(negedge clk_apb);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // one burst: a sync start and, for a line, its pixel packet
  task automatic send(bit vsync, int row);
    dsi_packet packets[$];
    byte unsigned data[$];
    byte unsigned levels[$];
    packets.push_back(short_packet(vsync ? DT_VSYNC_START : DT_HSYNC_START));
    if (!vsync) begin
      for (int column = 0; column < COLUMNS; column++) levels.push_back(pattern_level(3, row, column));
      packets.push_back(long_packet(6'h3E, levels));
    end
    packets.push_back(short_packet(DT_END_OF_TRANSMISSION, 2'd0, 16'h0F0F));
    foreach (packets[i]) packets[i].append_bytes(data);
    u_host.send_burst(data, 0);
  endtask

  task automatic frame_start(int lines);
    send(1'b1, 0);
    for (int row = 0; row < lines; row++) send(1'b0, row);
  endtask

  task automatic pulse(ref logic reset, input realtime offset_ns);
    #(offset_ns);
    reset = 1'b0;
    #(RESET_NS);
    reset = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // all resets together, from the unknown start
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_apb_n = 1'b1;
    checking = 1'b1;
    transfer(1'b0, 12'h000, '0);
    transfer(1'b1, 12'h00C, 32'd720);
    frame_start(3);

    // each reset alone in mid-traffic, then an access right after it
    fork
      frame_start(3);
      pulse(rst_core_n, 9000);
    join
    transfer(1'b0, 12'h01C, '0);
    transfer(1'b1, 12'h00C, 32'd720);
    fork
      frame_start(3);
      pulse(rst_phy_n, 9000);
    join
    frame_start(3);
    fork
      begin
        transfer(1'b1, 12'h010, 32'd70);
        transfer(1'b1, 12'h400, 32'h0123);
      end
      pulse(rst_apb_n, 60);
    join
    transfer(1'b0, 12'h008, '0);
    frame_start(3);

    // all together again, mid-frame
    fork
      frame_start(3);
      begin
        #9000;
        rst_core_n = 1'b0;
        rst_phy_n = 1'b0;
        rst_apb_n = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_phy_n = 1'b1;
        rst_apb_n = 1'b1;
      end
    join
    transfer(1'b0, 12'h000, '0);
    frame_start(3);
    repeat (200) @(posedge clk_core);

    $display("RESET_OUTPUTS samples %0d unknown %0d strobes %0d beats %0d first %s", samples, unknown, strobes,
             beats, first_unknown == "" ? "none" : first_unknown);
    if (unknown != 0) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
