module pyrenees_tcon_tb;

  import tcon_model_pkg::*;

  // clocks and resets
  real core_period;
  real apb_period;
  logic clk_core;
  logic clk_apb;
  logic clk_scan;
  logic rst_core_n;
  logic rst_phy_n;
  logic rst_apb_n;
  logic scan_en;
  logic scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  // apb
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // lanes
  logic dphy_clk_p;
  logic dphy_clk_n;
  logic dphy_d0_p;
  logic dphy_d0_n;
  logic dphy_d1_p;
  logic dphy_d1_n;

  // row port and column buses
  logic [8:0] row_addr;
  logic [1:0] row_kind;
  logic row_strobe;
  logic row_line;
  logic [127:0] col_data[PARTITIONS];
  logic [3:0] col_beat[PARTITIONS];
  logic [1:0] col_kind[PARTITIONS];
  logic col_valid[PARTITIONS];
  logic col_latch[PARTITIONS];

  pyrenees_tcon dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .clk_scan    (clk_scan),
    .rst_core_n  (rst_core_n),
    .rst_phy_n   (rst_phy_n),
    .rst_apb_n   (rst_apb_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .dphy_clk_p  (dphy_clk_p),
    .dphy_clk_n  (dphy_clk_n),
    .dphy_d0_p   (dphy_d0_p),
    .dphy_d0_n   (dphy_d0_n),
    .dphy_d1_p   (dphy_d1_p),
    .dphy_d1_n   (dphy_d1_n),
    .row_addr    (row_addr),
    .row_kind    (row_kind),
    .row_strobe  (row_strobe),
    .row_line    (row_line),
    .col0_data   (col_data[0]),
    .col0_beat   (col_beat[0]),
    .col0_kind   (col_kind[0]),
    .col0_valid  (col_valid[0]),
    .col0_latch  (col_latch[0]),
    .col1_data   (col_data[1]),
    .col1_beat   (col_beat[1]),
    .col1_kind   (col_kind[1]),
    .col1_valid  (col_valid[1]),
    .col1_latch  (col_latch[1]),
    .col2_data   (col_data[2]),
    .col2_beat   (col_beat[2]),
    .col2_kind   (col_kind[2]),
    .col2_valid  (col_valid[2]),
    .col2_latch  (col_latch[2]),
    .col3_data   (col_data[3]),
    .col3_beat   (col_beat[3]),
    .col3_kind   (col_kind[3]),
    .col3_valid  (col_valid[3]),
    .col3_latch  (col_latch[3])
  );

  dsi_host u_host (
    .clk_p (dphy_clk_p),
    .clk_n (dphy_clk_n),
    .d0_p  (dphy_d0_p),
    .d0_n  (dphy_d0_n),
    .d1_p  (dphy_d1_p),
    .d1_n  (dphy_d1_n)
  );

  apb_master u_apb (
    .clk     (clk_apb),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // column monitors
  longint cycle;
  logic monitor_enable;

  column_monitor #(.INDEX(0)) u_monitor0 (
    .clk     (clk_core),
    .cycle   (cycle),
    .data    (col_data[0]),
    .beat    (col_beat[0]),
    .kind    (col_kind[0]),
    .valid   (col_valid[0]),
    .latch   (col_latch[0]),
    .enabled (monitor_enable)
  );

  column_monitor #(.INDEX(1)) u_monitor1 (
    .clk     (clk_core),
    .cycle   (cycle),
    .data    (col_data[1]),
    .beat    (col_beat[1]),
    .kind    (col_kind[1]),
    .valid   (col_valid[1]),
    .latch   (col_latch[1]),
    .enabled (monitor_enable)
  );

  column_monitor #(.INDEX(2)) u_monitor2 (
    .clk     (clk_core),
    .cycle   (cycle),
    .data    (col_data[2]),
    .beat    (col_beat[2]),
    .kind    (col_kind[2]),
    .valid   (col_valid[2]),
    .latch   (col_latch[2]),
    .enabled (monitor_enable)
  );

  column_monitor #(.INDEX(3)) u_monitor3 (
    .clk     (clk_core),
    .cycle   (cycle),
    .data    (col_data[3]),
    .beat    (col_beat[3]),
    .kind    (col_kind[3]),
    .valid   (col_valid[3]),
    .latch   (col_latch[3]),
    .enabled (monitor_enable)
  );

  // run state
  string test;
  logic [31:0] id_expected;
  int seed;
  real watchdog_ns;
  bit finished;

  // model and checker
  lane_timing tight;
  lookup_model lookup;
  scheduler_model model;
  bench_checker check;

  function automatic void fail(string text);
    check.fail(text);
  endfunction

  // clocks, which stop low while clocks_stopped is set
  bit clocks_stopped = 1'b0;

  initial begin
    core_period = 10.0;
    apb_period = 40.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (!clocks_stopped || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_apb = 1'b0;
    #2.5;
    forever begin
      #(apb_period / 2.0);
      if (!clocks_stopped || clk_apb) clk_apb = ~clk_apb;
    end
  end

  // scan clock at 25 MHz, running only while scan_clock_run is set
  bit scan_clock_run = 1'b0;

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(20.0);
      if (scan_clock_run || clk_scan) clk_scan = ~clk_scan;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk_core);
      cycle = cycle + 1;
    end
  end

  // row port against the column buses, every cycle
  always @(negedge clk_core) begin
    check.cycle = cycle;
    if (monitor_enable) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (col_latch[p] !== row_strobe) fail($sformatf("row_strobe %b but col%0d_latch %b", row_strobe, p, col_latch[p]));
        if (row_strobe === 1'b1 && col_kind[p] !== row_kind) fail($sformatf("row_kind %0d but col%0d_kind %0d", row_kind, p, col_kind[p]));
      end
      if (row_strobe === 1'b1) begin
        check.strobe_row[cycle] = int'(row_addr);
        if (int'(row_addr) >= ROWS) fail($sformatf("row_strobe for row %0d", row_addr));
      end
      if (row_line === 1'b1) check.open_line();
    end
    collect_slots();
    check.finish_lines();
  end

  // After a core reset and up to the first pixel line row_line goes on pulsing, but row_strobe and every column bus
  // stay 0. row_addr and row_kind are not checked, since they follow each line time's slots without the strobe.
  bit quiet_watch = 1'b0;
  real quiet_end_ns;
  int quiet_lines;

  always @(negedge clk_core) begin
    if (quiet_watch && $realtime < quiet_end_ns) begin
      if (row_strobe !== 1'b0) fail($sformatf("row_strobe for row %0d before the first pixel line after a core reset", row_addr));
      for (int p = 0; p < PARTITIONS; p++)
        if ({col_valid[p], col_latch[p], col_kind[p], col_beat[p], col_data[p]} !== '0)
          fail($sformatf("column bus %0d not 0 before the first pixel line after a core reset", p));
      if (row_line === 1'b1) quiet_lines++;
    end
  end

  function automatic void collect_slots();
    while (u_monitor0.done.size() > 0) check.take_slot(u_monitor0.done.pop_front());
    while (u_monitor1.done.size() > 0) check.take_slot(u_monitor1.done.pop_front());
    while (u_monitor2.done.size() > 0) check.take_slot(u_monitor2.done.pop_front());
    while (u_monitor3.done.size() > 0) check.take_slot(u_monitor3.done.pop_front());
  endfunction

  // A line time is compared 80 cycles after its row_line, which follows the send of its line start by up to about
  // 50 cycles, so the lines of every burst sent up to the call are compared.
  task automatic close_locked();
    repeat (160) @(negedge clk_core);
    check.close_locked();
  endtask

  // host
  // a trail of trail_bits, or else the next of the host's sequence
  task automatic send_packets(input dsi_packet packets[$], input int cut_bytes, input int skew_bits, input lane_timing states = null,
                              input int choice = -1, input int trail_bits = -1);
    byte_queue_t data;
    if (states == null) states = u_host.timing;
    if (trail_bits < 0) states.next_trail();
    else states.trail_bits = trail_bits;
    check.prepare_burst(packets, cut_bytes, $realtime, states, data, choice);
    u_host.send_burst(data, skew_bits, states);
  endtask

  function automatic dsi_packet pixel_packet(int frame_seed, int row);
    return check.pixel_packet(frame_seed, row);
  endfunction

  // kind 0 vsync line, 1 blanking line, 2 pixel line
  task automatic send_line(int kind, int row, int frame_seed);
    dsi_packet packets[$];
    packets.push_back(short_packet(kind == 0 ? DT_VSYNC_START : DT_HSYNC_START, check.reg_vc));
    if (kind == 2) packets.push_back(pixel_packet(frame_seed, row));
    packets.push_back(short_packet(DT_END_OF_TRANSMISSION, check.reg_vc, 16'h0F0F));
    send_packets(packets, -1, 0);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // vsync line, blanking lines (the first silent ones without any packet), then the rows; next_ns is the start
  // of the next line
  task automatic send_frame(int pitch, int blanking, int rows, int frame_seed, inout real next_ns, input int silent = 0);
    for (int k = 0; k < blanking + rows; k++) begin
      wait_until(next_ns);
      if (k == 0) send_line(0, 0, frame_seed);
      else if (k <= silent) begin
      end else if (k < blanking) send_line(1, 0, frame_seed);
      else send_line(2, k - blanking, frame_seed);
      next_ns += real'(pitch) * core_period;
    end
  endtask

  // a frame closed by the next vsync start, so that its last row is issued, then compared
  task automatic close_frames(int pitch, inout real next_ns);
    wait_until(next_ns);
    send_line(0, 0, 0);
    next_ns += real'(pitch) * core_period;
    repeat (300) @(negedge clk_core);
    close_locked();
  endtask

  task automatic set_widths(int w1, int w2);
    reg_write(ADDR_PLANE_W1, 32'(w1));
    reg_write(ADDR_PLANE_W2, 32'(w2));
  endtask

  // timer lines from now on: the cycles between two row_line pulses
  task automatic line_spacing(output longint spacing, input int limit);
    longint first;
    longint seen;
    spacing = -1;
    seen = check.row_lines;
    for (int i = 0; i < limit && check.row_lines == seen; i++) @(negedge clk_core);
    if (check.row_lines == seen) return;
    first = cycle;
    seen = check.row_lines;
    for (int i = 0; i < limit && check.row_lines == seen; i++) @(negedge clk_core);
    if (check.row_lines != seen) spacing = cycle - first;
  endtask

  // a line start right after a timer line, so that no timer line time comes between
  task automatic wait_line_gap();
    longint seen;
    seen = check.row_lines;
    for (int i = 0; i < 4000 && check.row_lines == seen; i++) @(negedge clk_core);
    repeat (40) @(negedge clk_core);
  endtask

  // apb through the master's queue
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] read_data, output bit error, output int waited);
    apb_job job;
    job = new();
    job.write = write;
    job.address = address;
    job.data = data;
    job.strobe = strobe;
    u_apb.submit(job);
    while (!job.done) @(u_apb.finished);
    read_data = job.read_data;
    error = job.error;
    waited = job.waited;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error, output int waited);
    logic [31:0] unused;
    apb_access(1'b1, address, data, 4'hF, unused, error, waited);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error, output int waited);
    apb_access(1'b0, address, 32'd0, 4'h0, data, error, waited);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit error_expected = 1'b0);
    bit error;
    int waited;
    real started;
    started = $realtime;
    apb_write(address, data, error, waited);
    if (error != error_expected) fail($sformatf("write %h to %h: pslverr %0d, expected %0d", data, address, error, error_expected));
    if (!error) check.note_write(address, data, started, $realtime);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    bit error;
    int waited;
    apb_read(address, data, error, waited);
    if (error != error_expected) fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // a handshake access, which waits for the resend after a reset and ends with pslverr while the core is seen in
  // reset
  task automatic wait_resend();
    logic [31:0] data;
    bit error;
    int waited;
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_FRAME_LINES, data, error, waited);
      if (!error) return;
    end
    fail("FRAME_LINES read still ends with pslverr after 20 tries");
  endtask

  // sticky bits against the model, then cleared
  task automatic check_status(int settle_cycles = 40);
    logic [31:0] data;
    logic [31:0] wanted;
    wait_until(check.pad_end_ns + 400.0);
    repeat (settle_cycles) @(negedge clk_apb);
    wanted = (check.status_expected | model.status) & STATUS_STICKY;
    reg_read(ADDR_STATUS, data);
    if ((data & STATUS_STICKY) !== wanted) fail($sformatf("STATUS sticky bits %h, expected %h", data & STATUS_STICKY, wanted));
    if (data[STATUS_SWAP_PENDING] !== lookup.swap_requested) fail($sformatf("STATUS swap_pending %b, expected %b", data[STATUS_SWAP_PENDING], lookup.swap_requested));
    if (data[STATUS_ACTIVE_TABLE] !== 1'(lookup.active)) fail($sformatf("STATUS active_table %b, expected %0d", data[STATUS_ACTIVE_TABLE], lookup.active));
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check.status_expected = 32'd0;
    model.status = 32'd0;
    reg_read(ADDR_STATUS, data);
    if ((data & STATUS_STICKY) !== 32'd0) fail($sformatf("STATUS sticky bits %h after clearing", data & STATUS_STICKY));
  endtask

  task automatic load_lut(int table_seed);
    for (int i = 0; i < 256; i++)
      reg_write(ADDR_LUT + 12'(4 * i), {16'd0, pattern_level(table_seed, 1000 + i, 0), pattern_level(table_seed, 2000 + i, 1)});
  endtask

  // a core reset ends any locked stretch: the slots in flight are cut
  task automatic hold_resets(bit core, bit phy, bit apb, real length_ns);
    if (core) begin
      monitor_enable = 1'b0;
      rst_core_n = 1'b0;
      check.set_mode(MODE_QUIET);
      check.open_lines.delete();
      model.core_reset();
      check.last_start_ns = -1.0;
      check.timer_line = 1'b0;
    end
    if (phy) begin
      rst_phy_n = 1'b0;
      model.waiting_vsync = 1'b1;
      check.phy_reset_model($realtime);
    end
    if (apb) begin
      rst_apb_n = 1'b0;
      check.apb_reset_model();
    end
    if (core && apb) begin
      lookup.active = 0;
      lookup.swap_requested = 1'b0;
    end
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (phy) rst_phy_n = 1'b1;
    if (apb) rst_apb_n = 1'b1;
    if (apb) check.apb_release_model($realtime);
    if (phy) check.phy_release_model($realtime);
    if (core) begin
      repeat (2) @(negedge clk_core);
      monitor_enable = 1'b1;
    end
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_phy_n = 1'b0;
    rst_apb_n = 1'b0;
    monitor_enable = 1'b0;
    #(400.0);
    rst_apb_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    monitor_enable = 1'b1;
    #(3000.0);
  endtask

  task automatic finish_run();
    int framing;
    collect_slots();
    framing = u_monitor0.framing_errors + u_monitor1.framing_errors + u_monitor2.framing_errors + u_monitor3.framing_errors;
    if (framing > 0) fail($sformatf("%0d framing errors on the column buses", framing));
    if (u_apb.hangs > 0) fail($sformatf("%0d apb transfers never ended", u_apb.hangs));
    if (model.outside_timing > 0) fail($sformatf("bench: %0d plane slots outside the accepted host timing", model.outside_timing));
    if (u_host.trail_least != u_host.timing.trail_shortest || u_host.trail_most != u_host.timing.trail_longest)
      fail($sformatf("bench: trails of %0d to %0d UI, not the whole D-PHY range", u_host.trail_least, u_host.trail_most));
    if (model.entries_peak > ANALOG_ROWS)
      fail($sformatf("the host timing of this run needs %0d analog entries, the partitions have %0d", model.entries_peak, ANALOG_ROWS));
    $display("analog entries: at most %0d of %0d full", model.entries_peak, ANALOG_ROWS);
    begin
      longint writes;
      writes = 0;
      foreach (check.writes_of_line[i]) writes += check.writes_of_line[i];
      $display("checked %0d line times with %0d slots, %0d slot contents, %0d beats, %0d apb transfers, %0d bursts with trails of %0d to %0d UI",
               check.lines_matched, writes, check.slots_checked, check.beats_checked, u_apb.accesses, u_host.bursts_sent,
               u_host.trail_least, u_host.trail_most);
    end
    finished = 1'b1;
    if (check.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", check.errors);
    $finish;
  endtask

  // a frame of 262 rows, the shortest pitch with one blanking line, pitch equal to the line timer, and blanking
  // lines left to the timer
  task automatic test_porch();
    real next_ns;
    watchdog_ns = 5.5e6;
    start_up();
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);

    // A 262-row frame with windows of 257 and 259 lines reads rows 0 to 4 after rows 256 to 260 are written to
    // the same banks, which shows the top bit of the bank address. It comes first, since no frame shorter than
    // its windows may precede it.
    set_widths(257, 259);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 1, 262, seed + 7, next_ns);
    close_frames(720, next_ns);

    set_widths(5, 11);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 1, 16, seed + 1, next_ns);
    send_frame(720, 1, 16, seed + 2, next_ns);
    send_frame(LINE_TIMER_RESET, 1, 16, seed + 3, next_ns);

    // each line start a cycle after the timer: the timer's line time takes it
    reg_write(ADDR_LINE_TIMER, LINE_TIMER_RESET - 1);
    send_frame(LINE_TIMER_RESET, 1, 16, seed + 4, next_ns);
    reg_write(ADDR_LINE_TIMER, LINE_TIMER_RESET);
    send_frame(1680, 4, 16, seed + 5, next_ns, 3);
    send_frame(720, 1, 16, seed + 6, next_ns);
    close_frames(720, next_ns);
    reg_check(ADDR_FRAME_LINES, 32'(model.frame_lines), 32'h3FF);
    check_status();
    overtaking_lines();
    check.report_latency();
    finish_run();
  endtask

  localparam int LINE_TIMER_SWEEP = 1000;

  // a burst that the model does not follow, for input whose outcome is not specified
  task automatic send_unnoted(input dsi_packet packets[$]);
    byte_queue_t data;
    u_host.timing.next_trail();
    check.burst_bytes(packets, -1, data);
    u_host.send_burst(data, 0);
  endtask

  // Lines that join a line time just before it ends, outside the host timing: a second line start 11 to 18 bytes
  // behind the first, and a pixel line without a line start just before the timer expires. What those lines show is
  // not specified, but no analog entry may stay taken, so neither entry_overrun nor slot_miss is set and the next
  // frames are whole, analog codes included. The first frame after them is checked slot by slot against its rows,
  // the second line time by line time.
  task automatic overtaking_lines();
    real next_ns;
    dsi_packet packets[$];
    byte unsigned filler[$];
    reg_write(ADDR_LINE_TIMER, 32'(LINE_TIMER_SWEEP));
    set_widths(2, 4);
    check.set_mode(MODE_LOOSE);
    for (int r = 0; r < ROWS; r++) model.forget_row(r);

    // a frame start, so that the lines take entries
    wait_line_gap();
    next_ns = $realtime;
    send_unnoted({short_packet(DT_VSYNC_START)});
    next_ns += 720.0 * core_period;
    wait_until(next_ns);
    send_unnoted({short_packet(DT_HSYNC_START), pixel_packet(seed + 20, 0)});
    next_ns += 720.0 * core_period;

    // burst-mode lines whose line start is followed by a second one, with a blanking packet of 1 to 8 bytes between
    for (int size = 1; size <= 8; size++) begin
      filler.delete();
      for (int i = 0; i < size; i++) filler.push_back(pattern_level(seed, 30, i));
      packets = {short_packet(DT_HSYNC_START), long_packet(DT_BLANKING, filler), short_packet(DT_HSYNC_START),
                 pixel_packet(seed + 20, size)};
      wait_until(next_ns);
      send_unnoted(packets);
      next_ns += 900.0 * core_period;
    end
    wait_until(next_ns);
    check_status();

    // A line start, then a pixel line alone whose header ends 987 to 1,000 cycles later on the lanes, one cycle a
    // step. The line start is sent on the byte clock's grid, so the pixel line reaches the scheduler 13 to 0 cycles
    // before the timer expires.
    wait_line_gap();
    next_ns = $realtime;
    for (int step = 0; step < 14; step++) begin
      real start_ns;
      longint seen;
      wait_until(next_ns);
      start_ns = 20.0 * $ceil($realtime / 20.0) + 1.0;
      wait_until(start_ns);
      seen = check.row_lines;
      send_unnoted({short_packet(DT_HSYNC_START)});
      for (int i = 0; i < 100 && check.row_lines == seen; i++) @(negedge clk_core);
      if (check.row_lines == seen) fail("bench: the line start of a timer sweep step began no line time");
      wait_until(start_ns + real'(LINE_TIMER_SWEEP - 13 + step) * core_period);
      send_unnoted({pixel_packet(seed + 21, step)});
      next_ns = start_ns + real'(LINE_TIMER_SWEEP + 700) * core_period;
    end
    wait_until(next_ns);
    check_status();

    // the next frame checked by its rows, then one line time by line time
    check.last_start_ns = -1.0;
    check.timer_line = 1'b0;
    wait_line_gap();
    next_ns = $realtime;
    send_frame(720, 1, 6, seed + 22, next_ns);
    check.lock_next_line($realtime);
    send_frame(720, 1, 6, seed + 23, next_ns);
    close_frames(720, next_ns);
    reg_check(ADDR_FRAME_LINES, 32'(model.frame_lines), 32'h3FF);
    check_status();
  endtask

  // lookup: swap, partial update, second swap, write while pending, an apb reset during a
  // shadow update, and a core reset during the copy
  task automatic test_lookup();
    real next_ns;
    logic [31:0] data;
    real reset_at;
    real write_start[$];
    real write_end[$];
    watchdog_ns = 4.0e6;
    start_up();
    set_widths(5, 10);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    reg_check(ADDR_STATUS, 32'h1, 32'h3);
    reg_write(ADDR_LUT + 12'd28, 32'h0000_1234, 1'b1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 12, seed + 1, next_ns);
    close_frames(720, next_ns);
    reg_check(ADDR_STATUS, 32'h2, 32'h3);

    // apb reset while the shadow is written: the active table stays
    fork
      begin
        for (int i = 0; i < 8; i++) begin
          write_start.push_back($realtime);
          reg_write(ADDR_LUT + 12'(4 * (40 + i)), 32'(16'h5A00 + i));
          write_end.push_back($realtime);
        end
      end
      begin
        repeat (30) @(negedge clk_apb);
        reset_at = $realtime;
        hold_resets(1'b0, 1'b0, 1'b1, 400.0);
      end
    join
    for (int i = 0; i < 8; i++)
      if (write_end[i] > reset_at && write_start[i] < reset_at + 400.0) lookup.known[1 - lookup.active][40 + i] = 1'b0;
    reg_check(ADDR_STATUS, 32'h2, 32'h3);
    reg_check(ADDR_PLANE_W1, PLANE_W1_RESET, 32'h1FF);
    set_widths(5, 10);
    for (int i = 0; i < 8; i++) if (!lookup.known[1 - lookup.active][40 + i]) reg_write(ADDR_LUT + 12'(4 * (40 + i)), 32'h0000_0777);

    // shadow reads right after writes, at the same address and at the next one
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDR_LUT + 12'(4 * (60 + i)), 32'(16'h6A00 + i));
      reg_check(ADDR_LUT + 12'(4 * (60 + i)), 32'(16'h6A00 + i), 32'hFFFF);
      reg_check(ADDR_LUT + 12'(4 * (61 + i)), 32'(lookup.tables[1 - lookup.active][61 + i]), 32'hFFFF);
    end
    wait_line_gap();
    check.lock_next_line($realtime);
    send_frame(720, 2, 12, seed + 2, next_ns);
    close_frames(720, next_ns);

    // partial update, second swap, a write while it is pending
    for (int i = 0; i < 16; i++) reg_write(ADDR_LUT + 12'(4 * (i * 13 % 256)), 32'(16'hC000 + 16'(i * 97)));
    reg_write(ADDR_CONTROL, 32'd1);
    reg_check(ADDR_STATUS, 32'h3, 32'h3);
    reg_write(ADDR_LUT + 12'(4 * 13), 32'h0000_0BAD, 1'b1);
    reg_check(ADDR_LUT + 12'(4 * 13), 32'(lookup.tables[1 - lookup.active][13]), 32'hFFFF);
    wait_line_gap();
    check.lock_next_line($realtime);

    // shadow reads while the copy runs, at entries that the partial update left alone
    fork
      send_frame(720, 2, 12, seed + 3, next_ns);
      begin
        for (int i = 0; i < 12; i++) begin
          int index;
          index = 200 + i;
          reg_check(ADDR_LUT + 12'(4 * index), 32'(lookup.tables[0][index]), 32'hFFFF);
        end
      end
    join
    close_frames(720, next_ns);
    reg_check(ADDR_STATUS, 32'h0, 32'h3);
    for (int i = 0; i < 256; i++) reg_check(ADDR_LUT + 12'(4 * i), 32'(lookup.tables[1 - lookup.active][i]), 32'hFFFF);

    // core reset during the copy: the swap and the whole copy are repeated at the next vsync start
    for (int i = 0; i < 32; i++) reg_write(ADDR_LUT + 12'(4 * (i * 7 + 3)), 32'(16'h3100 + 16'(i)));
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    begin
      longint seen;
      seen = check.row_lines;
      send_line(0, 0, 0);
      for (int i = 0; i < 2000 && check.row_lines == seen; i++) @(negedge clk_core);
      repeat (60) @(negedge clk_core);
    end
    hold_resets(1'b1, 1'b0, 1'b0, 400.0);
    lookup.active = 1 - lookup.active;
    lookup.swap_requested = 1'b1;
    for (int i = 0; i < 256; i++)
      if (lookup.tables[0][i] != lookup.tables[1][i]) lookup.known[1 - lookup.active][i] = 1'b0;
    #(3000.0);
    reg_check(ADDR_STATUS, {30'd0, 1'(lookup.active), 1'b1}, 32'h7);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 12, seed + 4, next_ns);
    close_frames(720, next_ns);
    reg_check(ADDR_STATUS, {30'd0, 1'(lookup.active), 1'b0}, 32'h7);
    for (int i = 0; i < 256; i++) reg_check(ADDR_LUT + 12'(4 * i), 32'(lookup.tables[1 - lookup.active][i]), 32'hFFFF);
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // one access in the first apb cycle after a reset ends: either the core is still seen in reset (pslverr) or
  // the value is right
  task automatic first_access(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, bit core_side, string after);
    logic [31:0] data;
    bit error;
    int waited;
    apb_read(address, data, error, waited);
    if (error && !core_side) fail($sformatf("read of %h right after the %s reset ended with pslverr", address, after));
    else if (!error && (data & mask) !== (expected & mask))
      fail($sformatf("read of %h right after the %s reset gave %h, expected %h", address, after, data, expected));
    $display("first access after the %s reset: %h %s after %0d wait cycles", after, address, error ? "pslverr" : "ok", waited);
  endtask

  // registers, and accesses during each reset and in the first cycle after it
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    real next_ns;
    watchdog_ns = 2.0e6;
    start_up();
    reg_check(ADDR_ID, id_expected);
    reg_check(ADDR_CONTROL, 32'd0);
    reg_check(ADDR_STATUS, 32'd0, 32'h0000_FF0F);
    reg_check(ADDR_LINE_TIMER, LINE_TIMER_RESET, 32'h7FF);
    reg_check(ADDR_PLANE_W1, PLANE_W1_RESET, 32'h1FF);
    reg_check(ADDR_PLANE_W2, PLANE_W2_RESET, 32'h1FF);
    reg_check(ADDR_DSI_CONFIG, 32'h0000_3E00, 32'h3F03);
    reg_read(ADDR_FRAME_LINES, data);
    reg_read(12'h020, data, 1'b1);
    reg_read(12'h3FC, data, 1'b1);
    reg_read(12'h800, data, 1'b1);
    reg_read(12'hFFC, data, 1'b1);
    reg_write(ADDR_LINE_TIMER, 32'd1700);
    reg_check(ADDR_LINE_TIMER, 32'd1700, 32'h7FF);
    begin
      logic [31:0] unused;
      int waited;
      apb_access(1'b1, ADDR_LINE_TIMER, 32'hFFFF_FF11, 4'b0001, unused, error, waited);
      if (error) fail("write with one byte strobe failed");
    end
    reg_check(ADDR_LINE_TIMER, (32'd1700 & 32'hFFFF_FF00) | 32'h11, 32'h7FF);
    reg_write(ADDR_LINE_TIMER, 32'd1736);
    reg_write(ADDR_PLANE_W1, 32'h0000_FE05);
    reg_check(ADDR_PLANE_W1, 32'd5, 32'h1FF);
    reg_write(ADDR_PLANE_W2, 32'd6);
    reg_check(ADDR_PLANE_W2, 32'd6, 32'h1FF);
    reg_write(ADDR_DSI_CONFIG, 32'h0000_3E00);
    reg_write(ADDR_LUT + 12'h00C, 32'hFFFF_ABCD);
    reg_check(ADDR_LUT + 12'h00C, 32'h0000_ABCD, 32'hFFFF);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);

    // a frame, with a corrected header to see a sticky bit set and cleared
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 6, seed + 1, next_ns);
    wait_until(next_ns);
    begin
      dsi_packet packets[$];
      packets.push_back(short_packet(DT_VSYNC_START));
      packets[0].header_flip = 32'h0000_0010;
      send_packets(packets, -1, 0);
      next_ns += 720.0 * core_period;
    end
    send_frame(720, 1, 6, seed + 2, next_ns);
    close_frames(720, next_ns);
    reg_check(ADDR_FRAME_LINES, 32'(model.frame_lines), 32'h3FF);
    reg_check(ADDR_STATUS, 32'h0000_0100, 32'h0000_0100);
    check_status();

    // core reset: core-side registers and the lookup end at once with pslverr
    fork
      hold_resets(1'b1, 1'b0, 1'b0, 2000.0);
      begin
        int waited;
        repeat (4) @(negedge clk_apb);
        reg_check(ADDR_STATUS, 32'h4, 32'hC);
        apb_write(ADDR_LINE_TIMER, 32'd1000, error, waited);
        if (!error || waited != 0) fail("LINE_TIMER write in core reset: not an immediate pslverr");
        apb_read(ADDR_PLANE_W1, data, error, waited);
        if (!error || waited != 0) fail("PLANE_W1 read in core reset: not an immediate pslverr");
        apb_read(ADDR_LUT + 12'h010, data, error, waited);
        if (!error || waited != 0) fail("lookup read in core reset: not an immediate pslverr");
        apb_write(ADDR_LUT + 12'h010, 32'h1111, error, waited);
        if (!error || waited != 0) fail("lookup write in core reset: not an immediate pslverr");
        apb_read(ADDR_FRAME_LINES, data, error, waited);
        if (!error) fail("FRAME_LINES read in core reset: no pslverr");
        reg_check(ADDR_ID, id_expected);
      end
    join
    first_access(ADDR_PLANE_W1, 32'd5, 32'h1FF, 1'b1, "core");
    first_access(ADDR_ID, id_expected, 32'hFFFF_FFFF, 1'b0, "core");
    #(3000.0);
    reg_check(ADDR_STATUS, 32'h0, 32'h4);
    reg_check(ADDR_LINE_TIMER, 32'd1736, 32'h7FF);
    reg_check(ADDR_LUT + 12'h010, 32'(lookup.tables[1 - lookup.active][4]), 32'hFFFF);

    // phy reset: every register stays accessible
    fork
      hold_resets(1'b0, 1'b1, 1'b0, 2000.0);
      begin
        repeat (6) @(negedge clk_apb);
        reg_check(ADDR_STATUS, 32'h8, 32'hC);
        reg_write(ADDR_LINE_TIMER, 32'd1736);
        reg_check(ADDR_LUT + 12'h010, 32'(lookup.tables[1 - lookup.active][4]), 32'hFFFF);
      end
    join
    first_access(ADDR_PLANE_W2, 32'd6, 32'h1FF, 1'b0, "phy");
    #(1000.0);
    reg_check(ADDR_STATUS, 32'h0, 32'hC);

    // apb reset: a transfer started inside it waits, then ends normally
    fork
      hold_resets(1'b0, 1'b0, 1'b1, 1200.0);
      begin
        bit seen_ready;
        repeat (3) @(negedge clk_apb);
        seen_ready = 1'b0;
        fork
          begin
            int waited;
            apb_read(ADDR_ID, data, error, waited);
            if (error || data !== id_expected) fail($sformatf("read started in apb reset: %h, pslverr %0d", data, error));
          end
          begin
            while (rst_apb_n === 1'b0) begin
              @(negedge clk_apb);
              if (apb_pready === 1'b1 && apb_psel === 1'b1) seen_ready = 1'b1;
            end
          end
        join
        if (seen_ready) fail("PREADY high while the apb reset was asserted");
      end
    join
    first_access(ADDR_PLANE_W1, PLANE_W1_RESET, 32'h1FF, 1'b0, "apb");
    reg_check(ADDR_STATUS, 32'h2, 32'h3);
    reg_check(ADDR_LINE_TIMER, LINE_TIMER_RESET, 32'h7FF);
    fork
      hold_resets(1'b0, 1'b0, 1'b1, 400.0);
      begin
        @(posedge rst_apb_n);
        first_access(ADDR_LUT + 12'h010, 32'(lookup.tables[1 - lookup.active][4]), 32'hFFFF, 1'b1, "apb");
      end
    join
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // a core reset alone mid-frame keeps the swapped table and the widths, then every reset together
  task automatic test_core_reset();
    real next_ns;
    longint spacing;
    dsi_packet packets[$];
    watchdog_ns = 3.0e6;
    start_up();
    set_widths(5, 11);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 16, seed + 1, next_ns);
    close_frames(720, next_ns);
    for (int i = 0; i < 64; i++) reg_write(ADDR_LUT + 12'(4 * (i * 4 + 1)), 32'(16'hE000 + 16'(i * 33)));

    // core reset inside row 6; the host sends the rest of the frame, which the core drops
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    fork
      send_frame(720, 2, 16, seed + 2, next_ns);
      begin
        wait_until(next_ns + 8.0 * 720.0 * core_period + 3000.0);
        close_locked();
        hold_resets(1'b1, 1'b0, 1'b0, 400.0);
        quiet_end_ns = 1.0e12;
        quiet_lines = 0;
        quiet_watch = 1'b1;
        model.forget_row(6);
        check.set_mode(MODE_LOOSE);
      end
    join
    #(3000.0);
    reg_check(ADDR_STATUS, 32'h2, 32'h7);

    // with no host traffic the line timer goes on beginning line times
    line_spacing(spacing, 2000);
    if (spacing != longint'(LINE_TIMER_RESET))
      fail($sformatf("after the core reset row_line pulses %0d cycles apart, LINE_TIMER is %0d", spacing, LINE_TIMER_RESET));
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    quiet_end_ns = next_ns + 2.0 * 720.0 * core_period;
    send_frame(720, 2, 16, seed + 3, next_ns);
    quiet_watch = 1'b0;
    $display("row_line pulses after the core reset and before row 0: %0d", quiet_lines);
    send_frame(720, 2, 16, seed + 4, next_ns);
    close_frames(720, next_ns);

    // all three resets together, at the minimum length, mid-frame
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    fork
      send_frame(720, 2, 8, seed + 5, next_ns);
      begin
        wait_until(next_ns + 5.0 * 720.0 * core_period + 2000.0);
        close_locked();
        hold_resets(1'b1, 1'b1, 1'b1, 400.0);
        check.set_mode(MODE_LOOSE);
        model.forget_row(3);
      end
    join
    #(3000.0);
    reg_check(ADDR_STATUS, 32'h0, 32'hF);
    set_widths(5, 11);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 16, seed + 6, next_ns);
    close_frames(720, next_ns);
    check.status_expected[STATUS_TRUNCATED] = 1'b0;
    check_status();

    // scan mode with the clocks stopped, in mid-frame: every reset port clears its domain at once
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    fork
      send_frame(720, 2, 8, seed + 7, next_ns);
      begin
        wait_until(next_ns + 4.0 * 720.0 * core_period);
        scan_resets();
      end
    join
    #(3000.0);
    reg_check(ADDR_STATUS, 32'h0, 32'hF);
    set_widths(5, 11);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 16, seed + 8, next_ns);
    close_frames(720, next_ns);
    check.status_expected[STATUS_TRUNCATED] = 1'b0;
    check_status();

    scan_running_reset();
    #(3000.0);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 8, seed + 9, next_ns);
    close_frames(720, next_ns);
    check_status();

    // DSI_CONFIG away from its reset values and a core reset alone: the byte side keeps its copy, and a cut line and
    // whole lines sent as soon as the resend is over are judged by the written values
    set_widths(2, 4);
    reg_write(ADDR_DSI_CONFIG, 32'h0000_2E02);
    hold_resets(1'b1, 1'b0, 1'b0, 400.0);
    wait_resend();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    packets = {short_packet(DT_VSYNC_START, 2'd2), pixel_packet(seed + 10, 0)};
    send_at(next_ns, 1200, packets, 4 + 4 + 200);
    for (int r = 1; r < 6; r++) begin
      packets = {short_packet(DT_HSYNC_START, 2'd2), pixel_packet(seed + 10, r)};
      send_at(next_ns, 720, packets);
    end
    close_frames(720, next_ns);
    check_status();

    // DSI_CONFIG written in scan mode, where the scan clock runs the byte side; back in func a cut line and whole
    // lines are judged by the written values, and a whole line of the earlier values is not taken
    scan_mode = 1'b1;
    scan_clock_run = 1'b1;
    repeat (4) @(negedge clk_apb);
    reg_write(ADDR_DSI_CONFIG, 32'h0000_1E03);
    repeat (10) @(negedge clk_apb);
    scan_mode = 1'b0;
    scan_clock_run = 1'b0;
    #(1000.0);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    packets = {short_packet(DT_VSYNC_START, 2'd3), pixel_packet(seed + 11, 0)};
    send_at(next_ns, 1200, packets, 4 + 4 + 200);
    for (int r = 1; r < 6; r++) begin
      dsi_packet earlier;
      earlier = pixel_packet(seed + 11, 100 + r);
      earlier.vc = 2'd2;
      earlier.dt = 6'h2E;
      packets = {short_packet(DT_HSYNC_START, 2'd3), pixel_packet(seed + 11, r)};
      if (r % 2 == 1) packets.push_front(earlier);
      send_at(next_ns, r % 2 == 1 ? 1400 : 720, packets);
    end
    close_frames(720, next_ns);
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // the first beat of a slot is on the buses when the clocks stop and the resets are asserted
  task automatic scan_resets();
    close_locked();
    for (int i = 0; i < 4000 && col_latch[0] !== 1'b1; i++) @(negedge clk_core);
    if (col_latch[0] !== 1'b1 || row_strobe !== 1'b1) fail("scan mode resets: no slot on the column buses");
    scan_mode = 1'b1;
    clocks_stopped = 1'b1;
    #(core_period);
    fork
      hold_resets(1'b1, 1'b1, 1'b1, 400.0);
      begin
        #1.0;
        for (int p = 0; p < PARTITIONS; p++)
          if ({col_valid[p], col_latch[p], col_kind[p], col_beat[p], col_data[p]} !== '0)
            fail($sformatf("scan mode resets: column bus %0d not 0 with the clocks stopped", p));
        if ({row_strobe, row_line, row_kind, row_addr} !== '0) fail("scan mode resets: row port not 0 with the clocks stopped");
        if ({apb_pready, apb_pslverr, apb_prdata} !== '0) fail("scan mode resets: apb outputs not 0 with the clocks stopped");
        #(450.0);
        clocks_stopped = 1'b0;
      end
    join
    repeat (20) @(negedge clk_core);
    scan_mode = 1'b0;
    check.set_mode(MODE_LOOSE);
  endtask

  // scan mode with every clock running and the scan clock in place of the byte clock: a core reset asserted in
  // mid-slot clears the buses at once, and none comes back while scan mode lasts
  task automatic scan_running_reset();
    close_locked();
    for (int i = 0; i < 4000 && col_latch[0] !== 1'b1; i++) @(negedge clk_core);
    if (col_latch[0] !== 1'b1) fail("scan mode with running clocks: no slot on the column buses");
    scan_mode = 1'b1;
    scan_clock_run = 1'b1;
    @(posedge clk_core);
    #(1.0);
    fork
      hold_resets(1'b1, 1'b0, 1'b0, 400.0);
      begin
        #1.0;
        for (int p = 0; p < PARTITIONS; p++)
          if ({col_valid[p], col_latch[p], col_data[p]} !== '0) fail($sformatf("scan mode with running clocks: column bus %0d not 0 in reset", p));
      end
    join
    for (int i = 0; i < 40; i++) begin
      @(negedge clk_core);
      for (int p = 0; p < PARTITIONS; p++)
        if ({col_valid[p], col_latch[p], col_data[p]} !== '0) fail($sformatf("scan mode with running clocks: column bus %0d not 0 after the reset", p));
    end
    scan_mode = 1'b0;
    scan_clock_run = 1'b0;
    check.set_mode(MODE_LOOSE);
  endtask

  // an apb reset alone in mid-frame: the core keeps its table and takes the reset widths at the next line time
  task automatic test_apb_reset();
    real next_ns;
    dsi_packet packets[$];
    logic [31:0] data;
    watchdog_ns = 2.0e6;
    start_up();
    set_widths(5, 10);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    fork
      send_frame(720, 2, 24, seed + 1, next_ns);
      begin
        wait_until(next_ns + 10.0 * 720.0 * core_period + 500.0);
        hold_resets(1'b0, 1'b0, 1'b1, 400.0);
      end
    join
    close_frames(720, next_ns);
    reg_check(ADDR_STATUS, {30'd0, 1'(lookup.active), 1'b0}, 32'h3);
    reg_check(ADDR_PLANE_W1, PLANE_W1_RESET, 32'h1FF);
    check_status();

    // DSI_CONFIG away from its reset values and an apb reset alone between two lines: the resend brings the reset
    // values, and a cut line and whole lines of those values sent as soon as it is over are taken
    set_widths(2, 4);
    reg_write(ADDR_DSI_CONFIG, 32'h0000_2E02);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    packets = {short_packet(DT_VSYNC_START, 2'd2)};
    send_at(next_ns, 720, packets);
    packets = {short_packet(DT_HSYNC_START, 2'd2), pixel_packet(seed + 3, 0)};
    send_at(next_ns, 720, packets);
    hold_resets(1'b0, 1'b0, 1'b1, 400.0);
    wait_resend();
    set_widths(2, 4);
    check.config_settled($realtime + CONFIG_SETTLE_NS);
    next_ns = $realtime + CONFIG_SETTLE_NS;
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 3, 1)};
    send_at(next_ns, 1200, packets, 4 + 4 + 200);
    for (int r = 2; r < 6; r++) begin
      packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 3, r)};
      send_at(next_ns, 720, packets);
    end
    close_frames(720, next_ns);
    check_status();

    // An apb reset alone in scan mode with every clock running, where it reaches both sides of the register
    // handshake through the bypass of their reset synchronizers, with a swap request as the last transfer and the
    // swap made: the core side must not take that request again, so no swap is pending after the reload. The
    // reads before the request change the count of transfers, so that it is odd before one of the resets.
    for (int k = 0; k < 3; k++) begin
      for (int r = 0; r < k; r++) reg_read(ADDR_FRAME_LINES, data);
      reg_write(ADDR_CONTROL, 32'd1);
      wait_line_gap();
      check.lock_next_line($realtime);
      next_ns = $realtime;
      send_frame(720, 1, 5, seed + 5 + k, next_ns);
      close_frames(720, next_ns);
      scan_mode = 1'b1;
      scan_clock_run = 1'b1;
      repeat (4) @(negedge clk_apb);
      hold_resets(1'b0, 1'b0, 1'b1, 400.0);
      repeat (20) @(negedge clk_apb);
      scan_mode = 1'b0;
      scan_clock_run = 1'b0;
      wait_resend();
      reg_check(ADDR_STATUS, {30'd0, 1'(lookup.active), 1'b0}, 32'h3);
      set_widths(2, 4);
    end
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 8, seed + 9, next_ns);
    close_frames(720, next_ns);
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // a phy reset alone, inside a pixel line, at rest and inside another channel's line
  task automatic test_phy_reset();
    real next_ns;
    real start;
    real released;
    dsi_packet packets[$];
    dsi_packet pixels;
    watchdog_ns = 3.0e6;
    start_up();
    set_widths(5, 11);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 16, seed + 1, next_ns);
    fork
      send_frame(720, 2, 8, seed + 2, next_ns);
      begin
        wait_until(next_ns + 7.0 * 720.0 * core_period + 3000.0);
        hold_resets(1'b0, 1'b1, 1'b0, 400.0);
        model.forget_row(5);
        check.status_expected[STATUS_TRUNCATED] = 1'b1;
      end
    join
    #(5000.0);
    wait_line_gap();
    next_ns = $realtime;
    send_frame(720, 2, 16, seed + 3, next_ns);
    send_frame(720, 2, 16, seed + 4, next_ns);
    close_frames(720, next_ns);
    check_status();
    hold_resets(1'b0, 1'b1, 1'b0, 400.0);
    #(3000.0);

    // a pixel line cut short before the next vsync start is not accepted, so truncated stays 0
    wait_line_gap();
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 6, 0)};
    send_packets(packets, 4 + 4 + 300, 0);
    #(8000.0);
    check_status();

    // A phy reset inside another channel's 640-byte packet pads nothing, so this display's vsync start within 1 us
    // of the release is received and opens the frame that follows. Short windows allow short frames.
    set_widths(2, 4);
    wait_line_gap();
    check.lock_next_line($realtime);
    start = $realtime;
    pixels = pixel_packet(seed + 6, 1);
    pixels.vc = 2'd1;
    packets = {short_packet(DT_HSYNC_START), pixels};
    fork
      send_packets(packets, 4 + 4 + 300, 0);
      begin
        wait_until(start + 2500.0);
        hold_resets(1'b0, 1'b1, 1'b0, 400.0);
        released = $realtime;
      end
    join
    next_ns = released + 760.0;
    packets = {short_packet(DT_VSYNC_START)};
    send_at(next_ns, 720, packets);
    for (int r = 0; r < 6; r++) begin
      packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 7, r)};
      send_at(next_ns, 720, packets);
    end
    close_frames(720, next_ns);
    check_status();

    // DSI_CONFIG away from its reset values and a phy reset alone: the core sends the values again after the
    // release, and a cut line and whole lines right after it are judged by them
    reg_write(ADDR_DSI_CONFIG, 32'h0000_2E02);
    wait_line_gap();
    check.lock_next_line($realtime);
    hold_resets(1'b0, 1'b1, 1'b0, 400.0);
    next_ns = $realtime + 760.0;
    packets = {short_packet(DT_VSYNC_START, 2'd2), pixel_packet(seed + 8, 0)};
    send_at(next_ns, 1200, packets, 4 + 4 + 200);
    for (int r = 1; r < 6; r++) begin
      packets = {short_packet(DT_HSYNC_START, 2'd2), pixel_packet(seed + 8, r)};
      send_at(next_ns, 720, packets);
    end
    close_frames(720, next_ns);
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // resets swept across an apb handshake and across the pixel fifo, one core cycle a step
  task automatic test_reset_sweep();
    real next_ns;
    real start;
    longint spacing;
    longint latency;
    logic [31:0] data;
    int old_timer;
    watchdog_ns = 4.0e6;
    start_up();
    set_widths(5, 11);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    set_widths(400, 450);
    check.set_mode(MODE_LOOSE);
    reg_write(ADDR_LINE_TIMER, 32'd200);
    old_timer = 200;

    // core reset across a LINE_TIMER write: the apb copy and the core's timer agree afterwards
    for (int i = 0; i < 32; i++) begin
      bit error;
      int value;
      value = 220 + 2 * i;
      @(negedge clk_apb);
      fork
        begin
          int waited;
          apb_write(ADDR_LINE_TIMER, 32'(value), error, waited);
        end
        begin
          #(0.5 + 10.0 * real'(i));
          hold_resets(1'b1, 1'b0, 1'b0, 400.0);
        end
      join
      #(3000.0);
      reg_read(ADDR_LINE_TIMER, data);
      if (!error && data[10:0] != 11'(value)) fail($sformatf("sweep %0d: LINE_TIMER write accepted but reads %0d", i, data[10:0]));
      if (data[10:0] != 11'(value) && data[10:0] != 11'(old_timer)) fail($sformatf("sweep %0d: LINE_TIMER reads %0d", i, data[10:0]));
      line_spacing(spacing, 2000);
      if (spacing != longint'(data[10:0])) fail($sformatf("sweep %0d: timer lines %0d cycles apart, LINE_TIMER reads %0d", i, spacing, data[10:0]));
      old_timer = int'(data[10:0]);
      check.reg_line_timer = old_timer;
      model.line_timer = old_timer;
    end

    // apb reset across the same write: a transfer caught by the reset waits and is taken after it
    for (int i = 0; i < 16; i++) begin
      bit error;
      longint seen;
      real released;
      real ended;
      int wanted;
      reg_write(ADDR_LINE_TIMER, 32'd300);
      @(negedge clk_apb);
      fork
        begin
          int waited;
          apb_write(ADDR_LINE_TIMER, 32'd260, error, waited);
          ended = $realtime;
        end
        begin
          #(0.5 + 20.0 * real'(i));
          hold_resets(1'b0, 1'b0, 1'b1, 400.0);
          released = $realtime;
        end
      join
      wanted = !error && ended > released ? 260 : LINE_TIMER_RESET;
      #(2000.0);
      reg_check(ADDR_LINE_TIMER, 32'(wanted), 32'h7FF);
      reg_check(ADDR_PLANE_W1, PLANE_W1_RESET, 32'h1FF);
      reg_check(ADDR_STATUS, {30'd0, 1'(lookup.active), lookup.swap_requested}, 32'h3);
      check.reg_line_timer = wanted;
      model.line_timer = wanted;
      if (wanted == 260) begin
        line_spacing(spacing, 2000);
        if (spacing != 260) fail($sformatf("apb sweep %0d: timer lines %0d cycles apart, LINE_TIMER reads 260", i, spacing));
      end else begin
        seen = check.row_lines;
        repeat (700) @(negedge clk_core);
        if (check.row_lines > seen + 1) fail($sformatf("apb sweep %0d: %0d timer lines in 700 cycles after the reset", i, check.row_lines - seen));
      end
    end
    set_widths(5, 11);
    reg_write(ADDR_LINE_TIMER, 32'd760);

    // the latency from a sent line start to its row_line
    wait_line_gap();
    start = $realtime;
    latency = cycle;
    begin
      longint seen;
      seen = check.row_lines;
      send_line(1, 0, 0);
      for (int i = 0; i < 2000 && check.row_lines == seen; i++) @(negedge clk_core);
      latency = check.last_row_line - latency;
    end
    $display("line start to row_line: %0d cycles", latency);

    // core reset, then phy reset, across the crossing of a vsync start
    for (int which = 0; which < 2; which++)
      for (int i = 0; i < 16; i++) begin
        wait_line_gap();
        start = $realtime;
        fork
          send_line(0, 0, 0);
          begin
            wait_until(start + real'(latency - 14 + i) * core_period);
            hold_resets(which == 0, which == 1, 1'b0, 400.0);
          end
        join
        #(3000.0);
        if (which == 1) check.set_mode(MODE_LOOSE);
        wait_line_gap();
        if (which == 0) check.lock_next_line($realtime);
        next_ns = $realtime;
        send_frame(720, 1, 1, seed + i, next_ns);
        close_frames(720, next_ns);
      end

    // core reset released twice in a pixel burst, eight byte clocks apart, while the fifo holds data and its
    // write side goes on, so that the top bit of the write pointer differs between the two restarts
    for (int i = 0; i < 2; i++) begin
      wait_line_gap();
      start = $realtime;
      next_ns = $realtime;
      fork
        send_frame(720, 1, 2, seed + 40 + i, next_ns);
        begin
          wait_until(start + 720.0 * core_period + 2000.0 + 160.0 * real'(i));
          hold_resets(1'b1, 1'b0, 1'b0, 400.0);
          model.forget_row(0);
          check.set_mode(MODE_LOOSE);
        end
      join
      #(3000.0);
      wait_line_gap();
      check.lock_next_line($realtime);
      next_ns = $realtime;
      send_frame(720, 1, 1, seed + 50 + i, next_ns);
      close_frames(720, next_ns);
    end
    check.status_expected[STATUS_TRUNCATED] = 1'b0;
    reg_write(ADDR_STATUS, STATUS_STICKY);
    check_status();
    config_sweep();
    check.report_latency();
    finish_run();
  endtask

  // A DSI_CONFIG write whose arrival at the byte side is swept across the header of a cut 640-byte packet, one byte
  // clock a step. Either set may judge the packet. A second burst at the shortest gap carries a line start that a
  // padding of the packet would drop, which shows the byte side's decision, and the core must have made the same.
  // The packet is a line under the new set alone, or under one of the two mixes of the sets, which must never judge
  // and are tried where either set may judge.
  localparam real SWEEP_CENTER_NS = -100.0;
  localparam real SWEEP_SETTLE_NS = 1500.0;

  task automatic config_sweep();
    logic [31:0] set_a;
    logic [31:0] set_b;
    real next_ns;
    string seen;
    int judged[2];
    set_a = 32'h0000_2E01;
    set_b = 32'h0000_3E02;
    seen = "";
    judged = '{0, 0};
    reg_write(ADDR_LINE_TIMER, LINE_TIMER_RESET);
    reg_write(ADDR_DSI_CONFIG, set_a);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    begin
      dsi_packet packets[$];
      packets = {short_packet(DT_VSYNC_START, 2'd1)};
      send_at(next_ns, 800, packets);
    end
    for (int step = 0; step < 41; step++) begin
      int offset;
      int variant;
      dsi_packet first[$];
      dsi_packet second[$];
      dsi_packet packets[$];
      byte_queue_t first_bytes;
      byte_queue_t second_bytes;
      real write_ns;
      real written_ns;
      real first_ns;
      real second_ns;
      int first_trail;
      int second_trail;
      longint lines_before;
      longint pulses;
      bit error;
      variant = step < 21 ? 0 : step < 31 ? 1 : 2;
      offset = variant == 0 ? step - 10 : step - 11 - 10 * variant - 4;
      wait_until(next_ns);
      lines_before = check.row_lines;
      packets = {short_packet(DT_HSYNC_START, 2'd1)};
      send_at(next_ns, variant == 0 ? 950 : 600, packets);

      // the write's setup phase at an apb falling edge, the first burst at the step's offset from it
      @(negedge clk_apb);
      write_ns = $realtime + 400.2;
      first = {pixel_packet(seed + 60, step)};
      first[0].vc = variant == 1 ? 2'd1 : 2'd2;
      first[0].dt = variant == 2 ? 6'h2E : 6'h3E;
      second = {short_packet(DT_HSYNC_START, 2'd2)};
      check.burst_bytes(first, 4 + 200, first_bytes);
      check.burst_bytes(second, -1, second_bytes);
      check.config_change(1'b1, set_b[1:0], set_b[13:8], write_ns - CONFIG_EARLY_NS, write_ns + SWEEP_SETTLE_NS);
      fork
        begin
          int waited;
          wait_until(write_ns - 1.0);
          apb_write(ADDR_DSI_CONFIG, set_b, error, waited);
          written_ns = $realtime;
        end
        begin
          wait_until(write_ns + SWEEP_CENTER_NS + 20.0 * real'(offset));
          first_ns = $realtime;
          tight.next_trail();
          first_trail = tight.trail_bits;
          u_host.send_burst(first_bytes, 0, tight);
          second_ns = $realtime;
          tight.next_trail();
          u_host.send_burst(second_bytes, 0, tight);
        end
      join
      if (error) fail($sformatf("sweep step %0d: DSI_CONFIG write ended with pslverr", step));
      if (written_ns + CONFIG_SETTLE_NS > write_ns + SWEEP_SETTLE_NS) fail($sformatf("bench: sweep step %0d write took %0.0f ns", step, written_ns - write_ns));
      check.reg_vc = set_b[1:0];
      check.reg_pixel_type = set_b[13:8];

      // two line starts: the second burst was taken and the packet was not a line; one: the packet was padded
      repeat (100) @(negedge clk_core);
      pulses = check.row_lines - lines_before;
      if (pulses != 1 && pulses != 2) fail($sformatf("sweep step %0d: %0d line starts", step, pulses));
      second_trail = tight.trail_bits;
      tight.trail_bits = first_trail;
      check.note_burst(first, 4 + 200, first_ns, tight, pulses == 1 ? 1 : 0);
      tight.trail_bits = second_trail;
      if (variant == 0) begin
        seen = {seen, check.judged_by < 0 ? (pulses == 1 ? "b" : "a") : (pulses == 1 ? "B" : "A")};
        judged[pulses == 1 ? 1 : 0]++;
      end
      check.note_burst(second, -1, second_ns, tight);

      // the packet under a mix of the sets would be a line, so STATUS stays 0 and is read once at the end
      if (variant == 0) check_status(8);
      reg_write(ADDR_DSI_CONFIG, set_a);
      wait_until($realtime + CONFIG_SETTLE_NS);
    end
    $display("config sweep, packet judged by the old (a) or new (b) set, capitals where either may: %s", seen);
    if (judged[0] == 0 || judged[1] == 0) fail("bench: the config sweep never saw one of the two sets judge");
    wait_until(next_ns);
    begin
      dsi_packet packets[$];
      packets = {short_packet(DT_VSYNC_START, 2'd1)};
      send_packets(packets, -1, 0);
    end
    repeat (300) @(negedge clk_core);
    close_locked();
    check_status();
  endtask

  // every reset together at the minimum length from a random start state, then a checked frame
  task automatic test_random_start();
    real next_ns;
    watchdog_ns = 2.0e6;
    monitor_enable = 1'b0;
    #(1000.0);
    hold_resets(1'b1, 1'b1, 1'b1, 400.0);
    #(3000.0);
    reg_check(ADDR_ID, id_expected);
    reg_check(ADDR_STATUS, 32'd0, 32'h0000_FF0F);
    reg_check(ADDR_PLANE_W2, PLANE_W2_RESET, 32'h1FF);
    set_widths(5, 11);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 2, 16, seed + 1, next_ns);
    send_frame(720, 2, 16, seed + 2, next_ns);
    close_frames(720, next_ns);
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // one line's burst at its slot of the line grid
  task automatic send_at(inout real next_ns, input int pitch, input dsi_packet packets[$], input int cut_bytes = -1,
                         input int skew_bits = 0, input int trail_bits = -1);
    wait_until(next_ns);
    send_packets(packets, cut_bytes, skew_bits, null, -1, trail_bits);
    next_ns += real'(pitch) * core_period;
  endtask

  // a cut burst, and the next one at the shortest gap after it
  task automatic send_pair(inout real next_ns, input int pitch, input dsi_packet packets[$], input int cut_bytes,
                           input dsi_packet next_packets[$]);
    wait_until(next_ns);
    send_packets(packets, cut_bytes, 0, tight);
    send_packets(next_packets, -1, 0, tight);
    next_ns += real'(pitch) * core_period;
  endtask

  // link layer errors and packet placement, all in a checked stretch
  task automatic test_link_errors();
    real next_ns;
    int pitch;
    byte unsigned filler[$];
    dsi_packet packets[$];
    dsi_packet more[$];
    dsi_packet pixels;
    watchdog_ns = 3.0e6;
    pitch = 800;
    start_up();
    set_widths(5, 11);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(pitch, 2, 16, seed + 1, next_ns);

    // vsync line, then a blanking line carrying a pixel line of another channel
    packets = {short_packet(DT_VSYNC_START)};
    send_at(next_ns, pitch, packets);
    pixels = pixel_packet(seed + 2, 99);
    pixels.vc = 2'd1;
    packets = {short_packet(DT_HSYNC_START), pixels};
    send_at(next_ns, pitch, packets);

    // corrected headers
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 0)};
    send_at(next_ns, pitch, packets);
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 1)};
    packets[0].header_flip = 32'h0000_0020;
    send_at(next_ns, pitch, packets);
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 2)};
    packets[1].header_flip = 32'h0400_0000;
    send_at(next_ns, pitch, packets);

    // checksum error: the pixels stay
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 3)};
    packets[1].bad_checksum = 1'b1;
    send_at(next_ns, pitch, packets);

    // odd-length packets put the next ones on lane 1
    filler = {8'h11, 8'h22, 8'h33, 8'h44, 8'h55};
    packets = {long_packet(DT_BLANKING, filler), short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 4)};
    send_at(next_ns, pitch, packets);

    // lane skew of 3 bits, and of a whole byte with the line on lane 1
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 5)};
    send_at(next_ns, pitch, packets, -1, 3);
    filler = {8'h5A};
    packets = {long_packet(DT_NULL, filler), short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 6)};
    send_at(next_ns, pitch, packets, -1, 8);

    // another virtual channel's line start, ignored
    filler = {8'h01, 8'h02, 8'h03};
    packets = {short_packet(DT_HSYNC_START, 2'd1), long_packet(DT_NULL, filler), short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 7)};
    send_at(next_ns, pitch, packets);

    // packets that are parsed and ignored
    packets = {short_packet(DT_HSYNC_END), short_packet(DT_VSYNC_END), short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 8),
               short_packet(DT_END_OF_TRANSMISSION, 2'd0, 16'h0F0F)};
    send_at(next_ns, pitch, packets);

    // The data type alone tells a long packet from a short one: low nibbles 0x9 to 0xE are long, 0x0 to 0x8 and
    // 0xF short. A burst carries every short type of another channel, each with a word of 640, then a line start
    // and a line; the next carries every long type of another channel with two payload bytes, then a line start
    // and a line; the third carries the four types 0x?F of this channel ahead of its line start and line. A short
    // packet taken as long would swallow what follows it as payload, and the line after it would be lost.
    packets.delete();
    for (int high = 0; high < 4; high++)
      for (int low = 0; low < 16; low++)
        if (low <= 8 || low == 15) packets.push_back(short_packet(6'((high << 4) | low), 2'd1, 16'd640));
    packets.push_back(short_packet(DT_HSYNC_START));
    packets.push_back(pixel_packet(seed + 2, 25));
    send_at(next_ns, 1200, packets);
    packets.delete();
    filler = {8'hC3, 8'h3C};
    for (int high = 0; high < 4; high++)
      for (int low = 9; low <= 14; low++) packets.push_back(long_packet(6'((high << 4) | low), filler, 2'd1));
    packets.push_back(short_packet(DT_HSYNC_START));
    packets.push_back(pixel_packet(seed + 2, 26));
    send_at(next_ns, 1200, packets);
    packets.delete();
    for (int high = 0; high < 4; high++) packets.push_back(short_packet(6'((high << 4) | 15), 2'd0, 16'(high * 3)));
    packets.push_back(short_packet(DT_HSYNC_START));
    packets.push_back(pixel_packet(seed + 2, 27));
    send_at(next_ns, pitch, packets);
    check_status();

    // a pixel line of the wrong length is skipped whole
    filler.delete();
    for (int i = 0; i < 600; i++) filler.push_back(pattern_level(seed, 5, i));
    packets = {short_packet(DT_HSYNC_START), long_packet(check.reg_pixel_type, filler)};
    send_at(next_ns, pitch, packets);
    check_status();

    // so is one of 1,664 bytes, which differs from 640 only in bit 10 of the word count
    filler.delete();
    for (int i = 0; i < 1664; i++) filler.push_back(pattern_level(seed, 6, i));
    packets = {short_packet(DT_HSYNC_START), long_packet(check.reg_pixel_type, filler)};
    send_at(next_ns, 1720, packets);

    // a double header error drops the rest of the burst, so this line time goes on
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 10)};
    packets[0].header_flip = 32'h0000_0104;
    send_at(next_ns, pitch, packets);

    // a burst cut inside the pixels: the line is completed with level 0
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 11)};
    send_at(next_ns, pitch, packets, 4 + 4 + 300);
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 12)};
    send_at(next_ns, pitch, packets);
    check_status();

    // A line that began on lane 1 behind a packet of odd length, cut short after 102 pixels, and a VSYNC start 650
    // link bytes after its line start in a new burst, which begins on lane 0: the header completes in the first
    // byte clock after the padding's last item and is received, so the next line is row 0. The model's estimate of
    // the padding's end cannot tell this apart from a header during the padding, so the burst states the outcome.
    // A padding that starts one byte clock later drops this VSYNC start.
    filler = {8'h5A};
    packets = {long_packet(DT_NULL, filler, 2'd1), short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 23)};
    send_at(next_ns, 656, packets, 7 + 4 + 4 + 102);
    packets = {short_packet(DT_VSYNC_START)};
    wait_until(next_ns);
    send_packets(packets, -1, 0, null, 1);
    next_ns += real'(pitch) * core_period;
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 24)};
    send_at(next_ns, pitch, packets);
    check_status();

    // A burst cut inside a blanking packet carries no accepted line and does not set truncated.
    filler.delete();
    for (int i = 0; i < 100; i++) filler.push_back(pattern_level(seed, 7, i));
    packets = {short_packet(DT_HSYNC_START), long_packet(DT_BLANKING, filler)};
    send_at(next_ns, pitch, packets, 4 + 4 + 20);
    check_status();

    // Packets of 640 bytes that are not this display's lines, cut short: dropped at the cut with nothing padded, so
    // a burst at the shortest gap delivers its line start and line. The corrected header still counts.
    pixels = pixel_packet(seed + 2, 98);
    pixels.vc = 2'd1;
    packets = {pixels};
    send_pair(next_ns, pitch, packets, 4 + 100, {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 16)});
    check_status();
    pixels = pixel_packet(seed + 2, 97);
    pixels.vc = 2'd3;
    pixels.header_flip = 32'h0000_0800;
    packets = {short_packet(DT_HSYNC_START, 2'd3), pixels};
    send_pair(next_ns, pitch, packets, 4 + 4 + 30, {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 17)});
    check_status();
    for (int kind = 0; kind < 2; kind++) begin
      pixels = pixel_packet(seed + 2, 96 - kind);
      pixels.dt = kind == 0 ? DT_GENERIC_LONG : DT_BLANKING;
      packets = {pixels};
      send_pair(next_ns, pitch, packets, 4 + 60 + 140 * kind, {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 18 + kind)});
      check_status();
    end

    // a packet of the pixel type and 600 bytes, cut short: length error as uncut, no padding
    filler.delete();
    for (int i = 0; i < 600; i++) filler.push_back(pattern_level(seed, 8, i));
    packets = {short_packet(DT_HSYNC_START), long_packet(check.reg_pixel_type, filler)};
    send_pair(next_ns, pitch, packets, 4 + 4 + 100, {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 20)});
    check_status();

    // This display's line cut short is padded. A burst that starts during the padding loses the packets whose
    // headers complete before its end, a corrected line start among them, and delivers the line start and line
    // placed after it.
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 21)};
    filler.delete();
    for (int i = 0; i < 400; i++) filler.push_back(pattern_level(seed, 9, i));
    more = {short_packet(DT_HSYNC_START), long_packet(DT_GENERIC_LONG, filler, 2'd1)};
    more[0].header_flip = 32'h0000_0002;
    filler.delete();
    for (int i = 0; i < 260; i++) filler.push_back(pattern_level(seed, 10, i));
    more.push_back(long_packet(DT_BLANKING, filler));
    more.push_back(short_packet(DT_HSYNC_START));
    more.push_back(pixel_packet(seed + 2, 22));
    send_pair(next_ns, 1500, packets, 4 + 4 + 40, more);
    check_status();

    // a second pixel line with no line start between
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 13)};
    send_at(next_ns, pitch, packets);
    packets = {pixel_packet(seed + 2, 14)};
    send_at(next_ns, pitch, packets);

    // a corrected word count
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 15)};
    packets[1].header_flip = 32'h0000_1000;
    send_at(next_ns, pitch, packets);
    send_frame(pitch, 2, 16, seed + 3, next_ns);
    close_frames(pitch, next_ns);
    check_status();

    // a single header error at each of the 24 data and 6 ecc bits is corrected
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    packets = {short_packet(DT_VSYNC_START)};
    send_at(next_ns, 1200, packets);
    packets = {short_packet(DT_HSYNC_START)};
    send_at(next_ns, 1200, packets);
    for (int b = 0; b < 30; b++) begin
      packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 6, b)};
      packets[1].header_flip = 32'd1 << b;
      send_at(next_ns, 1200, packets);
      check_status();
    end
    close_frames(1200, next_ns);
    check_status();

    trail_cases(pitch);

    // another channel and pixel type; a vsync start and an hsync start in one burst
    reg_write(ADDR_DSI_CONFIG, 32'h0000_2E02);
    reg_check(ADDR_DSI_CONFIG, 32'h0000_2E02, 32'h3F03);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    packets = {short_packet(DT_VSYNC_START, 2'd2), short_packet(DT_HSYNC_START, 2'd2)};
    send_at(next_ns, pitch, packets);
    for (int r = 0; r < 12; r++) begin
      packets = {short_packet(DT_HSYNC_START), short_packet(DT_HSYNC_START, 2'd2), pixel_packet(seed + 4, r)};
      send_at(next_ns, pitch, packets);
    end
    packets = {short_packet(DT_VSYNC_START, 2'd2)};
    send_at(next_ns, pitch, packets);
    for (int r = 0; r < 12; r++) begin
      pixels = pixel_packet(seed + 5, r);
      pixels.dt = 6'h3E;
      packets = {short_packet(DT_HSYNC_START, 2'd2), pixel_packet(seed + 5, r), pixels};
      send_at(next_ns, pitch, packets);
    end
    packets = {short_packet(DT_VSYNC_START, 2'd2)};
    send_at(next_ns, pitch, packets);
    repeat (300) @(negedge clk_core);
    close_locked();
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // Bursts that end with their last packet or inside it, at trails of 28 and 48 UI: no trail byte reaches a packet.
  // The last byte on each lane before a cut line's trail has bit 7 clear, so the trail is all ones (level 255),
  // which the padding's level 0 cannot hide.
  task automatic trail_cases(int pitch);
    real next_ns;
    dsi_packet packets[$];
    dsi_packet pixels;
    int row;
    if (lookup.tables[lookup.active][0][9:0] == lookup.tables[lookup.active][255][9:0])
      fail("bench: the lookup maps levels 0 and 255 alike, so a trail byte in a cut line would not show");
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    packets = {short_packet(DT_VSYNC_START)};
    send_at(next_ns, pitch, packets);
    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 7, 0)};
    send_at(next_ns, pitch, packets);
    row = 1;
    for (int trail = 28; trail <= 48; trail += 20) begin
      $display("trail %0d UI: a VSYNC end and an EoTp alone", trail);
      packets = {short_packet(DT_VSYNC_END), short_packet(DT_END_OF_TRANSMISSION, 2'd0, 16'h0F0F)};
      send_at(next_ns, pitch / 2, packets, -1, 0, trail);
      check_status();

      // cut after pixel 200, and 4 pixels before the end, with a trail of all ones on both lanes (last bits 0)
      // and then of all zeros (last bits 1), where the trail bytes would complete the line and its checksum
      for (int k = 0; k < 4; k++) begin
        int arrived;
        arrived = k % 2 == 0 ? 201 : 636;
        $display("trail %0d UI: a line cut after pixel %0d, trail of all %0s", trail, arrived - 1, k < 2 ? "ones" : "zeros");
        pixels = pixel_packet(seed + 7, row);
        for (int i = arrived - 2; i < arrived; i++)
          pixels.payload[i] = k < 2 ? pixels.payload[i] & 8'h7F : pixels.payload[i] | 8'h80;
        packets = {short_packet(DT_HSYNC_START), pixels};
        send_at(next_ns, pitch, packets, 4 + 4 + arrived, 0, trail);
        check_status();
        row++;
      end

      // a VSYNC start cut after one and after three bytes behind a whole line, and a pixel line's header cut after
      // three bytes
      for (int cut = 1; cut <= 3; cut += 2) begin
        $display("trail %0d UI: a VSYNC start cut after %0d bytes", trail, cut);
        packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 7, row), short_packet(DT_VSYNC_START)};
        send_at(next_ns, pitch, packets, 4 + 646 + cut, 0, trail);
        row++;
      end
      $display("trail %0d UI: a pixel line header cut after 3 bytes", trail);
      packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 7, 90)};
      send_at(next_ns, pitch, packets, 4 + 3, 0, trail);
      check_status();
    end
    for (; row < 11; row++) begin
      packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 7, row)};
      send_at(next_ns, pitch, packets);
    end
    send_frame(pitch, 1, 12, seed + 8, next_ns);
    close_frames(pitch, next_ns);
    reg_check(ADDR_FRAME_LINES, 32'(model.frame_lines), 32'h3FF);
    check_status();
  endtask

  // A frame of 520 pixel lines between blanking lines: rows above 479 get no slot and no row strobe, and plane
  // slots that wrap to them are skipped. The host's clock is 400 ppm slow, so the fifo runs empty now and then
  // and leaves idle cycles inside the lines.
  task automatic test_tall_frame();
    real next_ns;
    watchdog_ns = 9.0e6;
    u_host.timing.bit_ns = 2.501;
    start_up();
    set_widths(5, 11);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;
    send_frame(720, 3, 520, seed + 1, next_ns);
    send_frame(720, 3, 16, seed + 2, next_ns);
    close_frames(720, next_ns);
    reg_check(ADDR_FRAME_LINES, 32'(model.frame_lines), 32'h3FF);
    check_status();
    check.report_latency();
    finish_run();
  endtask

  // sustained 120 Hz host: 480 rows and 16 blanking lines at 1,680 cycles, after a whole frame at 720 cycles
  task automatic test_workload();
    real next_ns;
    int first;
    int last;
    int writes;
    longint cycles;
    watchdog_ns = 20.0e6;
    start_up();
    reg_check(ADDR_ID, id_expected);
    load_lut(seed);
    reg_write(ADDR_CONTROL, 32'd1);
    check.watch_row = 450;
    wait_line_gap();
    check.lock_next_line($realtime);
    next_ns = $realtime;

    // The first frame only fills the frame store and sets the frame length, so it runs at the short pitch. The
    // second frame, whose plane slots reach back into the first, is the one measured.
    send_frame(720, 16, ROWS, seed + 1, next_ns);
    send_frame(1680, 16, ROWS, seed + 2, next_ns);
    wait_until(next_ns);
    send_line(0, 0, 0);
    repeat (600) @(negedge clk_core);
    close_locked();
    check_status();
    first = check.vsync_lines[check.vsync_lines.size() - 2];
    last = check.vsync_lines[check.vsync_lines.size() - 1];
    writes = 0;
    for (int i = first; i < last; i++) if (check.writes_of_line.exists(i)) writes += check.writes_of_line[i];
    if (check.start_of_line.exists(first) && check.start_of_line.exists(last)) begin
      cycles = check.start_of_line[last] - check.start_of_line[first];
      $display("second frame: %0d line times, %0d row writes in %0d cycles", last - first, writes, cycles);
      $display("FIGURE row_writes_per_line %0.4f", real'(writes) * 1736.0 / real'(cycles));

      // bounds of the measured frame, for the power window
      $display("FIGURE frame_start_ns %0.1f", real'(check.start_of_line[first]) * core_period);
      $display("FIGURE frame_end_ns %0.1f", real'(check.start_of_line[last]) * core_period);
    end else begin
      fail("the second frame's line times were not all seen");
    end
    check.report_latency();
    finish_run();
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "porch": test_porch();
      "lookup": test_lookup();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "phy_reset": test_phy_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "random_start": test_random_start();
      "link_errors": test_link_errors();
      "tall_frame": test_tall_frame();
      default: begin
        fail($sformatf("no test named %s", test));
        finish_run();
      end
    endcase
  endtask

  initial begin
    real period;
    period = 10.0;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    tight = new();
    tight.shortest_gap();
    lookup = new();
    model = new(lookup);
    check = new(model, lookup, period);
    finished = 1'b0;
    seed = 1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) test = "workload";

    // the revision of the design under test, 5 unless given
    id_expected = ID_VALUE;
    begin
      int revision;
      if ($value$plusargs("revision=%d", revision)) id_expected[7:0] = 8'(revision);
    end
    rst_core_n = test == "random_start";
    rst_phy_n = test == "random_start";
    rst_apb_n = test == "random_start";
    monitor_enable = 1'b0;
    if ($value$plusargs("seed=%d", seed)) begin
    end

    // trail lengths from the seed and the run's name, so that runs differ
    begin
      int unsigned name_hash;
      name_hash = 32'(seed);
      foreach (test[i]) name_hash = name_hash * 31 + 32'(test[i]);
      u_host.timing.trail_seed(name_hash);
      tight.trail_seed(name_hash ^ 32'h5A5A_5A5A);
    end
    watchdog_ns = 30.0e6;
    run_test();
  end

  // watchdog
  initial begin
    forever begin
      #(100000.0);
      if (!finished && $realtime > watchdog_ns) begin
        $display("ERROR watchdog: test %s still running at %0.0f ns", test, $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

endmodule
