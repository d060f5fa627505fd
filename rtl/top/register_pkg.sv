package register_pkg;

  // register offsets, word index of the byte address
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CONTROL     = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_LINE_TIMER  = 10'h003;
  localparam logic [9:0] WORD_PLANE_W1    = 10'h004;
  localparam logic [9:0] WORD_PLANE_W2    = 10'h005;
  localparam logic [9:0] WORD_DSI_CONFIG  = 10'h006;
  localparam logic [9:0] WORD_FRAME_LINES = 10'h007;

  // fixed code in bits 31:8, release revision in bits 7:0
  localparam logic [31:0] ID_VALUE = 32'h5459_4E05;

  localparam logic [1:0] DSI_VC_RESET         = 2'd0;
  localparam logic [5:0] DSI_PIXEL_TYPE_RESET = 6'h3E;

  // requests from the register side to the core, the first four in the
  // order of the core registers
  localparam logic [3:0] OP_LINE_TIMER  = 4'd0;
  localparam logic [3:0] OP_PLANE_W1    = 4'd1;
  localparam logic [3:0] OP_PLANE_W2    = 4'd2;
  localparam logic [3:0] OP_DSI_CONFIG  = 4'd3;
  localparam logic [3:0] OP_RESUME      = 4'd4;
  localparam logic [3:0] OP_SWAP        = 4'd5;
  localparam logic [3:0] OP_LUT_WRITE   = 4'd6;
  localparam logic [3:0] OP_LUT_READ    = 4'd7;
  localparam logic [3:0] OP_FRAME_LINES = 4'd8;

  localparam int REQUEST_BITS = 28;
  localparam int RESPONSE_BITS = 16;

  // sticky status events, bit i of the vector is STATUS bit 8 + i
  localparam int EVENTS = 8;
  localparam int EVENT_ECC_CORRECTED = 0;
  localparam int EVENT_ECC_ERROR     = 1;
  localparam int EVENT_CHECKSUM      = 2;
  localparam int EVENT_LENGTH        = 3;
  localparam int EVENT_TRUNCATED     = 4;
  localparam int EVENT_ROW_OVERFLOW  = 5;
  localparam int EVENT_ENTRY_OVERRUN = 6;
  localparam int EVENT_SLOT_MISS     = 7;

endpackage
