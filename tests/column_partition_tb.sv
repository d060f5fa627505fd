`timescale 1ns/1ps

module column_partition_tb;
  import pyrenees_pkg::*;

  localparam int ENTRY_BITS = PARTITION_COLUMNS * 7;

  // a freed entry can be taken by a line whose first pixel is this many cycles after the slot
  localparam int FREE_CYCLES = 10;

  // plane rows are read only after their last pixel plus this margin
  localparam int WRITE_MARGIN = 40;

  // analog rows are read only after their last kept pixel plus this margin
  localparam int READ_MARGIN = 1;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [1:0] partition_index = '0;
  logic pix_valid = 1'b0;
  logic pix_line_start = 1'b0;
  logic [8:0] pix_row = '0;
  logic [2:0] pix_weight = '0;
  logic [6:0] pix_code = '0;
  logic slot_valid = 1'b0;
  logic [1:0] slot_kind = '0;
  logic [8:0] slot_row = '0;
  logic [1:0] scan_out;
  logic [BEAT_BITS-1:0] col_data;
  logic [3:0] col_beat;
  logic [1:0] col_kind;
  logic col_valid;
  logic col_latch;
  logic entry_overrun;
  logic slot_miss;

  column_partition dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .partition_index (partition_index),
    .pix_valid       (pix_valid),
    .pix_line_start  (pix_line_start),
    .pix_row         (pix_row),
    .pix_weight      (pix_weight),
    .pix_code        (pix_code),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_row        (slot_row),
    .col_data        (col_data),
    .col_beat        (col_beat),
    .col_kind        (col_kind),
    .col_valid       (col_valid),
    .col_latch       (col_latch),
    .entry_overrun   (entry_overrun),
    .slot_miss       (slot_miss)
  );

  // clock
  real half_period = 5.0;

  initial begin
    int period;
    if ($value$plusargs("period_ns=%d", period)) half_period = period / 2.0;
    forever #(half_period) clk_core = ~clk_core;
  end

  // cycle n runs from rising edge n to rising edge n + 1
  longint cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // stimulus by pin cycle
  typedef struct packed {
    logic line_start;
    logic [8:0] row;
    logic [2:0] weight;
    logic [6:0] code;
  } pixel_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] row;
  } slot_t;

  pixel_t pixel_at[longint];
  slot_t slot_at[longint];
  bit ignored_at[longint];

  // expectations by output cycle
  logic [BEAT_BITS-1:0] beat_data_at[longint];
  logic [3:0] beat_index_at[longint];
  logic [1:0] beat_kind_at[longint];
  bit miss_at[longint];
  bit overrun_at[longint];

  // local columns at which a row's word groups complete
  localparam int ROW_GROUP_END[3] = '{63, 127, 159};

  // reference model of the partition
  bit entry_full[ANALOG_ROWS];
  logic [8:0] entry_tag[ANALOG_ROWS];
  logic [6:0] entry_code[ANALOG_ROWS][PARTITION_COLUMNS];
  longint entry_free_from[ANALOG_ROWS];
  longint entry_last_code[ANALOG_ROWS];
  logic [2:0] frame_weight[ROWS][PARTITION_COLUMNS];
  longint row_written[ROWS];

  bit in_line = 1'b0;
  int line_column = 0;
  int line_entry = -1;
  logic [8:0] line_row = '0;
  longint last_slot_cycle = -100;
  logic [1:0] last_slot_kind = KIND_PLANE0;
  bit released = 1'b0;

  int errors = 0;
  int beats_checked = 0;
  int misses_seen = 0;
  int overruns_seen = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void model_reset();
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      entry_full[e] = 1'b0;
      entry_free_from[e] = 0;
    end
    for (int r = 0; r < ROWS; r++) row_written[r] = -1;
    in_line = 1'b0;
    line_entry = -1;
    beat_data_at.delete();
    beat_index_at.delete();
    beat_kind_at.delete();
    miss_at.delete();
    overrun_at.delete();
  endfunction

  // line start: lowest free entry, or an overrun in cycle 3
  function automatic void model_line_start(longint now, logic [8:0] row);
    int chosen = -1;
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      if (entry_full[e] && entry_free_from[e] > 0 && now > entry_free_from[e] - FREE_CYCLES && now < entry_free_from[e])
        fail($sformatf("bench timing: line start %0d cycles after the slot that frees entry %0d",
                       now - entry_free_from[e] + FREE_CYCLES, e));
      if (entry_full[e] && entry_free_from[e] > 0 && now >= entry_free_from[e]) entry_full[e] = 1'b0;
    end
    for (int e = ANALOG_ROWS - 1; e >= 0; e--) if (!entry_full[e]) chosen = e;
    in_line = 1'b1;
    line_column = 0;
    line_row = row;
    line_entry = chosen;
    if (chosen < 0) begin
      overrun_at[now + 3] = 1'b1;
    end else begin
      entry_full[chosen] = 1'b1;
      entry_tag[chosen] = row;
      entry_free_from[chosen] = 0;
      entry_last_code[chosen] = -1;
      for (int c = 0; c < PARTITION_COLUMNS; c++) entry_code[chosen][c] = 'x;
    end
  endfunction

  function automatic void model_pixel(longint now, pixel_t pixel);
    int local_column;
    if (pixel.line_start) model_line_start(now, pixel.row);
    if (!in_line) return;
    local_column = line_column - PARTITION_COLUMNS * int'(partition_index);
    if (local_column >= 0 && local_column < PARTITION_COLUMNS) begin
      frame_weight[line_row][local_column] = pixel.weight;
      if (line_entry >= 0) begin
        entry_code[line_entry][local_column] = pixel.code;
        if (local_column == PARTITION_COLUMNS - 1) entry_last_code[line_entry] = now;
      end
      if (local_column == PARTITION_COLUMNS - 1) row_written[line_row] = now;
    end
    line_column++;
  endfunction

  function automatic void expect_beat(longint at, logic [1:0] kind, int index, logic [BEAT_BITS-1:0] data);
    if (beat_index_at.exists(at)) fail("bench timing: two beats expected in one cycle");
    beat_data_at[at] = data;
    beat_index_at[at] = 4'(index);
    beat_kind_at[at] = kind;
  endfunction

  function automatic void model_slot(longint now, slot_t slot);
    if (slot.kind == KIND_ANALOG) begin
      int hit = -1;
      logic [ENTRY_BITS-1:0] bits = '0;
      for (int e = 0; e < ANALOG_ROWS; e++) begin
        if (entry_full[e] && entry_free_from[e] > 0 && now >= entry_free_from[e]) entry_full[e] = 1'b0;
        if (entry_full[e] && entry_free_from[e] == 0 && entry_tag[e] == slot.row) begin
          if (hit >= 0) fail("bench timing: two entries hold one row");
          hit = e;
        end
      end
      if (hit < 0) begin
        miss_at[now + 2] = 1'b1;
      end else begin
        if (entry_last_code[hit] < 0 || now < entry_last_code[hit] + READ_MARGIN)
          fail($sformatf("bench timing: analog slot for row %0d before its entry is complete", slot.row));
        for (int c = 0; c < PARTITION_COLUMNS; c++) bits[7 * c +: 7] = entry_code[hit][c];
        entry_free_from[hit] = now + FREE_CYCLES;
      end
      for (int k = 0; k < ANALOG_BEATS; k++) begin
        logic [BEAT_BITS-1:0] data = '0;
        for (int j = 0; j < BEAT_BITS; j++) if (BEAT_BITS * k + j < ENTRY_BITS) data[j] = bits[BEAT_BITS * k + j];
        expect_beat(now + SLOT_LATENCY + k, KIND_ANALOG, k, data);
      end
    end else begin
      int plane = int'(slot.kind) - 1;
      logic [BEAT_BITS-1:0] head = '0;
      logic [BEAT_BITS-1:0] tail = '0;
      if (row_written[slot.row] < 0 || now < row_written[slot.row] + WRITE_MARGIN)
        fail($sformatf("bench timing: plane slot for row %0d before it is written", slot.row));
      for (int c = 0; c < BEAT_BITS; c++) head[c] = frame_weight[slot.row][c][plane];
      for (int c = BEAT_BITS; c < PARTITION_COLUMNS; c++) tail[c - BEAT_BITS] = frame_weight[slot.row][c][plane];
      expect_beat(now + SLOT_LATENCY, slot.kind, 0, head);
      expect_beat(now + SLOT_LATENCY + 1, slot.kind, 1, tail);
    end
  endfunction

  // outputs of the current cycle, then inputs for this pin cycle
  always @(negedge clk_core) begin
    longint now;
    bit modelled;
    bit expected;
    now = cycle;
    modelled = released;
    if (!rst_core_n) begin
      if (now >= 3 && (col_valid || col_latch || entry_overrun || slot_miss || col_data != '0 || col_beat != '0 || col_kind != '0))
        fail("outputs not 0 in reset");
    end else begin
      expected = beat_index_at.exists(now);
      if (col_valid !== expected) fail($sformatf("col_valid %b, expected %b", col_valid, expected));
      if (col_latch !== (expected && beat_index_at[now] == 0))
        fail($sformatf("col_latch %b on beat %0d", col_latch, col_beat));
      if (expected && col_valid === 1'b1) begin
        beats_checked++;
        if (col_beat !== beat_index_at[now]) fail($sformatf("col_beat %0d, expected %0d", col_beat, beat_index_at[now]));
        if (col_kind !== beat_kind_at[now]) fail($sformatf("col_kind %0d, expected %0d", col_kind, beat_kind_at[now]));
        if (col_data !== beat_data_at[now])
          fail($sformatf("kind %0d beat %0d data %h, expected %h", col_kind, col_beat, col_data, beat_data_at[now]));
      end
      if (slot_miss !== miss_at.exists(now)) fail($sformatf("slot_miss %b", slot_miss));
      if (entry_overrun !== overrun_at.exists(now)) fail($sformatf("entry_overrun %b", entry_overrun));
      misses_seen += int'(slot_miss === 1'b1);
      overruns_seen += int'(entry_overrun === 1'b1);
    end
    if (beat_index_at.exists(now)) begin
      beat_data_at.delete(now);
      beat_index_at.delete(now);
      beat_kind_at.delete(now);
    end
    miss_at.delete(now);
    overrun_at.delete(now);

    // the idle bus carries junk that the partition must ignore
    pix_valid <= 1'b0;
    pix_line_start <= 1'($urandom);
    pix_row <= 9'($urandom);
    pix_weight <= 3'($urandom);
    pix_code <= 7'($urandom);
    slot_valid <= 1'b0;
    slot_kind <= 2'($urandom);
    slot_row <= 9'($urandom);
    if (ignored_at.exists(now)) begin
      modelled = 1'b0;
      ignored_at.delete(now);
    end
    if (pixel_at.exists(now)) begin
      pixel_t pixel;
      pixel = pixel_at[now];
      pix_valid <= 1'b1;
      pix_line_start <= pixel.line_start;
      pix_row <= pixel.row;
      pix_weight <= pixel.weight;
      pix_code <= pixel.code;
      if (modelled) model_pixel(now, pixel);
      pixel_at.delete(now);
    end
    if (slot_at.exists(now)) begin
      slot_valid <= 1'b1;
      slot_kind <= slot_at[now].kind;
      slot_row <= slot_at[now].row;
      if (modelled) model_slot(now, slot_at[now]);
      slot_at.delete(now);
    end
  end

  // stimulus helpers, called between a rising edge and the next falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // a 640-pixel line; row_noise changes pix_row after column 0
  function automatic longint send_line(longint start, logic [8:0] row, int idle_percent, bit row_noise);
    longint at = start;
    for (int column = 0; column < COLUMNS; column++) begin
      pixel_t pixel;
      while (column > 0 && int'($urandom_range(99)) < idle_percent) at++;
      pixel.line_start = column == 0;
      pixel.row = (column > 0 && row_noise) ? 9'($urandom_range(ROWS - 1)) : row;
      pixel.weight = 3'($urandom);
      pixel.code = 7'($urandom);
      pixel_at[at] = pixel;
      at++;
    end
    return at;
  endfunction

  // pin cycle of local column c of a line sent without idle cycles
  function automatic longint column_cycle(longint start, int column);
    return start + PARTITION_COLUMNS * int'(partition_index) + column;
  endfunction

  function automatic longint last_kept(longint start);
    return column_cycle(start, PARTITION_COLUMNS - 1);
  endfunction

  function automatic void send_slot(longint at, logic [1:0] kind, logic [8:0] row);
    int spacing = (last_slot_kind == KIND_ANALOG) ? ANALOG_BEATS : PLANE_BEATS + 1;
    if (at < last_slot_cycle + spacing) fail("bench timing: slots too close");
    slot_at[at].kind = kind;
    slot_at[at].row = row;
    last_slot_cycle = at;
    last_slot_kind = kind;
  endfunction

  task automatic apply_reset();
    wait_cycles(20);
    rst_core_n = 1'b0;
    released = 1'b0;
    model_reset();
    wait_cycles(12);
  endtask

  // rst_core_n rises after a rising edge; the third edge after that takes the first pin values
  task automatic release_reset(output longint first);
    @(posedge clk_core);
    #1;
    first = cycle + 2;
    rst_core_n = 1'b1;
    released = 1'b1;
  endtask

  // write rows with their analog slots, checking each
  task automatic fill_rows(int first_row, int count, int idle_percent);
    for (int r = first_row; r < first_row + count; r++) begin
      longint start = cycle + 4;
      longint finish = send_line(start, 9'(r), idle_percent, 1'b0);
      wait_cycles(int'(finish - cycle) + READ_MARGIN + 2);
      send_slot(cycle + 1, KIND_ANALOG, 9'(r));
      wait_cycles(FREE_CYCLES + 2);
    end
  endtask

  // both entries full, a third row that overruns, misses, and lowest-index reuse
  task automatic test_entries();
    longint start;
    longint finish;
    longint first;
    longint slot;
    int overruns_before;
    logic [8:0] held[ANALOG_ROWS];

    partition_index = 2'd0;
    apply_reset();
    release_reset(first);
    wait_cycles(6);

    // Rows 10 and 11 fill both entries. Row 12 would need a third: entry_overrun pulses, its codes are dropped,
    // and its analog slot misses with zero beats.
    for (int r = 10; r <= 10 + ANALOG_ROWS; r++) begin
      start = cycle + 3;
      finish = send_line(start, 9'(r), 5, 1'b0);
      wait_cycles(int'(finish - cycle) + 3);
    end
    send_slot(cycle + 1, KIND_ANALOG, 9'(10 + ANALOG_ROWS));
    wait_cycles(12);
    if (overruns_seen != 1 || misses_seen != 1)
      fail($sformatf("a row beyond %0d full entries: %0d overruns and %0d misses, expected one each", ANALOG_ROWS, overruns_seen, misses_seen));

    // free entry 1, then row 13 takes it and row 14 overruns
    send_slot(cycle + 1, KIND_ANALOG, 9'd11);
    wait_cycles(12);
    overruns_before = overruns_seen;
    for (int r = 13; r <= 14; r++) begin
      start = cycle + 3;
      finish = send_line(start, 9'(r), 0, 1'b0);
      wait_cycles(int'(finish - cycle) + 3);
    end
    if (overruns_seen != overruns_before + 1) fail("row 14: no overrun with both entries full");
    send_slot(cycle + 1, KIND_ANALOG, 9'd14);
    wait_cycles(12);
    send_slot(cycle + 1, KIND_ANALOG, 9'd10);
    wait_cycles(12);
    send_slot(cycle + 1, KIND_ANALOG, 9'd13);
    wait_cycles(14);
    send_slot(cycle + 1, KIND_ANALOG, 9'd13);
    wait_cycles(12);

    // with all entries full, each entry in turn is freed and taken again FREE_CYCLES after its slot
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      held[e] = 9'(50 + e);
      start = cycle + 3;
      finish = send_line(start, held[e], 0, 1'b0);
      wait_cycles(int'(finish - cycle) + 3);
    end
    for (int round = 0; round < 6; round++) begin
      int target = round % ANALOG_ROWS;
      slot = cycle + 1;
      send_slot(slot, KIND_ANALOG, held[target]);
      held[target] = 9'(60 + round);
      finish = send_line(slot + FREE_CYCLES + round / ANALOG_ROWS, held[target], 0, 1'b0);
      wait_cycles(int'(finish - cycle) + 3);
    end
    for (int e = 0; e < ANALOG_ROWS; e++) begin
      send_slot(cycle + 1, KIND_ANALOG, held[e]);
      wait_cycles(12);
    end

    // analog slots right after the last kept pixel, in each entry
    for (int round = 0; round < 6; round++) begin
      int row = 40 + round;
      start = cycle + 3;
      finish = send_line(start, 9'(row), 0, 1'b0);
      if (round % 3 == 0) begin
        longint other = send_line(finish + 1, 9'(row + 100), 0, 1'b0);
        send_slot(last_kept(finish + 1) + READ_MARGIN + round / 3, KIND_ANALOG, 9'(row + 100));
        finish = other;
      end
      wait_cycles(int'(finish - cycle) + 1);
      send_slot(cycle + 12, KIND_ANALOG, 9'(row));
      wait_cycles(26);
    end

    // planes of the rows written here
    for (int r = 10; r <= 14; r++) begin
      for (int p = 1; p <= 3; p++) begin
        send_slot(cycle + 1, 2'(p), 9'(r));
        wait_cycles(3);
      end
    end
    wait_cycles(20);
  endtask

  // plane reads of a bank in the cycles in which the incoming row's word groups of that bank complete
  task automatic test_banks();
    longint first;
    longint start;
    longint finish;

    partition_index = 2'd1;
    apply_reset();
    release_reset(first);
    wait_cycles(6);
    fill_rows(0, 12, 3);

    for (int round = 0; round < 8; round++) begin
      int row = 12 + round;
      int bank = row % BANKS;
      int shift = round / 4;
      start = cycle + 4;
      finish = send_line(start, 9'(row), 0, 1'b0);
      for (int g = 0; g < 3; g++) begin
        longint at = column_cycle(start, ROW_GROUP_END[g]) - 6 + shift;
        for (int n = 0; n < 6; n++) begin
          send_slot(at, 2'(1 + (n % 3)), 9'(bank + BANKS * ((n + round) % 3)));
          at += 3;
        end
      end
      wait_cycles(int'(finish - cycle) + WRITE_MARGIN + 1);
      for (int p = 1; p <= 3; p++) begin
        send_slot(cycle + 1, 2'(p), 9'(row));
        wait_cycles(3);
      end
      send_slot(cycle + 1, KIND_ANALOG, 9'(row));
      wait_cycles(12);
    end

    // every row once more, planes back to back
    for (int r = 0; r < 20; r++) begin
      for (int p = 1; p <= 3; p++) begin
        send_slot(cycle + 1, 2'(p), 9'(r));
        wait_cycles(3);
      end
    end
    wait_cycles(20);
  endtask

  // first pin values after release, and the row register held for a whole line
  task automatic test_reset();
    longint first;
    longint finish;

    for (int round = 0; round < 2; round++) begin
      partition_index = 2'(3 - round);
      apply_reset();

      // one line start at the second edge after release, which is ignored, and one at the third
      @(posedge clk_core);
      #1;
      first = cycle + 2;
      finish = send_line(first, 9'(201 + round), 0, 1'b0);
      pixel_at[first - 1] = '{line_start: 1'b1, row: 9'(200 + round), weight: 3'($urandom), code: 7'($urandom)};
      slot_at[first - 1] = '{kind: KIND_ANALOG, row: 9'(200 + round)};
      ignored_at[first - 1] = 1'b1;
      rst_core_n = 1'b1;
      released = 1'b1;
      wait_cycles(int'(finish - cycle) + WRITE_MARGIN);
      send_slot(cycle + 1, KIND_ANALOG, 9'(200 + round));
      wait_cycles(12);
      send_slot(cycle + 1, KIND_ANALOG, 9'(201 + round));
      wait_cycles(12);
      send_slot(cycle + 1, KIND_PLANE0, 9'(201 + round));
      wait_cycles(12);
    end

    // pix_row changes inside each line; the line keeps the row of its start
    for (int r = 300; r < 306; r++) begin
      longint start = cycle + 3;
      finish = send_line(start, 9'(r), 2, 1'b1);
      wait_cycles(int'(finish - cycle) + WRITE_MARGIN);
      send_slot(cycle + 1, KIND_ANALOG, 9'(r));
      wait_cycles(10);
      send_slot(cycle + 1, KIND_ANALOG, 9'($urandom_range(299)));
      wait_cycles(10);
      for (int p = 1; p <= 3; p++) begin
        send_slot(cycle + 1, 2'(p), 9'(r));
        wait_cycles(3);
      end
    end
    wait_cycles(20);

    // a reset in mid-traffic
    finish = send_line(cycle + 3, 9'd310, 0, 1'b0);
    wait_cycles(300);
    apply_reset();
    pixel_at.delete();
    slot_at.delete();
    release_reset(first);
    wait_cycles(6);
    fill_rows(311, 4, 5);
    wait_cycles(20);
  endtask

  // watchdog
  initial begin
    #(4_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    string test;
    for (int r = 0; r < ROWS; r++) row_written[r] = -1;
    if (!$value$plusargs("test=%s", test)) test = "entries";
    case (test)
      "entries": test_entries();
      "banks": test_banks();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (pixel_at.size() != 0 || slot_at.size() != 0) fail("stimulus left unsent");
    if (beat_index_at.size() != 0 || miss_at.size() != 0 || overrun_at.size() != 0) fail("expectations left unmet");
    $display("test %s: %0d beats, %0d misses, %0d overruns checked", test, beats_checked, misses_seen, overruns_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
