module column_monitor #(
  parameter int INDEX = 0
) (
  input logic         clk,
  input longint       cycle,
  input logic [127:0] data,
  input logic [3:0]   beat,
  input logic [1:0]   kind,
  input logic         valid,
  input logic         latch,
  input logic         enabled
);

  import tcon_model_pkg::*;

  observed_slot done[$];
  observed_slot current;
  int framing_errors;
  longint beats_seen;

  initial begin
    current = null;
    framing_errors = 0;
    beats_seen = 0;
  end

  function automatic void framing_error(string text);
    framing_errors++;
    if (framing_errors <= 10) $display("ERROR column bus %0d cycle %0d: %s", INDEX, cycle, text);
  endfunction

  // registered outputs are steady at the falling edge
  always @(negedge clk) begin
    if (enabled) begin
      if (latch === 1'b1 && valid !== 1'b1) framing_error("latch without valid");
      if (valid === 1'b1) begin
        beats_seen++;
        if (latch === 1'b1) begin
          if (current != null) framing_error($sformatf("slot cut after %0d beats", current.beats.size()));
          current = new();
          current.partition = INDEX;
          current.latch_cycle = cycle;
          current.kind = int'(kind);
          if (beat !== 4'd0) framing_error($sformatf("first beat has index %0d", beat));
        end else if (current == null) begin
          framing_error("beat without a latched slot");
        end else begin
          if (int'(beat) != current.beats.size()) framing_error($sformatf("beat index %0d after %0d beats", beat, current.beats.size()));
          if (int'(kind) != current.kind) framing_error("kind changed inside a slot");
        end
        if (current != null) begin
          current.beats.push_back(data);
          if (current.beats.size() == slot_beats(current.kind)) begin
            done.push_back(current);
            current = null;
          end
        end
      end else if (current != null) begin
        framing_error($sformatf("gap after %0d beats", current.beats.size()));
        current = null;
      end
    end else begin
      current = null;
    end
  end

endmodule
