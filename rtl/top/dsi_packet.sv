module dsi_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_enable,
  input  logic        config_valid,
  input  logic [1:0]  config_vc,
  input  logic [5:0]  config_type,
  input  logic        pair_valid,
  input  logic        pair_full,
  input  logic [15:0] pair_data,
  input  logic        burst_end,
  output logic        word_valid,
  output logic [36:0] word
);

  localparam logic [1:0] MODE_HEADER = 2'd0;
  localparam logic [1:0] MODE_BODY = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;

  localparam logic [3:0] ACT_NONE = 4'd0;
  localparam logic [3:0] ACT_PIXEL = 4'd1;
  localparam logic [3:0] ACT_PAYLOAD = 4'd2;
  localparam logic [3:0] ACT_CHECK_LO = 4'd3;
  localparam logic [3:0] ACT_CHECK_HI = 4'd4;
  localparam logic [3:0] ACT_SHORT = 4'd5;
  localparam logic [3:0] ACT_SHORT_FIXED = 4'd6;
  localparam logic [3:0] ACT_START = 4'd7;
  localparam logic [3:0] ACT_HEADER_ERROR = 4'd8;
  localparam logic [3:0] ACT_TRUNC = 4'd9;
  localparam logic [3:0] ACT_PAD = 4'd10;

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_SHORT = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  localparam logic [15:0] LINE_BYTES = 16'd640;

  typedef struct packed {
    logic [1:0]  mode;
    logic [1:0]  header_count;
    logic [23:0] header_bytes;
    logic [16:0] body_left;
    logic        packet_pass;
    logic        packet_line;
    logic        packet_corrected;
  } parse_t;

  parse_t      state;
  parse_t      middle;
  parse_t      next;
  logic        header_take;
  logic [3:0]  act0;
  logic [3:0]  act1;

  logic [3:0]  parse_act0;
  logic [3:0]  parse_act1;

  logic        padding;
  logic        pad_start;
  logic        pad_now;
  logic [9:0]  pad_count;
  logic        pad_corrected;
  logic [9:0]  pad_left;
  logic [3:0]  pad_act0;
  logic [3:0]  pad_act1;

  logic [23:0] header_in;
  logic [5:0]  ecc_in;
  logic [23:0] header_fixed;
  logic        header_corrected;
  logic        header_uncorrectable;
  logic        header_long;
  logic        header_match;
  logic        header_line;
  logic        header_done;

  logic [3:0]  act0_q;
  logic [3:0]  act1_q;
  logic [7:0]  byte0_q;
  logic [7:0]  byte1_q;
  logic [7:0]  header_id_q;
  logic [15:0] header_word_q;
  logic        header_match_q;
  logic        header_line_q;
  logic        status_corrected_q;

  // header check, shared by both byte slots
  assign header_in = (state.header_count == 2'd3) ? state.header_bytes : {pair_data[7:0], state.header_bytes[15:0]};
  assign ecc_in = (state.header_count == 2'd3) ? pair_data[5:0] : pair_data[13:8];

  dsi_header_ecc u_ecc (
    .header        (header_in),
    .ecc           (ecc_in),
    .fixed         (header_fixed),
    .corrected     (header_corrected),
    .uncorrectable (header_uncorrectable)
  );

  // long packets have data types x9 to xE
  assign header_long = header_fixed[3] && (header_fixed[2:0] != 3'd0) && (header_fixed[2:0] != 3'd7);

  // one decision a packet, from the byte side's copy of DSI_CONFIG, carried in its start item
  assign header_match = (header_fixed[7:6] == config_vc) && (header_fixed[5:0] == config_type);
  assign header_line = header_long && header_match && (header_fixed[23:8] == LINE_BYTES);

  // A header that completes while a cut line is padded is not taken, since the padding fills both item slots.
  assign header_take = pass_enable && config_valid && !padding;

  // one byte slot of the parser
  function automatic parse_t step(input parse_t current, input logic [7:0] data, output logic [3:0] act);
    parse_t result;
    result = current;
    act = ACT_NONE;
    case (current.mode)
      MODE_HEADER: begin
        if (current.header_count == 2'd3) begin
          result.header_count = 2'd0;
          if (header_uncorrectable) begin
            result.mode = MODE_SKIP;
            act = header_take ? ACT_HEADER_ERROR : ACT_NONE;
          end else if (header_long) begin
            result.mode = MODE_BODY;
            result.body_left = {1'b0, header_fixed[23:8]} + 17'd2;
            result.packet_pass = header_take;
            result.packet_line = header_line;
            result.packet_corrected = header_corrected;
            act = header_take ? ACT_START : ACT_NONE;
          end else if (header_take) begin
            act = header_corrected ? ACT_SHORT_FIXED : ACT_SHORT;
          end
        end else begin
          // each byte has a fixed lane, because a variable part-select write becomes a select at
          // a negative offset in the flattened netlist, and Verilator reads that as offset 0
          case (current.header_count)
            2'd0: result.header_bytes[7:0] = data;
            2'd1: result.header_bytes[15:8] = data;
            default: result.header_bytes[23:16] = data;
          endcase
          result.header_count = current.header_count + 2'd1;
        end
      end
      MODE_BODY: begin
        if (current.body_left > 17'd2) begin
          if (current.packet_pass) begin
            act = current.packet_line ? ACT_PIXEL : ACT_PAYLOAD;
          end
        end else if (current.body_left == 17'd2) begin
          act = current.packet_pass ? ACT_CHECK_LO : ACT_NONE;
        end else begin
          act = current.packet_pass ? ACT_CHECK_HI : ACT_NONE;
          result.mode = MODE_HEADER;
          result.header_count = 2'd0;
        end
        result.body_left = current.body_left - 17'd1;
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // padding of a cut pixel line, two items a cycle from the burst's end on
  assign pad_count = padding ? pad_left : 10'(state.body_left - 17'd2);

  always_comb begin
    pad_act0 = ACT_NONE;
    pad_act1 = ACT_NONE;
    if (pad_count > 10'd1) begin
      pad_act0 = ACT_PAD;
      pad_act1 = ACT_PAD;
    end else if (pad_count == 10'd1) begin
      pad_act0 = ACT_PAD;
      pad_act1 = ACT_TRUNC;
    end else begin
      pad_act0 = ACT_TRUNC;
    end
  end

  // parser
  always_comb begin
    middle = state;
    next = state;
    parse_act0 = ACT_NONE;
    parse_act1 = ACT_NONE;
    if (burst_end) begin
      next.header_count = 2'd0;
      next.mode = MODE_HEADER;
      if ((state.mode == MODE_BODY) && state.packet_pass && !(state.packet_line && (state.body_left > 17'd2))) begin
        parse_act0 = ACT_TRUNC;
      end
    end else if (pair_valid) begin
      middle = step(state, pair_data[7:0], parse_act0);
      if (pair_full) begin
        next = step(middle, pair_data[15:8], parse_act1);
      end else begin
        next = middle;
      end
    end
    next.packet_pass = next.packet_pass && pass_enable;
  end

  assign pad_start = burst_end && (state.mode == MODE_BODY) && state.packet_pass && state.packet_line
                  && (state.body_left > 17'd2);
  // The padding starts in the cycle of the burst's end, where the cut line's next pair would have been parsed,
  // so that it ends in time for a line start at the shortest line pitch.
  assign pad_now = padding || pad_start;
  assign act0 = pad_now ? pad_act0 : parse_act0;
  assign act1 = pad_now ? pad_act1 : parse_act1;

  assign header_done = pair_valid && !burst_end && (state.mode == MODE_HEADER)
                    && ((state.header_count == 2'd3) || ((state.header_count == 2'd2) && pair_full));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      padding <= 1'b0;
      pad_corrected <= 1'b0;
      pad_left <= '0;
      act0_q <= ACT_NONE;
      act1_q <= ACT_NONE;
      status_corrected_q <= 1'b0;
    end else begin
      state <= next;
      if (pad_start) begin
        padding <= pad_count > 10'd1;
        pad_corrected <= state.packet_corrected;
        pad_left <= pad_count - 10'd2;
      end else if (padding) begin
        padding <= pad_left > 10'd1;
        pad_left <= pad_left - 10'd2;
      end
      act0_q <= act0;
      act1_q <= act1;
      status_corrected_q <= padding ? pad_corrected : state.packet_corrected;
    end
  end

  always_ff @(posedge clk) begin
    byte0_q <= pair_data[7:0];
    byte1_q <= pair_data[15:8];
    if (header_done) begin
      header_id_q <= header_fixed[7:0];
      header_word_q <= header_fixed[23:8];
      header_match_q <= header_match;
      header_line_q <= header_line;
    end
  end

  // payload checksum
  logic [15:0] crc;
  logic [7:0]  check_low;
  logic [7:0]  check_high;
  logic        check_bad;

  dsi_checksum u_checksum (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart ((act0_q == ACT_START) || (act1_q == ACT_START)),
    .take0   ((act0_q == ACT_PIXEL) || (act0_q == ACT_PAYLOAD)),
    .take1   ((act1_q == ACT_PIXEL) || (act1_q == ACT_PAYLOAD)),
    .byte0   (byte0_q),
    .byte1   (byte1_q),
    .crc     (crc)
  );

  always_ff @(posedge clk) begin
    if (act1_q == ACT_CHECK_LO) begin
      check_low <= byte1_q;
    end else if (act0_q == ACT_CHECK_LO) begin
      check_low <= byte0_q;
    end
  end

  assign check_high = (act0_q == ACT_CHECK_HI) ? byte0_q : byte1_q;
  assign check_bad = {check_high, (act0_q == ACT_CHECK_LO) ? byte0_q : check_low} != crc;

  // items of one byte slot
  function automatic logic [1:0] slot_items(input logic [3:0] act, input logic [7:0] data,
                                            output logic [9:0] first, output logic [9:0] second);
    logic [1:0] count;
    first = {KIND_STATUS, 8'd0};
    second = {KIND_STATUS, 8'd0};
    count = 2'd1;
    case (act)
      ACT_PIXEL: first = {KIND_PIXEL, data};
      ACT_PAD: first = {KIND_PIXEL, 8'd0};
      ACT_CHECK_HI: first = {KIND_STATUS, 5'd0, status_corrected_q, 1'b0, check_bad};
      ACT_TRUNC: first = {KIND_STATUS, 5'd0, status_corrected_q, 2'b10};
      ACT_SHORT: first = {KIND_SHORT, header_id_q};
      ACT_SHORT_FIXED: begin
        first = {KIND_SHORT, header_id_q};
        second = {KIND_STATUS, 8'b0000_0100};
        count = 2'd2;
      end
      ACT_START: first = {KIND_START, header_id_q};
      ACT_HEADER_ERROR: first = {KIND_STATUS, 8'b0000_1000};
      default: count = 2'd0;
    endcase
    return count;
  endfunction

  logic [1:0] count0;
  logic [1:0] count1;
  logic [9:0] first0;
  logic [9:0] second0;
  logic [9:0] first1;
  logic [9:0] second1;
  logic [9:0] item0;
  logic [9:0] item1;
  logic [15:0] extra;

  always_comb begin
    count0 = slot_items(act0_q, byte0_q, first0, second0);
    count1 = slot_items(act1_q, byte1_q, first1, second1);
    item0 = (count0 != 2'd0) ? first0 : first1;
    if (count0 == 2'd2) begin
      item1 = second0;
    end else if (count0 == 2'd1) begin
      item1 = first1;
    end else begin
      item1 = second1;
    end
  end

  // a start item carries the packet's decision, a short item its two data bytes
  assign extra = ((act0_q == ACT_START) || (act1_q == ACT_START)) ? {14'd0, header_match_q, header_line_q} : header_word_q;

  // at most two items a cycle, so count0 + count1 never exceeds 2
  assign word_valid = (count0 != 2'd0) || (count1 != 2'd0);
  assign word = {extra, item1, item0, (count0 + count1) == 2'd2};

endmodule
