module apb_regs
  import pyrenees_pkg::*;
  import register_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  // address bits 1:0 and write bytes 3:2 are not used by any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  input  logic [3:0]               apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     rst_core_n,
  input  logic                     phy_in_reset,
  input  logic [1:0]               table_state,
  input  logic [EVENTS-1:0]        event_flag,
  output logic [EVENTS-1:0]        event_ack,

  output logic                     request_start,
  output logic [REQUEST_BITS-1:0]  request_bundle,
  input  logic                     request_idle,
  input  logic                     request_done,
  input  logic [RESPONSE_BITS-1:0] request_data
);

  localparam logic [2:0] RESEND_LAST = 3'd4;

  // synchronizers
  logic              core_running;
  logic              core_in_reset;
  logic              phy_reset_seen;
  logic [1:0]        state_seen;
  logic [EVENTS-1:0] flag_seen;

  sync_2ff u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  sync_2ff u_phy_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (phy_in_reset),
    .q     (phy_reset_seen)
  );

  // gray coded, so a sample taken during a change is the old or the new state
  sync_2ff #(.WIDTH(2)) u_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_state),
    .q     (state_seen)
  );

  sync_2ff #(.WIDTH(EVENTS)) u_flag_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_flag),
    .q     (flag_seen)
  );

  assign core_in_reset = ~core_running;

  // a short core reset that clears the handshake but escapes the synchronizer
  // leaves it idle without an answer, and counts as a core reset
  logic handshake_lost;
  logic core_lost;

  // master copies of the core registers and the table state
  logic [10:0]       line_timer;
  logic [8:0]        plane_w1;
  logic [8:0]        plane_w2;
  logic [1:0]        dsi_vc;
  logic [5:0]        pixel_type;
  logic [1:0]        table_master;
  logic              table_locked;
  logic              swap_pending;
  logic [1:0]        table_next;
  logic [EVENTS-1:0] sticky;

  assign swap_pending = table_master[1] ^ table_master[0];
  assign table_next   = {~table_master[1], table_master[0]};

  // start-up and resend state
  logic [1:0] init_count;
  logic       init_done;
  logic       resend_needed;
  logic       resend_started;
  logic [2:0] resend_step;
  logic       resend_go;
  logic [REQUEST_BITS-1:0] resend_bundle;

  // transfer state
  logic                    transfer_wait;
  logic                    transfer_started;
  logic [REQUEST_BITS-1:0] transfer_bundle;
  logic                    transfer_read;
  logic                    transfer_go;

  // address decode
  logic        accept;
  logic [9:0]  word;
  logic        lut_access;
  logic        reg_access;
  logic [31:0] current;
  logic [15:0] merged;
  logic        core_side;
  logic        handshake;
  logic [3:0]  handshake_op;
  logic        immediate_error;
  logic [31:0] immediate_data;
  logic [31:0] status_word;
  logic [EVENTS-1:0] status_clear;

  assign word       = apb_paddr[11:2];
  assign lut_access = apb_paddr[11:10] == 2'b01;
  assign reg_access = apb_paddr[11:5] == 7'd0;
  assign accept     = apb_psel & ~transfer_wait & ~apb_pready & init_done;

  assign status_word = {16'b0, sticky, 4'b0, phy_reset_seen, core_in_reset,
                        table_master[1], swap_pending};

  always_comb begin
    current = 32'b0;
    if (reg_access) begin
      case (word)
        WORD_ID:          current = ID_VALUE;
        WORD_STATUS:      current = status_word;
        WORD_LINE_TIMER:  current = {21'b0, line_timer};
        WORD_PLANE_W1:    current = {23'b0, plane_w1};
        WORD_PLANE_W2:    current = {23'b0, plane_w2};
        WORD_DSI_CONFIG:  current = {18'b0, pixel_type, 6'b0, dsi_vc};
        default:          current = 32'b0;
      endcase
    end
  end

  // every writable field lies in bits 15:0
  assign merged = {apb_pstrb[1] ? apb_pwdata[15:8]  : current[15:8],
                   apb_pstrb[0] ? apb_pwdata[7:0]   : current[7:0]};

  // classify an access: answered at once, or sent to the core
  always_comb begin
    core_side       = 1'b0;
    handshake       = 1'b0;
    handshake_op    = OP_LINE_TIMER;
    immediate_error = 1'b0;
    immediate_data  = 32'b0;
    if (lut_access) begin
      core_side    = 1'b1;
      handshake_op = apb_pwrite ? OP_LUT_WRITE : OP_LUT_READ;
      if (apb_pwrite && (swap_pending || apb_pstrb[1:0] != 2'b11)) begin
        immediate_error = 1'b1;
      end else begin
        handshake = 1'b1;
      end
    end else if (reg_access) begin
      case (word)
        WORD_ID, WORD_STATUS: begin
          immediate_data = apb_pwrite ? 32'b0 : current;
        end
        WORD_CONTROL: begin
          // a swap request while one is pending has no further effect
          if (apb_pwrite && apb_pstrb[0] && apb_pwdata[0]) begin
            core_side    = 1'b1;
            handshake    = ~swap_pending;
            handshake_op = OP_SWAP;
          end
        end
        WORD_LINE_TIMER, WORD_PLANE_W1, WORD_PLANE_W2, WORD_DSI_CONFIG: begin
          core_side      = 1'b1;
          handshake      = apb_pwrite;
          handshake_op   = 4'(word - WORD_LINE_TIMER);
          immediate_data = apb_pwrite ? 32'b0 : current;
        end
        WORD_FRAME_LINES: begin
          core_side    = 1'b1;
          handshake    = ~apb_pwrite;
          handshake_op = OP_FRAME_LINES;
        end
        default: begin
          immediate_error = 1'b1;
        end
      endcase
    end else begin
      immediate_error = 1'b1;
    end
  end

  assign status_clear = (accept && reg_access && word == WORD_STATUS && apb_pwrite && apb_pstrb[1])
                      ? apb_pwdata[15:8] : '0;

  // resend of every core register after a core reset or an apb reset
  always_comb begin
    case (resend_step)
      3'd0:    resend_bundle = {OP_LINE_TIMER, 8'd0, 5'd0, line_timer};
      3'd1:    resend_bundle = {OP_PLANE_W1, 8'd0, 7'd0, plane_w1};
      3'd2:    resend_bundle = {OP_PLANE_W2, 8'd0, 7'd0, plane_w2};
      3'd3:    resend_bundle = {OP_DSI_CONFIG, 8'd0, 2'd0, pixel_type, 6'd0, dsi_vc};
      default: resend_bundle = {OP_RESUME, 8'd0, 14'd0, table_master};
    endcase
  end

  assign resend_go   = resend_needed & ~resend_started & init_done & ~core_in_reset
                     & ~transfer_started & request_idle;
  assign transfer_go = transfer_wait & ~transfer_started & ~resend_needed & ~core_in_reset
                     & request_idle;

  assign handshake_lost = (transfer_started | resend_started) & request_idle & ~request_done;
  assign core_lost      = core_in_reset | handshake_lost;

  assign request_start  = resend_go | transfer_go;
  assign request_bundle = resend_go ? resend_bundle : transfer_bundle;

  // start-up after an apb reset: the table state comes from the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 2'd1;
      init_done  <= init_count == 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_master <= 2'b00;
      table_locked <= 1'b0;
    end else if (!init_done) begin
      if (init_count == 2'd3) begin
        table_master <= core_in_reset ? 2'b00 : state_seen;
        table_locked <= ~core_in_reset;
      end
    end else if (core_lost) begin
      table_locked <= 1'b0;
    end else if (transfer_started && request_done && transfer_bundle[27:24] == OP_SWAP) begin
      table_master[0] <= ~table_master[0];
    end else if (table_locked) begin
      if (swap_pending && state_seen == table_next) begin
        table_master[1] <= ~table_master[1];
      end
    end else if (!resend_needed && state_seen == table_master) begin
      table_locked <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_needed  <= 1'b1;
      resend_started <= 1'b0;
      resend_step    <= '0;
    end else if (core_lost) begin
      resend_needed  <= 1'b1;
      resend_started <= 1'b0;
      resend_step    <= '0;
    end else if (resend_go) begin
      resend_started <= 1'b1;
    end else if (resend_started && request_done) begin
      resend_started <= 1'b0;
      if (resend_step == RESEND_LAST) begin
        resend_needed <= 1'b0;
        resend_step   <= '0;
      end else begin
        resend_step <= resend_step + 3'd1;
      end
    end
  end

  // apb transfers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready       <= 1'b0;
      apb_pslverr      <= 1'b0;
      apb_prdata       <= '0;
      transfer_wait    <= 1'b0;
      transfer_started <= 1'b0;
      transfer_bundle  <= '0;
      transfer_read    <= 1'b0;
      line_timer       <= 11'(LINE_TIMER_RESET);
      plane_w1         <= 9'(PLANE_W1_RESET);
      plane_w2         <= 9'(PLANE_W2_RESET);
      dsi_vc           <= DSI_VC_RESET;
      pixel_type       <= DSI_PIXEL_TYPE_RESET;
    end else begin
      if (apb_psel && apb_penable && apb_pready) begin
        apb_pready <= 1'b0;
      end

      if (accept) begin
        apb_prdata  <= '0;
        apb_pslverr <= 1'b0;
        if (immediate_error || (core_side && core_in_reset)) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (handshake) begin
          transfer_wait   <= 1'b1;
          transfer_read   <= ~apb_pwrite;
          transfer_bundle <= {handshake_op, apb_paddr[9:2], merged};
        end else begin
          apb_pready <= 1'b1;
          apb_prdata <= immediate_data;
        end
      end

      // an open handshake is dropped by a core reset and the transfer fails
      if (transfer_wait) begin
        if (core_lost) begin
          transfer_wait    <= 1'b0;
          transfer_started <= 1'b0;
          apb_pready       <= 1'b1;
          apb_pslverr      <= 1'b1;
        end else if (transfer_go) begin
          transfer_started <= 1'b1;
        end else if (transfer_started && request_done) begin
          transfer_wait    <= 1'b0;
          transfer_started <= 1'b0;
          apb_pready       <= 1'b1;
          if (transfer_read) begin
            apb_prdata <= {16'b0, request_data};
          end
          case (transfer_bundle[27:24])
            OP_LINE_TIMER: line_timer <= transfer_bundle[10:0];
            OP_PLANE_W1:   plane_w1   <= transfer_bundle[8:0];
            OP_PLANE_W2:   plane_w2   <= transfer_bundle[8:0];
            OP_DSI_CONFIG: begin
              dsi_vc     <= transfer_bundle[1:0];
              pixel_type <= transfer_bundle[13:8];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // sticky status bits, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky    <= '0;
      event_ack <= '0;
    end else begin
      sticky    <= (sticky & ~status_clear) | (flag_seen & ~event_ack);
      event_ack <= flag_seen;
    end
  end

endmodule
