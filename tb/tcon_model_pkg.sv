package tcon_model_pkg;

  // panel geometry
  localparam int COLUMNS = 640;
  localparam int ROWS = 480;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_COLUMNS = 160;

  // analog row entries in each partition
  localparam int ANALOG_ROWS = 2;

  // column bus
  localparam int ANALOG_BEATS = 9;
  localparam int PLANE_BEATS = 2;
  localparam int SLOT_LATENCY = 5;
  localparam int SLOT_SEQUENCE_CYCLES = 18;

  // register reset values
  localparam int LINE_TIMER_RESET = 1736;
  localparam int PLANE_W1_RESET = 69;
  localparam int PLANE_W2_RESET = 206;
  localparam int PIXEL_TYPE_RESET = 'h3E;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LINE_TIMER = 12'h00C;
  localparam logic [11:0] ADDR_PLANE_W1 = 12'h010;
  localparam logic [11:0] ADDR_PLANE_W2 = 12'h014;
  localparam logic [11:0] ADDR_DSI_CONFIG = 12'h018;
  localparam logic [11:0] ADDR_FRAME_LINES = 12'h01C;
  localparam logic [11:0] ADDR_LUT = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5459_4E05;

  // status bits
  localparam int STATUS_SWAP_PENDING = 0;
  localparam int STATUS_ACTIVE_TABLE = 1;
  localparam int STATUS_CORE_IN_RESET = 2;
  localparam int STATUS_PHY_IN_RESET = 3;
  localparam int STATUS_ECC_CORRECTED = 8;
  localparam int STATUS_ECC_ERROR = 9;
  localparam int STATUS_CHECKSUM_ERROR = 10;
  localparam int STATUS_LENGTH_ERROR = 11;
  localparam int STATUS_TRUNCATED = 12;
  localparam int STATUS_ROW_OVERFLOW = 13;
  localparam int STATUS_ENTRY_OVERRUN = 14;
  localparam int STATUS_SLOT_MISS = 15;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_FF00;

  // slot kinds and their issue offsets
  localparam int KIND_ANALOG = 0;
  localparam int KIND_PLANE0 = 1;
  localparam int KIND_PLANE1 = 2;
  localparam int KIND_PLANE2 = 3;

  // dsi data types
  localparam logic [5:0] DT_VSYNC_START = 6'h01;
  localparam logic [5:0] DT_VSYNC_END = 6'h11;
  localparam logic [5:0] DT_HSYNC_START = 6'h21;
  localparam logic [5:0] DT_HSYNC_END = 6'h31;
  localparam logic [5:0] DT_END_OF_TRANSMISSION = 6'h08;
  localparam logic [5:0] DT_NULL = 6'h09;
  localparam logic [5:0] DT_BLANKING = 6'h19;
  localparam logic [5:0] DT_GENERIC_LONG = 6'h29;

  typedef byte unsigned byte_queue_t[$];

  function automatic int slot_offset(int kind);
    case (kind)
      KIND_ANALOG: return 0;
      KIND_PLANE0: return 9;
      KIND_PLANE1: return 12;
      default: return 15;
    endcase
  endfunction

  function automatic int slot_beats(int kind);
    return kind == KIND_ANALOG ? ANALOG_BEATS : PLANE_BEATS;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ANALOG: return "analog";
      KIND_PLANE0: return "plane0";
      KIND_PLANE1: return "plane1";
      default: return "plane2";
    endcase
  endfunction

  // header ecc, one parity bit per row of data bit positions
  function automatic logic [5:0] header_ecc(logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18] ^ d[20] ^ d[21] ^ d[22];
    p[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19] ^ d[20] ^ d[21] ^ d[23];
    p[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[20] ^ d[22] ^ d[23];
    p[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[21] ^ d[22] ^ d[23];
    return p;
  endfunction

  // payload checksum, crc-16-ccitt reflected
  function automatic logic [15:0] payload_crc(const ref byte unsigned data[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      for (int b = 0; b < 8; b++) begin
        logic feedback;
        feedback = crc[0] ^ data[i][b];
        crc = crc >> 1;
        if (feedback) crc = crc ^ 16'h8408;
      end
    end
    return crc;
  endfunction

  // one packet as the host sends it, with the errors to inject
  class dsi_packet;
    logic [1:0] vc;
    logic [5:0] dt;
    bit is_long;
    logic [15:0] word;
    byte unsigned payload[$];
    logic [31:0] header_flip;
    bit bad_checksum;

    function new();
      vc = 2'd0;
      dt = 6'd0;
      is_long = 1'b0;
      word = 16'd0;
      header_flip = 32'd0;
      bad_checksum = 1'b0;
    endfunction

    function int length();
      return is_long ? 6 + payload.size() : 4;
    endfunction

    function int flipped_bits();
      return $countones(header_flip[29:0]);
    endfunction

    function void append_bytes(ref byte unsigned out[$]);
      logic [23:0] header;
      logic [31:0] sent;
      logic [15:0] crc;
      header = {word, vc, dt};
      sent = {2'b00, header_ecc(header), header} ^ header_flip;
      for (int i = 0; i < 4; i++) out.push_back(sent[8 * i +: 8]);
      if (is_long) begin
        foreach (payload[i]) out.push_back(payload[i]);
        crc = payload_crc(payload);
        if (bad_checksum) crc = crc ^ 16'h0100;
        out.push_back(crc[7:0]);
        out.push_back(crc[15:8]);
      end
    endfunction
  endclass

  function automatic dsi_packet short_packet(logic [5:0] dt, logic [1:0] vc = 2'd0, logic [15:0] data = 16'd0);
    dsi_packet packet = new();
    packet.dt = dt;
    packet.vc = vc;
    packet.word = data;
    return packet;
  endfunction

  function automatic dsi_packet long_packet(logic [5:0] dt, const ref byte unsigned data[$], input logic [1:0] vc = 2'd0);
    dsi_packet packet = new();
    packet.dt = dt;
    packet.vc = vc;
    packet.is_long = 1'b1;
    packet.payload = data;
    packet.word = 16'(data.size());
    return packet;
  endfunction

  // gray level pattern of a pixel line
  function automatic byte unsigned pattern_level(int seed, int row, int column);
    logic [31:0] x;
    x = 32'(seed) * 32'h9E37_79B1 ^ 32'(row) * 32'h85EB_CA6B ^ 32'(column) * 32'hC2B2_AE35;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // what the core receives from one burst
  typedef enum int {EVENT_VSYNC, EVENT_HSYNC, EVENT_PIXELS} core_event_kind_t;

  class core_event;
    core_event_kind_t kind;
    byte unsigned levels[COLUMNS];
    int byte_offset;
    bit truncated;
  endclass

  class link_result;
    core_event events[$];
    logic [31:0] status;
    bit padded;
    int arrived;
    function new();
      status = 32'd0;
      padded = 1'b0;
      arrived = 0;
    endfunction
  endclass

  // what the byte side and the core make of one header: whether it is taken, and the DSI_CONFIG values that judge it
  typedef struct {
    bit taken;
    logic [1:0] vc;
    logic [5:0] pixel_type;
  } header_view_t;

  // what a packet does under one view; packets that change nothing give 0 whether taken or not
  function automatic int packet_outcome(dsi_packet packet, header_view_t view);
    int outcome;
    if (packet.flipped_bits() >= 2) return view.taken ? 'h200 : 'h100;
    if (!view.taken) return 0;
    outcome = packet.flipped_bits() == 1 ? 'h10 : 0;
    if (packet.vc == view.vc && !packet.is_long && packet.dt == DT_VSYNC_START) outcome |= 'h4;
    if (packet.vc == view.vc && !packet.is_long && packet.dt == DT_HSYNC_START) outcome |= 'h8;
    if (packet.vc == view.vc && packet.is_long && packet.dt == view.pixel_type)
      outcome |= packet.payload.size() == COLUMNS ? 'h2 : 'h1;
    return outcome;
  endfunction

  // link layer rules applied to a burst of packets cut after cut_bytes (negative: not cut), each header judged by
  // its own view
  function automatic link_result decode_burst(dsi_packet packets[$], int cut_bytes, header_view_t views[$]);
    link_result result = new();
    int offset = 0;
    foreach (packets[i]) begin
      dsi_packet packet = packets[i];
      header_view_t view;
      int length = packet.length();
      bit header_whole = cut_bytes < 0 || offset + 4 <= cut_bytes;
      bit packet_whole = cut_bytes < 0 || offset + length <= cut_bytes;
      bit line;
      if (!header_whole) break;
      view = views[i];

      // a header that is not taken is still followed by its length
      if (!view.taken) begin
        if (packet.flipped_bits() >= 2 || !packet_whole) break;
        offset += length;
        continue;
      end
      if (packet.flipped_bits() == 1) result.status[STATUS_ECC_CORRECTED] = 1'b1;
      if (packet.flipped_bits() >= 2) begin
        result.status[STATUS_ECC_ERROR] = 1'b1;
        break;
      end
      line = packet.is_long && packet.vc == view.vc && packet.dt == view.pixel_type && packet.payload.size() == COLUMNS;
      if (packet.vc == view.vc) begin
        if (!packet.is_long && packet.dt == DT_VSYNC_START || !packet.is_long && packet.dt == DT_HSYNC_START) begin
          core_event line_start = new();
          line_start.kind = packet.dt == DT_VSYNC_START ? EVENT_VSYNC : EVENT_HSYNC;
          line_start.byte_offset = offset;
          result.events.push_back(line_start);
        end
        if (packet.is_long && packet.dt == view.pixel_type && packet.payload.size() != COLUMNS)
          result.status[STATUS_LENGTH_ERROR] = 1'b1;
        if (line) begin
          core_event pixels = new();
          pixels.kind = EVENT_PIXELS;
          pixels.byte_offset = offset;
          for (int c = 0; c < COLUMNS; c++) begin
            bit arrived = cut_bytes < 0 || offset + 4 + c < cut_bytes;
            pixels.levels[c] = arrived ? packet.payload[c] : 8'd0;
          end
          pixels.truncated = !packet_whole;
          if (packet_whole && packet.bad_checksum) result.status[STATUS_CHECKSUM_ERROR] = 1'b1;
          result.events.push_back(pixels);
        end
      end

      // only a line of this display cut inside its pixels is padded
      if (!packet_whole && line && cut_bytes - offset - 4 < COLUMNS) begin
        result.padded = 1'b1;
        result.arrived = cut_bytes - offset - 4;
      end
      if (!packet_whole) break;
      offset += length;
    end
    return result;
  endfunction

  // DSI_CONFIG values at the byte side: they may judge a header from from_ns and do judge it from sure_ns
  class config_epoch;
    bit valid;
    logic [1:0] vc;
    logic [5:0] pixel_type;
    real from_ns;
    real sure_ns;
  endclass

  // gray lookup: active and shadow tables, swap at vsync, copy after it
  class lookup_model;
    logic [15:0] tables[2][256];
    bit known[2][256];
    int active;
    bit swap_requested;

    function new();
      active = 0;
      swap_requested = 1'b0;
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < 256; i++) begin
          tables[t][i] = 16'd0;
          known[t][i] = 1'b0;
        end
    endfunction

    function void write_shadow(int index, logic [15:0] value);
      tables[1 - active][index] = value;
      known[1 - active][index] = 1'b1;
    endfunction

    function void vsync();
      if (swap_requested) begin
        active = 1 - active;
        for (int i = 0; i < 256; i++) begin
          tables[1 - active][i] = tables[active][i];
          known[1 - active][i] = known[active][i];
        end
        swap_requested = 1'b0;
      end
    endfunction
  endclass

  // a received row as the partitions hold it
  class row_record;
    bit known;
    logic [2:0] weight[COLUMNS];
    logic [6:0] code[COLUMNS];
    int frame;

    function logic [127:0] beat(int kind, int partition, int index);
      logic [127:0] value;
      int base;
      value = '0;
      base = partition * PARTITION_COLUMNS;
      if (kind == KIND_ANALOG) begin
        for (int bit_index = 0; bit_index < 128; bit_index++) begin
          int entry_bit = 128 * index + bit_index;
          if (entry_bit < 7 * PARTITION_COLUMNS) value[bit_index] = code[base + entry_bit / 7][entry_bit % 7];
        end
      end else begin
        int plane = kind - KIND_PLANE0;
        int first = index == 0 ? 0 : 128;
        int count = index == 0 ? 128 : 32;
        for (int c = 0; c < count; c++) value[c] = weight[base + first + c][plane];
      end
      return value;
    endfunction
  endclass

  class expected_slot;
    int kind;
    int row;
    row_record data;
  endclass

  class expected_line;
    int index;
    bit filled;
    int timer;
    int gap;
    expected_slot slots[$];
  endclass

  // one apb transfer, queued for the apb master
  class apb_job;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [31:0] read_data;
    bit error;
    bit hung;
    int waited;
    bit done;
  endclass

  // one slot as a column monitor saw it
  class observed_slot;
    int partition;
    longint latch_cycle;
    int kind;
    logic [127:0] beats[$];
  endclass

  localparam int MODE_QUIET = 0;
  localparam int MODE_LOOSE = 1;
  localparam int MODE_LOCKED = 2;

  // Byte side timing seen from the lanes, with margin. A written DSI_CONFIG judges headers from 12 byte clocks after
  // the core takes it, the values sent again after a phy reset from a few hundred ns after the release, and those of
  // an apb reset once the resend is over. The byte side holds each lane's bytes for some byte clocks while it looks
  // for the trail, so a write may already judge headers that ended on the lanes shortly before it began. The padding
  // of a cut line ends a few byte clocks after the time its pixels would have taken at two a byte clock.
  localparam real CONFIG_SETTLE_NS = 300.0;
  localparam real CONFIG_EARLY_NS = 200.0;
  localparam real PHY_CONFIG_NS = 800.0;
  localparam real APB_RESEND_NS = 4000.0;
  localparam real PAD_DELAY_NS = 80.0;
  localparam real PAD_MARGIN_NS = 160.0;

  // one line time as the row port and the column buses showed it
  class observed_line;
    longint start;
    int mode;
    observed_slot slots[4][PARTITIONS];
    function new(longint start_cycle, int line_mode);
      start = start_cycle;
      mode = line_mode;
      foreach (slots[k, p]) slots[k][p] = null;
    endfunction
  endclass

  // row scheduler, line counter and frame store of the specification
  class scheduler_model;
    lookup_model lookup;
    row_record rows[ROWS];
    row_record replaced[ROWS];
    int line;
    bit line_known;
    int frame_lines;
    bit row0_seen;
    bit vsync_seen;
    bit pixel_in_line;
    bit waiting_vsync;
    int plane_w1;
    int plane_w2;
    int line_timer;
    int frame_count;
    int line_count;
    bit locked;
    expected_line lines[$];
    expected_line last_entry;
    logic [31:0] status;
    int outside_timing;

    // a row whose analog slot was issued at the last line start still holds its entry when the next row
    // arrives, since the slot frees it only 10 cycles into the line time
    int entries_held;
    int entries_freeing;
    int entries_peak;

    function new(lookup_model lookup_table);
      lookup = lookup_table;
      foreach (rows[r]) begin
        rows[r] = null;
        replaced[r] = null;
      end
      plane_w1 = PLANE_W1_RESET;
      plane_w2 = PLANE_W2_RESET;
      line_timer = LINE_TIMER_RESET;
      frame_count = 0;
      line_count = 0;
      locked = 1'b0;
      status = 32'd0;
      outside_timing = 0;
      entries_peak = 0;
      core_reset();
    endfunction

    function void core_reset();
      line = 0;
      line_known = 1'b0;
      frame_lines = -1;
      row0_seen = 1'b0;
      vsync_seen = 1'b0;
      pixel_in_line = 1'b0;
      waiting_vsync = 1'b1;
      entries_held = 0;
      entries_freeing = 0;
    endfunction

    function void forget_row(int row);
      if (row >= 0 && row < ROWS) begin
        rows[row] = null;
        replaced[row] = null;
      end
    endfunction

    function void plane_slot(expected_line entry, int kind, int width);
      int row;
      if (!line_known) return;
      row = line - width;
      if (row < 0) begin
        if (frame_lines < 0) return;
        row += frame_lines;
        if (row < 0) begin
          if (locked) outside_timing++;
          return;
        end
      end
      if (row >= ROWS) return;
      begin
        expected_slot slot = new();
        slot.kind = kind;
        slot.row = row;
        slot.data = rows[row];
        entry.slots.push_back(slot);
      end
    endfunction

    // a line time begins: issue the slots of the one that ended
    function void line_start(bit filled);
      expected_line entry = new();
      entry.index = line_count;
      entry.filled = filled;
      entry.timer = line_timer;
      entry.gap = -1;
      last_entry = entry;
      line_count++;
      if (pixel_in_line && line_known && line < ROWS) begin
        expected_slot analog = new();
        expected_slot plane0 = new();
        analog.kind = KIND_ANALOG;
        analog.row = line;
        analog.data = rows[line];
        plane0.kind = KIND_PLANE0;
        plane0.row = line;
        plane0.data = rows[line];
        entry.slots.push_back(analog);
        entry.slots.push_back(plane0);
      end
      plane_slot(entry, KIND_PLANE1, plane_w1);
      plane_slot(entry, KIND_PLANE2, plane_w2);
      entries_freeing = entries_held;
      entries_held = 0;
      if (line_known && line < 1023) line++;
      pixel_in_line = 1'b0;
      if (locked) lines.push_back(entry);
    endfunction

    // absorbed: a line start in the first cycles of a line time begun by the timer begins none
    function void vsync(bit absorbed = 1'b0);
      if (!absorbed) line_start(1'b0);
      vsync_seen = 1'b1;
      waiting_vsync = 1'b0;
      lookup.vsync();
    endfunction

    function void hsync();
      line_start(1'b0);
    endfunction

    function void pixels(const ref byte unsigned levels[COLUMNS], input bit truncated);
      row_record record;
      if (waiting_vsync) return;

      // only an accepted line counts as cut short
      if (truncated) status[STATUS_TRUNCATED] = 1'b1;
      if (pixel_in_line) line_start(1'b0);
      if (vsync_seen) begin
        if (row0_seen) frame_lines = line;
        else frame_lines = -1;
        line = 0;
        line_known = 1'b1;
        row0_seen = 1'b1;
        vsync_seen = 1'b0;
        frame_count++;
      end
      if (!line_known) return;
      if (line >= ROWS) begin
        status[STATUS_ROW_OVERFLOW] = 1'b1;
        return;
      end
      record = new();
      record.known = 1'b1;
      record.frame = frame_count;
      for (int c = 0; c < COLUMNS; c++) begin
        logic [15:0] entry;
        entry = lookup.tables[lookup.active][levels[c]];
        if (!lookup.known[lookup.active][levels[c]]) record.known = 1'b0;
        record.weight[c] = entry[2:0];
        record.code[c] = entry[9:3];
      end
      replaced[line] = rows[line];
      rows[line] = record;
      pixel_in_line = 1'b1;
      if (entries_held + entries_freeing + 1 > entries_peak) entries_peak = entries_held + entries_freeing + 1;
      entries_held++;
      entries_freeing = 0;
    endfunction

    function void apply(core_event item);
      case (item.kind)
        EVENT_VSYNC: vsync();
        EVENT_HSYNC: hsync();
        default: pixels(item.levels, item.truncated);
      endcase
    endfunction
  endclass

  // lane timing of the host: a burst is LP-01, LP-00, HS-0, the sync byte, the bytes, a trail and LP-11
  class lane_timing;
    int lp01_bits;
    int lp00_bits;
    int hs_zero_bits;
    int trail_bits;
    int exit_bits;
    real bit_ns;

    // HS-trail lengths that D-PHY allows at 400 Mb/s: at least max(8 UI, 60 ns + 4 UI), with LP-11 reached within
    // 105 ns + 12 UI of the trail's start
    int trail_shortest;
    int trail_longest;
    int trail_order[$];
    int unsigned trail_state;
    bit trail_started;

    function new();
      lp01_bits = 4;
      lp00_bits = 4;
      hs_zero_bits = 8;
      trail_bits = 28;
      exit_bits = 8;
      bit_ns = 2.5;
      trail_shortest = 28;
      trail_longest = 54;
      trail_state = 1;
      trail_started = 1'b0;
    endfunction

    function void trail_seed(int unsigned seed);
      trail_state = seed;
      trail_order.delete();
      trail_started = 1'b0;
    endfunction

    // Each round of bursts takes every trail length once, in an order drawn from the seed. The first round begins
    // with the two limits, so that a run of few bursts still has both.
    function void next_trail();
      if (trail_order.size() == 0) begin
        for (int length = trail_shortest; length <= trail_longest; length++) trail_order.push_back(length);
        for (int i = trail_order.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          trail_state = trail_state * 32'd1664525 + 32'd1013904223;
          j = int'((trail_state >> 8) % (i + 1));
          swap = trail_order[i];
          trail_order[i] = trail_order[j];
          trail_order[j] = swap;
        end
        if (!trail_started) begin
          int rest[$];
          foreach (trail_order[i]) if (trail_order[i] != trail_shortest && trail_order[i] != trail_longest) rest.push_back(trail_order[i]);
          trail_order = {trail_shortest, trail_longest, rest};
          trail_started = 1'b1;
        end
      end
      trail_bits = trail_order.pop_front();
    endfunction

    function int prelude_bits();
      return lp01_bits + lp00_bits + hs_zero_bits + 8;
    endfunction

    // time from the burst start to the first bit of byte number index
    function real byte_time_ns(int index);
      return real'(prelude_bits() + 8 * (index / 2)) * bit_ns;
    endfunction

    function real byte_end_ns(int index);
      return byte_time_ns(index) + 8.0 * bit_ns;
    endfunction

    // The shortest gap between two bursts that the receiver takes. Behind a trail of 28 UI or more a single stop
    // state is enough for both lanes' ends to be seen, whatever the burst's length.
    function void shortest_gap();
      exit_bits = 1;
      lp01_bits = 1;
      lp00_bits = 1;
      hs_zero_bits = 1;
    endfunction

    // lane states {p, n}, one a bit time, byte k on lane k mod 2
    function void lane_states(const ref byte unsigned data[$], input int lane, input int skew_bits, ref logic [1:0] states[$]);
      logic [7:0] sync_byte;
      logic last;
      states.delete();
      repeat (skew_bits) states.push_back(2'b11);
      repeat (lp01_bits) states.push_back(2'b01);
      repeat (lp00_bits) states.push_back(2'b00);
      repeat (hs_zero_bits) states.push_back(2'b01);
      sync_byte = 8'hB8;
      for (int b = 0; b < 8; b++) states.push_back(sync_byte[b] ? 2'b10 : 2'b01);
      last = sync_byte[7];
      for (int i = lane; i < data.size(); i += 2)
        for (int b = 0; b < 8; b++) begin
          states.push_back(data[i][b] ? 2'b10 : 2'b01);
          last = data[i][b];
        end
      repeat (trail_bits) states.push_back(last ? 2'b01 : 2'b10);
      repeat (exit_bits) states.push_back(2'b11);
    endfunction
  endclass

  // what the bench has seen and expects, kept apart from the module so that none of it is inlined into the
  // processes that call it
  class bench_checker;
    lookup_model lookup;
    scheduler_model model;
    int errors;
    int reg_line_timer;
    int reg_plane_w1;
    int reg_plane_w2;
    logic [1:0] reg_vc;
    logic [5:0] reg_pixel_type;
    logic [31:0] status_expected;

    // byte side: its DSI_CONFIG copy over time, the end of a padding, and the set that judged the last ambiguous header
    config_epoch epochs[$];
    real pad_end_ns;
    int judged_by;
    real last_start_ns;
    real last_line_ns;
    bit timer_line;
    real lock_ns;
    int vsync_lines[$];

    // observed line times
    int mode;
    bit lock_pending;
    observed_line open_lines[$];
    observed_line unmatched[$];
    longint last_locked_start;
    int strobe_row[longint];
    longint start_of_line[int];
    int writes_of_line[int];
    int latency_max[4][PARTITIONS];
    int latency_min[4][PARTITIONS];
    longint slots_checked;
    longint beats_checked;
    longint lines_matched;
    longint row_lines;
    longint last_row_line;
    real core_period;
    longint cycle;
    int watch_row;

    function new(scheduler_model scheduler, lookup_model tables, real period);
      model = scheduler;
      lookup = tables;
      core_period = period;
      cycle = 0;
      watch_row = -1;
      errors = 0;
      mode = MODE_QUIET;
      lock_pending = 1'b0;
      last_locked_start = 0;
      last_start_ns = -1.0;
      last_line_ns = -1.0;
      timer_line = 1'b0;
      lock_ns = 0.0;
      slots_checked = 0;
      beats_checked = 0;
      lines_matched = 0;
      row_lines = 0;
      last_row_line = 0;
      status_expected = 32'd0;
      reg_line_timer = LINE_TIMER_RESET;
      reg_plane_w1 = PLANE_W1_RESET;
      reg_plane_w2 = PLANE_W2_RESET;
      reg_vc = 2'd0;
      reg_pixel_type = 6'(PIXEL_TYPE_RESET);
      pad_end_ns = -1.0;
      judged_by = -1;
      config_change(1'b1, reg_vc, reg_pixel_type, 0.0, 0.0);
      foreach (latency_max[k, p]) begin
        latency_max[k][p] = -1;
        latency_min[k][p] = 1 << 30;
      end
    endfunction

    // a new set of values at the byte side, or none (valid 0) while it takes no header
    function void config_change(bit valid, logic [1:0] vc, logic [5:0] pixel_type, real from_ns, real sure_ns);
      config_epoch epoch = new();
      epoch.valid = valid;
      epoch.vc = vc;
      epoch.pixel_type = pixel_type;
      epoch.from_ns = from_ns;
      epoch.sure_ns = sure_ns;
      epochs.push_back(epoch);
      while (epochs.size() > 2 && epochs[1].sure_ns < from_ns) void'(epochs.pop_front());
    endfunction

    // the last change is known to be in force from sure_ns on
    function void config_settled(real sure_ns);
      if (epochs[epochs.size() - 1].sure_ns > sure_ns) epochs[epochs.size() - 1].sure_ns = sure_ns;
    endfunction

    // the views that may judge a header completing on the lanes at time_ns, older first
    function void header_options(real time_ns, ref header_view_t options[$]);
      header_view_t view;
      int last;
      options.delete();
      last = 0;
      foreach (epochs[i]) if (epochs[i].from_ns <= time_ns) last = i;
      if (last > 0 && time_ns < epochs[last].sure_ns) begin
        view.taken = epochs[last - 1].valid;
        view.vc = epochs[last - 1].vc;
        view.pixel_type = epochs[last - 1].pixel_type;
        options.push_back(view);
      end
      view.taken = epochs[last].valid;
      view.vc = epochs[last].vc;
      view.pixel_type = epochs[last].pixel_type;
      options.push_back(view);

      // a header that completes while a cut line is padded is dropped
      if (time_ns < pad_end_ns - PAD_MARGIN_NS) begin
        options.delete();
        view.taken = 1'b0;
        options.push_back(view);
      end else if (time_ns < pad_end_ns + PAD_MARGIN_NS) begin
        view.taken = 1'b0;
        options.push_front(view);
      end
    endfunction

    // each header judged by the values in force when it completes; where two views would differ, choice picks the
    // older (0) or the newer (1), and without a choice the bench's timing is at fault
    function void header_views(dsi_packet packets[$], int cut_bytes, real start_ns, lane_timing timing, int choice,
                               ref header_view_t views[$]);
      int offset;
      offset = 0;
      views.delete();
      judged_by = -1;
      foreach (packets[i]) begin
        header_view_t options[$];
        real time_ns;
        time_ns = start_ns + timing.byte_end_ns(offset + 3);
        header_options(time_ns, options);
        if (options.size() > 1 && packet_outcome(packets[i], options[0]) != packet_outcome(packets[i], options[1])) begin
          if (choice < 0) fail($sformatf("bench timing: packet %0d of a burst has its header %0.0f ns after the start, where the byte side's view changes", i, time_ns - start_ns));
          views.push_back(options[choice == 0 ? 0 : 1]);
          judged_by = choice == 0 ? 0 : 1;
        end else begin
          views.push_back(options[options.size() - 1]);
        end
        offset += packets[i].length();
        if (cut_bytes >= 0 && offset > cut_bytes) break;
      end
    endfunction

    // the bytes of a burst
    function void burst_bytes(dsi_packet packets[$], int cut_bytes, ref byte unsigned data[$]);
      data.delete();
      foreach (packets[i]) packets[i].append_bytes(data);
      if (cut_bytes >= 0 && cut_bytes < data.size()) data = data[0:cut_bytes - 1];
    endfunction

    // what the core will receive from a burst goes to the model, stamped with its time on the lanes
    function void note_burst(dsi_packet packets[$], int cut_bytes, real start_ns, lane_timing timing, int choice = -1);
      link_result result;
      header_view_t views[$];
      header_views(packets, cut_bytes, start_ns, timing, choice, views);
      result = decode_burst(packets, cut_bytes, views);
      status_expected = status_expected | result.status;
      foreach (result.events[i]) note_event(result.events[i], start_ns + timing.byte_time_ns(result.events[i].byte_offset));
      if (result.padded)
        pad_end_ns = start_ns + timing.byte_end_ns(cut_bytes - 1) + PAD_DELAY_NS + real'(COLUMNS - result.arrived) * 4.0 * timing.bit_ns;
    endfunction

    function void prepare_burst(dsi_packet packets[$], int cut_bytes, real start_ns, lane_timing timing, ref byte unsigned data[$],
                                input int choice = -1);
      burst_bytes(packets, cut_bytes, data);
      note_burst(packets, cut_bytes, start_ns, timing, choice);
    endfunction

    function dsi_packet pixel_packet(int frame_seed, int row);
      byte unsigned data[$];
      for (int c = 0; c < COLUMNS; c++) data.push_back(pattern_level(frame_seed, row, c));
      return long_packet(reg_pixel_type, data, reg_vc);
    endfunction

    // a row_line pulse opens a line time
    function void open_line();
      observed_line entry;
      row_lines++;
      last_row_line = cycle;
      if (lock_pending) begin
        mode = MODE_LOCKED;
        lock_pending = 1'b0;
      end
      entry = new(cycle, mode);
      open_lines.push_back(entry);
    endfunction

    function void finish_lines();
      while (open_lines.size() > 0 && open_lines[0].start + 80 < cycle) finish_line(open_lines.pop_front());
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function void take_slot(observed_slot slot);
      int target;
      int latency;
      observed_line owner;
      target = int'(slot.latch_cycle) - slot_offset(slot.kind) - 1;
      owner = null;
      for (int i = open_lines.size() - 1; i >= 0; i--)
        if (open_lines[i].start <= longint'(target)) begin
          owner = open_lines[i];
          break;
        end
      if (owner == null) begin
        fail($sformatf("%s slot on column bus %0d at cycle %0d outside any line time", kind_name(slot.kind), slot.partition, slot.latch_cycle));
        return;
      end
      latency = int'(slot.latch_cycle - owner.start) - slot_offset(slot.kind);
      if (latency > latency_max[slot.kind][slot.partition]) latency_max[slot.kind][slot.partition] = latency;
      if (latency < latency_min[slot.kind][slot.partition]) latency_min[slot.kind][slot.partition] = latency;
      if (latency != SLOT_LATENCY)
        fail($sformatf("%s slot on column bus %0d: latency %0d cycles", kind_name(slot.kind), slot.partition, latency));
      if (owner.slots[slot.kind][slot.partition] != null)
        fail($sformatf("two %s slots on column bus %0d in one line time", kind_name(slot.kind), slot.partition));
      owner.slots[slot.kind][slot.partition] = slot;
    endfunction

    // one kind of one line time on all four buses; returns the row, or -1 when absent or broken
    function int slot_row(observed_line entry, int kind, output bit whole);
      int present;
      longint latch;
      present = 0;
      whole = 1'b0;
      latch = -1;
      for (int p = 0; p < PARTITIONS; p++)
        if (entry.slots[kind][p] != null) begin
          present++;
          if (latch < 0) latch = entry.slots[kind][p].latch_cycle;
          else if (entry.slots[kind][p].latch_cycle != latch)
            fail($sformatf("%s slot latched in different cycles on the column buses", kind_name(kind)));
        end
      if (present == 0) return -1;
      if (present != PARTITIONS) begin
        fail($sformatf("%s slot on %0d of the 4 column buses", kind_name(kind), present));
        return -1;
      end
      if (!strobe_row.exists(latch)) begin
        fail($sformatf("%s slot with no row_strobe", kind_name(kind)));
        return -1;
      end
      whole = 1'b1;
      return strobe_row[latch];
    endfunction

    function bit beats_match(observed_line entry, int kind, row_record data);
      if (data == null || !data.known) return 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        for (int b = 0; b < slot_beats(kind); b++)
          if (entry.slots[kind][p].beats[b] !== data.beat(kind, p, b)) return 1'b0;
      slots_checked++;
      return 1'b1;
    endfunction

    function void check_beats(observed_line entry, int kind, int row, row_record data);
      if (data == null || !data.known) return;
      for (int p = 0; p < PARTITIONS; p++) begin
        observed_slot slot = entry.slots[kind][p];
        for (int b = 0; b < slot_beats(kind); b++) begin
          logic [127:0] wanted;
          wanted = data.beat(kind, p, b);
          beats_checked++;
          if (slot.beats[b] !== wanted) begin
            fail($sformatf("%s row %0d column bus %0d beat %0d: %h, expected %h", kind_name(kind), row, p, b, slot.beats[b], wanted));
            return;
          end
        end
      end
      slots_checked++;
    endfunction

    function void finish_line(observed_line entry);
      case (entry.mode)
        MODE_LOCKED: begin
          unmatched.push_back(entry);
          match_lines();
        end
        MODE_LOOSE: begin
          // a slot issued just before a row is rewritten reads the older record
          for (int k = 0; k < 4; k++) begin
            bit whole;
            int row = slot_row(entry, k, whole);
            if (whole && row >= ROWS) fail($sformatf("%s slot for row %0d", kind_name(k), row));
            else if (whole && !beats_match(entry, k, model.rows[row]) && !beats_match(entry, k, model.replaced[row]))
              check_beats(entry, k, row, model.rows[row]);
          end
        end
        default: begin
          for (int k = 0; k < 4; k++)
            for (int p = 0; p < PARTITIONS; p++)
              if (entry.slots[k][p] != null) begin
                fail($sformatf("%s slot on column bus %0d while none may be issued", kind_name(k), p));
                return;
              end
        end
      endcase
    endfunction

    function void match_one(observed_line entry, expected_line wanted);
      expected_slot by_kind[4];
      lines_matched++;
      writes_of_line[wanted.index] = 0;
      foreach (by_kind[k]) by_kind[k] = null;
      foreach (wanted.slots[i]) by_kind[wanted.slots[i].kind] = wanted.slots[i];
      if (wanted.filled && wanted.gap >= 0 && entry.start - last_locked_start != longint'(wanted.gap))
        fail($sformatf("line time %0d filled by the timer %0d cycles after the previous, expected %0d",
                       wanted.index, entry.start - last_locked_start, wanted.gap));
      for (int k = 0; k < 4; k++) begin
        bit whole;
        int row = slot_row(entry, k, whole);
        if (by_kind[k] == null && row >= 0)
          fail($sformatf("line time %0d: unexpected %s slot for row %0d", wanted.index, kind_name(k), row));
        else if (by_kind[k] != null && row < 0 && !whole)
          fail($sformatf("line time %0d: missing %s slot for row %0d", wanted.index, kind_name(k), by_kind[k].row));
        else if (by_kind[k] != null && row != by_kind[k].row)
          fail($sformatf("line time %0d: %s slot for row %0d, expected row %0d", wanted.index, kind_name(k), row, by_kind[k].row));
        else if (by_kind[k] != null) begin
          if (k == KIND_PLANE1 && row == watch_row)
            $display("plane1 slot for row %0d in line time %0d, %0d after the last vsync start", row, wanted.index,
                     wanted.index - vsync_lines[vsync_lines.size() - 1]);
          writes_of_line[wanted.index] = writes_of_line[wanted.index] + 1;
          check_beats(entry, k, row, by_kind[k].data);
        end
      end
      start_of_line[wanted.index] = entry.start;
      last_locked_start = entry.start;
    endfunction

    function void match_lines();
      while (unmatched.size() > 0 && model.lines.size() > 0) match_one(unmatched.pop_front(), model.lines.pop_front());
    endfunction

    // timer fills between the last line start and a core event at time_ns; a start that lands exactly on the timer
    // takes its place, and one within a few cycles of it either way would depend on latencies the bench cannot see
    function void fills_until(real time_ns);
      real gap;
      int k;
      if (last_start_ns < 0.0) return;
      gap = (time_ns - last_start_ns) / core_period;
      for (int j = 1; real'(j * model.line_timer) < gap + 8.0; j++) begin
        real distance = gap - real'(j * model.line_timer);
        if (distance < -0.5 && distance > -8.0 || distance > real'(SLOT_SEQUENCE_CYCLES - 3) && distance < real'(SLOT_SEQUENCE_CYCLES + 4))
          fail($sformatf("bench timing: a line start %0.1f cycles after the last is too near a timer fill", gap));
      end
      // fills before the lock were seen unlocked and are only counted
      k = 1;
      while (real'(k * model.line_timer) < gap - 0.5) begin
        bit locked;
        real fill_ns;
        fill_ns = last_start_ns + real'(k * model.line_timer) * core_period;
        locked = model.locked;
        if (fill_ns < lock_ns) model.locked = 1'b0;
        model.line_start(1'b1);
        model.last_entry.gap = int'((fill_ns - last_line_ns) / core_period);
        model.locked = locked;
        last_line_ns = fill_ns;
        timer_line = 1'b1;
        k++;
      end
      last_start_ns = last_start_ns + real'((k - 1) * model.line_timer) * core_period;
    endfunction

    // a line start soon after a timer fill only restarts the timer
    function void note_event(core_event item, real time_ns);
      bit starts;
      bit absorbed;
      real since_fill;
      fills_until(time_ns);
      starts = item.kind != EVENT_PIXELS || model.pixel_in_line && !model.waiting_vsync;
      since_fill = (time_ns - last_line_ns) / core_period;
      absorbed = item.kind != EVENT_PIXELS && timer_line && since_fill > 0.5 && since_fill <= real'(SLOT_SEQUENCE_CYCLES);
      if (item.kind == EVENT_VSYNC) vsync_lines.push_back(absorbed ? model.line_count - 1 : model.line_count);
      if (starts) last_start_ns = time_ns;
      if (starts && !absorbed) begin
        last_line_ns = time_ns;
        timer_line = 1'b0;
      end
      if (absorbed) begin
        if (item.kind == EVENT_VSYNC) model.vsync(1'b1);
      end else begin
        model.apply(item);
      end
    endfunction

    // the master copies follow every accepted write; a DSI_CONFIG write reaches the byte side between its start and
    // shortly after its end
    function void note_write(logic [11:0] address, logic [31:0] data, real started_ns, real ended_ns);
      case (address)
        ADDR_LINE_TIMER: begin
          reg_line_timer = int'(data[10:0]);
          model.line_timer = reg_line_timer;
        end
        ADDR_PLANE_W1: begin
          reg_plane_w1 = int'(data[8:0]);
          model.plane_w1 = reg_plane_w1;
        end
        ADDR_PLANE_W2: begin
          reg_plane_w2 = int'(data[8:0]);
          model.plane_w2 = reg_plane_w2;
        end
        ADDR_DSI_CONFIG: begin
          reg_vc = data[1:0];
          reg_pixel_type = data[13:8];
          config_change(1'b1, reg_vc, reg_pixel_type, started_ns - CONFIG_EARLY_NS, ended_ns + CONFIG_SETTLE_NS);
        end
        ADDR_CONTROL: if (data[0]) lookup.swap_requested = 1'b1;
        default: if (address >= ADDR_LUT) lookup.write_shadow(int'(address[9:2]), data[15:0]);
      endcase
    endfunction

    // a phy reset clears the byte side's copy and any padding; after it the core sends its values again
    function void phy_reset_model(real now);
      config_change(1'b0, reg_vc, reg_pixel_type, now, now);
      pad_end_ns = -1.0;
    endfunction

    function void phy_release_model(real now);
      config_change(1'b1, reg_vc, reg_pixel_type, now, now + PHY_CONFIG_NS);
    endfunction

    // after an apb reset the resend brings the reset values
    function void apb_release_model(real now);
      config_change(1'b1, 2'd0, 6'(PIXEL_TYPE_RESET), now, now + APB_RESEND_NS);
    endfunction

    // resets, and what each does to the model
    function void apb_reset_model();
      reg_line_timer = LINE_TIMER_RESET;
      reg_plane_w1 = PLANE_W1_RESET;
      reg_plane_w2 = PLANE_W2_RESET;
      reg_vc = 2'd0;
      reg_pixel_type = 6'(PIXEL_TYPE_RESET);
      model.line_timer = reg_line_timer;
      model.plane_w1 = reg_plane_w1;
      model.plane_w2 = reg_plane_w2;
      status_expected = 32'd0;
      model.status = 32'd0;
    endfunction

    // the next row_line starts the locked stretch; call just before sending the vsync start
    function void lock_next_line(real now);
      match_lines();
      unmatched.delete();
      model.lines.delete();
      model.locked = 1'b1;
      lock_pending = 1'b1;
      lock_ns = now;
    endfunction

    function void set_mode(int next);
      lock_pending = 1'b0;
      mode = next;
      model.locked = 1'b0;
      model.lines.delete();
      unmatched.delete();
    endfunction

    // lines left when a locked stretch ends: timer fills are the only ones the model could not foresee
    function void close_locked();
      match_lines();
      while (unmatched.size() > 0) begin
        observed_line entry = unmatched[0];
        if (entry.start - last_locked_start == longint'(model.line_timer)) begin
          model.line_start(1'b1);
          match_lines();
        end else begin
          fail($sformatf("line time at cycle %0d, %0d cycles after the previous, not foreseen", entry.start, entry.start - last_locked_start));
          void'(unmatched.pop_front());
        end
      end
      if (model.lines.size() > 0) fail($sformatf("%0d expected line times never began, first %0d", model.lines.size(), model.lines[0].index));
      model.lines.delete();
      model.locked = 1'b0;
      mode = MODE_LOOSE;
    endfunction

    // results
    function void report_latency();
      int worst;
      worst = 0;
      for (int k = 0; k < 4; k++)
        for (int p = 0; p < PARTITIONS; p++) begin
          if (latency_max[k][p] >= 0)
            $display("latency %s column bus %0d: %0d to %0d cycles", kind_name(k), p, latency_min[k][p], latency_max[k][p]);
          if (latency_max[k][p] > worst) worst = latency_max[k][p];
        end
      $display("FIGURE slot_to_beat_cycles %0d", worst);
    endfunction

  endclass

endpackage
