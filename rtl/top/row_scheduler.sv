module row_scheduler
  import pyrenees_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] line_timer,
  input  logic [8:0]  plane_w1,
  input  logic [8:0]  plane_w2,

  input  logic        sync_event,
  input  logic        vsync_event,
  input  logic        line_event,
  input  logic        first_pixel,
  output logic [8:0]  line_row,
  output logic        line_broadcast,
  output logic        row_overflow,
  output logic [9:0]  frame_lines,

  output logic        slot_valid,
  output logic [1:0]  slot_kind,
  output logic [8:0]  slot_row,
  output logic        row_line,
  output logic [8:0]  row_addr,
  output logic [1:0]  row_kind,
  output logic        row_strobe
);

  localparam logic [10:0] LAST_BUSY = 11'(SLOT_SEQUENCE_CYCLES - 1);
  localparam logic [4:0]  LOAD_PLANE0 = 5'(SLOT_OFFSET_PLANE0 - 1);
  localparam logic [4:0]  LOAD_PLANE1 = 5'(SLOT_OFFSET_PLANE1 - 1);
  localparam logic [4:0]  LOAD_PLANE2 = 5'(SLOT_OFFSET_PLANE2 - 1);
  localparam logic [9:0]  ROW_LIMIT = 10'(ROWS);

  // Every partition takes a line's analog entry at the fourth edge after the line's first pixel passes this
  // stage, and looks an analog slot up at the third edge after its line start. A line start in the cycle after
  // that first pixel would look the line up before its entry exists and leave the entry taken for good, so
  // line starts wait until the fourth cycle after it.
  localparam logic [1:0]  FIRST_SETTLE = 2'd3;

  logic [10:0] timer;
  logic [4:0]  sequence_count;
  logic        timer_started;
  logic [9:0]  line_count;
  logic        line_full;
  logic        held;
  logic        held_full;
  logic        held_row0;
  logic        vsync_armed;
  logic        row0_seen;
  logic        frame_valid;

  logic        sequence_busy;
  logic        timer_expired;
  logic        absorb;
  logic        first_due;
  logic [1:0]  first_settle;
  logic        first_wait;
  logic        start_event;
  logic        start_wanted;
  logic        line_start;
  logic        line_in_new;
  logic        line_in_held;
  logic        line_in_current;
  logic [9:0]  count_next;
  logic [9:0]  line_base;
  logic [8:0]  line_number;
  logic        line_small;

  logic        analog_ok;
  logic [10:0] plane1_diff;
  logic [10:0] plane1_wrap;
  logic [10:0] plane1_row;
  logic        plane1_ok;
  logic [10:0] plane2_diff;
  logic [10:0] plane2_wrap;
  logic [10:0] plane2_row;
  logic        plane2_ok;

  logic       plane0_valid_q;
  logic [8:0] plane0_row_q;
  logic       plane1_valid_q;
  logic [8:0] plane1_row_q;
  logic       plane2_valid_q;
  logic [8:0] plane2_row_q;

  logic [SLOT_LATENCY-1:0]      strobe_delay;
  logic [SLOT_LATENCY-1:0][1:0] kind_delay;
  logic [SLOT_LATENCY-1:0][8:0] addr_delay;

  // line time start
  // A sync event early in a line time that the timer began is the late HSYNC of that
  // same line: it only restarts the timer, so a host at a pitch near LINE_TIMER does
  // not get two line times for one line.
  assign absorb        = sync_event & sequence_busy & timer_started;
  assign start_event   = (sync_event & ~absorb) | held | (line_event & line_full);
  assign start_wanted  = start_event | timer_expired;
  assign line_start    = start_wanted & ~sequence_busy & ~first_wait;

  // no line time begins between a pixel line's arrival and a few cycles after its first pixel
  assign first_wait = first_due | (first_settle != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_due    <= 1'b0;
      first_settle <= '0;
    end else begin
      if (line_event) begin
        first_due <= 1'b1;
      end else if (first_pixel) begin
        first_due <= 1'b0;
      end
      if (first_pixel) begin
        first_settle <= FIRST_SETTLE;
      end else if (first_settle != 2'd0) begin
        first_settle <= first_settle - 2'd1;
      end
    end
  end

  // line time of an arriving pixel line
  assign line_in_new     = line_event & line_start;
  assign line_in_held    = line_event & ~line_start & line_full;
  assign line_in_current = line_event & ~line_start & ~line_full;

  assign count_next  = (line_count == 10'h3FF) ? line_count : line_count + 10'd1;
  assign line_base   = line_in_current ? line_count : count_next;
  assign line_number = vsync_armed ? 9'd0 : line_base[8:0];
  assign line_small  = vsync_armed | (line_in_current ? (line_count < ROW_LIMIT) : (count_next < ROW_LIMIT));

  // sequence_busy and timer_expired hold sequence_count < 17 and timer + 1 >= line_timer
  // of the current values, computed a cycle ahead for a short line_start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_busy <= 1'b1;
      timer_expired <= 1'b0;
    end else if (line_start) begin
      sequence_busy <= 1'b1;
      timer_expired <= line_timer <= 11'd1;
    end else begin
      sequence_busy <= ({6'd0, sequence_count} + 11'd1) < LAST_BUSY;
      if (absorb) begin
        timer_expired <= line_timer <= 11'd1;
      end else begin
        timer_expired <= ({1'b0, timer} + 12'd2) >= {1'b0, line_timer};
      end
    end
  end

  // slot sequence position, apart from the timer that an absorbed event restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '1;
      timer_started  <= 1'b0;
    end else if (line_start) begin
      sequence_count <= '0;
      timer_started  <= ~sync_event & ~held & ~(line_event & line_full);
    end else if (sequence_count != 5'h1F) begin
      sequence_count <= sequence_count + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer      <= '0;
      line_count <= '0;
      line_full  <= 1'b0;
      held       <= 1'b0;
      held_full  <= 1'b0;
      held_row0  <= 1'b0;
    end else if (line_start) begin
      timer      <= '0;
      line_count <= (held_row0 || (line_in_new && vsync_armed)) ? 10'd0 : count_next;
      line_full  <= held_full | line_in_new;
      held       <= 1'b0;
      held_full  <= 1'b0;
      held_row0  <= 1'b0;
    end else begin
      if (absorb) begin
        timer <= '0;
      end else if (timer != 11'h7FF) begin
        timer <= timer + 11'd1;
      end
      if (line_in_current && vsync_armed) begin
        line_count <= '0;
      end
      if (line_in_current) begin
        line_full <= 1'b1;
      end
      // a timer expiry that only the first pixel's wait delays stays pending without a held start, so that
      // its line time still counts as begun by the timer
      if (start_event || (timer_expired && sequence_busy)) begin
        held <= 1'b1;
      end
      if (line_in_held) begin
        held_full <= 1'b1;
        held_row0 <= vsync_armed;
      end
    end
  end

  // frame length and row numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_armed    <= 1'b0;
      row0_seen      <= 1'b0;
      frame_valid    <= 1'b0;
      frame_lines    <= '0;
      line_row       <= '0;
      line_broadcast <= 1'b0;
      row_overflow   <= 1'b0;
    end else begin
      vsync_armed  <= vsync_event | (vsync_armed & ~line_event);
      row_overflow <= line_event & ~line_small;
      if (line_event) begin
        line_row       <= line_number;
        line_broadcast <= line_small;
      end
      if (line_event && vsync_armed) begin
        row0_seen <= 1'b1;
        if (row0_seen) begin
          frame_lines <= line_base;
          frame_valid <= 1'b1;
        end
      end
    end
  end

  // slot rows of the line time that ends
  assign analog_ok = line_full & (line_count < ROW_LIMIT) & row0_seen;

  assign plane1_diff = {1'b0, line_count} - {2'b00, plane_w1};
  assign plane1_wrap = plane1_diff + {1'b0, frame_lines};
  assign plane1_row  = plane1_diff[10] ? plane1_wrap : plane1_diff;
  assign plane1_ok   = row0_seen & (~plane1_diff[10] | frame_valid) & ~plane1_row[10]
                     & (plane1_row[9:0] < ROW_LIMIT);

  assign plane2_diff = {1'b0, line_count} - {2'b00, plane_w2};
  assign plane2_wrap = plane2_diff + {1'b0, frame_lines};
  assign plane2_row  = plane2_diff[10] ? plane2_wrap : plane2_diff;
  assign plane2_ok   = row0_seen & (~plane2_diff[10] | frame_valid) & ~plane2_row[10]
                     & (plane2_row[9:0] < ROW_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane0_valid_q <= 1'b0;
      plane0_row_q   <= '0;
      plane1_valid_q <= 1'b0;
      plane1_row_q   <= '0;
      plane2_valid_q <= 1'b0;
      plane2_row_q   <= '0;
    end else if (line_start) begin
      plane0_valid_q <= analog_ok;
      plane0_row_q   <= line_count[8:0];
      plane1_valid_q <= plane1_ok;
      plane1_row_q   <= plane1_row[8:0];
      plane2_valid_q <= plane2_ok;
      plane2_row_q   <= plane2_row[8:0];
    end
  end

  // slot command register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_kind  <= KIND_ANALOG;
      slot_row   <= '0;
      row_line   <= 1'b0;
    end else begin
      row_line <= line_start;
      if (line_start) begin
        slot_valid <= analog_ok;
        slot_kind  <= KIND_ANALOG;
        slot_row   <= line_count[8:0];
      end else if (sequence_count == LOAD_PLANE0) begin
        slot_valid <= plane0_valid_q;
        slot_kind  <= KIND_PLANE0;
        slot_row   <= plane0_row_q;
      end else if (sequence_count == LOAD_PLANE1) begin
        slot_valid <= plane1_valid_q;
        slot_kind  <= KIND_PLANE1;
        slot_row   <= plane1_row_q;
      end else if (sequence_count == LOAD_PLANE2) begin
        slot_valid <= plane2_valid_q;
        slot_kind  <= KIND_PLANE2;
        slot_row   <= plane2_row_q;
      end else begin
        slot_valid <= 1'b0;
      end
    end
  end

  // row port, aligned with the first column beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      kind_delay   <= '0;
      addr_delay   <= '0;
    end else begin
      strobe_delay <= {strobe_delay[SLOT_LATENCY-2:0], slot_valid};
      kind_delay   <= {kind_delay[SLOT_LATENCY-2:0], slot_kind};
      addr_delay   <= {addr_delay[SLOT_LATENCY-2:0], slot_row};
    end
  end

  assign row_strobe = strobe_delay[SLOT_LATENCY-1];
  assign row_kind   = kind_delay[SLOT_LATENCY-1];
  assign row_addr   = addr_delay[SLOT_LATENCY-1];

endmodule
