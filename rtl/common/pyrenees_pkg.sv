package pyrenees_pkg;

  // panel and partition geometry
  localparam int COLUMNS = 640;
  localparam int ROWS = 480;
  localparam int PARTITIONS = 4;
  localparam int PARTITION_COLUMNS = 160;

  // analog row entries in each partition
  localparam int ANALOG_ROWS = 2;

  // frame buffer words
  localparam int WORDS_PER_ROW = 8;
  localparam int BANKS = 4;
  localparam int BANK_WORDS = 1024;
  localparam int BANK_ADDR_BITS = 10;

  // column bus
  localparam int BEAT_BITS = 128;
  localparam int ANALOG_BEATS = 9;
  localparam int PLANE_BEATS = 2;

  // slot command to first column beat, in clk_core cycles
  localparam int SLOT_LATENCY = 5;

  // slot issue offsets inside a line time
  localparam int SLOT_OFFSET_ANALOG = 0;
  localparam int SLOT_OFFSET_PLANE0 = 9;
  localparam int SLOT_OFFSET_PLANE1 = 12;
  localparam int SLOT_OFFSET_PLANE2 = 15;
  localparam int SLOT_SEQUENCE_CYCLES = 18;

  // register reset values
  localparam int LINE_TIMER_RESET = 1736;
  localparam int PLANE_W1_RESET = 69;
  localparam int PLANE_W2_RESET = 206;

  // slot and beat kinds
  localparam logic [1:0] KIND_ANALOG = 2'd0;
  localparam logic [1:0] KIND_PLANE0 = 2'd1;
  localparam logic [1:0] KIND_PLANE1 = 2'd2;
  localparam logic [1:0] KIND_PLANE2 = 2'd3;

endpackage
