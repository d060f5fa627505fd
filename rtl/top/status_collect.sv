module status_collect
  import register_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ecc_corrected,
  input  logic              ecc_error,
  input  logic              checksum,
  input  logic              length,
  input  logic              truncated,
  input  logic              row_overflow,
  input  logic [3:0]        entry_overrun,
  input  logic [3:0]        slot_miss,

  output logic [EVENTS-1:0] flag,
  input  logic [EVENTS-1:0] flag_ack
);

  logic [3:0]        entry_overrun_q;
  logic [3:0]        slot_miss_q;
  logic [EVENTS-1:0] events;
  logic [EVENTS-1:0] missed;
  logic [EVENTS-1:0] ack_seen;

  sync_2ff #(.WIDTH(EVENTS)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flag_ack),
    .q     (ack_seen)
  );

  // partition pulses registered after their long wires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_overrun_q <= '0;
      slot_miss_q     <= '0;
    end else begin
      entry_overrun_q <= entry_overrun;
      slot_miss_q     <= slot_miss;
    end
  end

  assign events[EVENT_ECC_CORRECTED] = ecc_corrected;
  assign events[EVENT_ECC_ERROR]     = ecc_error;
  assign events[EVENT_CHECKSUM]      = checksum;
  assign events[EVENT_LENGTH]        = length;
  assign events[EVENT_TRUNCATED]     = truncated;
  assign events[EVENT_ROW_OVERFLOW]  = row_overflow;
  assign events[EVENT_ENTRY_OVERRUN] = |entry_overrun_q;
  assign events[EVENT_SLOT_MISS]     = |slot_miss_q;

  // four-phase flag per event: the flag stays up until acknowledged and
  // rises again only after the acknowledge has fallen, events in between
  // are kept in missed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag   <= '0;
      missed <= '0;
    end else begin
      flag   <= ~ack_seen & (flag | events | missed);
      missed <= ack_seen & (missed | events);
    end
  end

endmodule
