--- a/tb/pyrenees_tcon_tb.sv
+++ b/tb/pyrenees_tcon_tb.sv
@@ -244,6 +244,22 @@
     check.finish_lines();
   end
 
+  // After a core reset and up to the first pixel line row_line goes on pulsing, but row_strobe and every column bus
+  // stay 0. row_addr and row_kind are not checked, since they follow each line time's slots without the strobe.
+  bit quiet_watch = 1'b0;
+  real quiet_end_ns;
+  int quiet_lines;
+
+  always @(negedge clk_core) begin
+    if (quiet_watch && $realtime < quiet_end_ns) begin
+      if (row_strobe !== 1'b0) fail($sformatf("row_strobe for row %0d before the first pixel line after a core reset", row_addr));
+      for (int p = 0; p < PARTITIONS; p++)
+        if ({col_valid[p], col_latch[p], col_kind[p], col_beat[p], col_data[p]} !== '0)
+          fail($sformatf("column bus %0d not 0 before the first pixel line after a core reset", p));
+      if (row_line === 1'b1) quiet_lines++;
+    end
+  end
+
   function automatic void collect_slots();
     while (u_monitor0.done.size() > 0) check.take_slot(u_monitor0.done.pop_front());
     while (u_monitor1.done.size() > 0) check.take_slot(u_monitor1.done.pop_front());
@@ -769,6 +785,7 @@
   // a core reset alone mid-frame keeps the swapped table and the widths, then every reset together
   task automatic test_core_reset();
     real next_ns;
+    longint spacing;
     watchdog_ns = 3.0e6;
     start_up();
     set_widths(5, 11);
@@ -791,16 +808,27 @@
         wait_until(next_ns + 8.0 * 720.0 * core_period + 3000.0);
         close_locked();
         hold_resets(1'b1, 1'b0, 1'b0, 400.0);
+        quiet_end_ns = 1.0e12;
+        quiet_lines = 0;
+        quiet_watch = 1'b1;
         model.forget_row(6);
         check.set_mode(MODE_LOOSE);
       end
     join
     #(3000.0);
     reg_check(ADDR_STATUS, 32'h2, 32'h7);
+
+    // with no host traffic the line timer goes on beginning line times
+    line_spacing(spacing, 2000);
+    if (spacing != longint'(LINE_TIMER_RESET))
+      fail($sformatf("after the core reset row_line pulses %0d cycles apart, LINE_TIMER is %0d", spacing, LINE_TIMER_RESET));
     wait_line_gap();
     check.lock_next_line($realtime);
     next_ns = $realtime;
+    quiet_end_ns = next_ns + 2.0 * 720.0 * core_period;
     send_frame(720, 2, 16, seed + 3, next_ns);
+    quiet_watch = 1'b0;
+    $display("row_line pulses after the core reset and before row 0: %0d", quiet_lines);
     send_frame(720, 2, 16, seed + 4, next_ns);
     close_frames(720, next_ns);
 
@@ -943,9 +971,12 @@
     finish_run();
   endtask
 
-  // a phy reset alone, inside a pixel line and at rest
+  // a phy reset alone, inside a pixel line, at rest and inside another channel's line
   task automatic test_phy_reset();
     real next_ns;
+    real start;
+    dsi_packet packets[$];
+    dsi_packet pixels;
     watchdog_ns = 3.0e6;
     start_up();
     set_widths(5, 11);
@@ -973,6 +1004,29 @@
     check_status();
     hold_resets(1'b0, 1'b1, 1'b0, 400.0);
     #(3000.0);
+
+    // a pixel line cut short before the next vsync start is not accepted, so truncated stays 0
+    wait_line_gap();
+    packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 6, 0)};
+    send_packets(packets, 4 + 4 + 300, 0);
+    #(8000.0);
+    check_status();
+
+    // a phy reset inside another channel's 640-byte packet: the read side completes it, and truncated stays 0
+    wait_line_gap();
+    start = $realtime;
+    pixels = pixel_packet(seed + 6, 1);
+    pixels.vc = 2'd1;
+    packets = {short_packet(DT_HSYNC_START), pixels};
+    fork
+      send_packets(packets, -1, 0);
+      begin
+        wait_until(start + 3000.0);
+        hold_resets(1'b0, 1'b1, 1'b0, 400.0);
+      end
+    join
+    #(8000.0);
+    check_status();
     wait_line_gap();
     check.lock_next_line($realtime);
     next_ns = $realtime;
@@ -1250,6 +1304,26 @@
     send_at(next_ns, pitch, packets, 4 + 4 + 300);
     packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 12)};
     send_at(next_ns, pitch, packets);
+    check_status();
+
+    // Bursts cut inside a blanking packet, another channel's pixel line and a pixel-type packet of 600 bytes carry
+    // no accepted line, so none sets truncated. The other channel's line is cut near its end, because the byte
+    // side pads it at the link rate and the padding must be over before STATUS is read.
+    filler.delete();
+    for (int i = 0; i < 100; i++) filler.push_back(pattern_level(seed, 7, i));
+    packets = {short_packet(DT_HSYNC_START), long_packet(DT_BLANKING, filler)};
+    send_at(next_ns, pitch, packets, 4 + 4 + 20);
+    check_status();
+    pixels = pixel_packet(seed + 2, 98);
+    pixels.vc = 2'd1;
+    packets = {short_packet(DT_HSYNC_START), pixels};
+    send_at(next_ns, pitch, packets, 4 + 4 + 560);
+    check_status();
+    filler.delete();
+    for (int i = 0; i < 600; i++) filler.push_back(pattern_level(seed, 8, i));
+    packets = {short_packet(DT_HSYNC_START), long_packet(check.reg_pixel_type, filler)};
+    send_at(next_ns, pitch, packets, 4 + 4 + 100);
+    check_status();
 
     // a second pixel line with no line start between
     packets = {short_packet(DT_HSYNC_START), pixel_packet(seed + 2, 13)};
--- a/tb/tcon_model_pkg.sv
+++ b/tb/tcon_model_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [11:0] ADDR_DSI_CONFIG = 12'h018;
   localparam logic [11:0] ADDR_FRAME_LINES = 12'h01C;
   localparam logic [11:0] ADDR_LUT = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h5459_4E01;
+  localparam logic [31:0] ID_VALUE = 32'h5459_4E02;
 
   // status bits
   localparam int STATUS_SWAP_PENDING = 0;
@@ -237,7 +237,6 @@
             pixels.levels[c] = arrived ? packet.payload[c] : 8'd0;
           end
           pixels.truncated = !packet_whole;
-          if (!packet_whole) result.status[STATUS_TRUNCATED] = 1'b1;
           if (packet_whole && packet.bad_checksum) result.status[STATUS_CHECKSUM_ERROR] = 1'b1;
           result.events.push_back(pixels);
         end
@@ -493,6 +492,9 @@
     function void pixels(const ref byte unsigned levels[COLUMNS], input bit truncated);
       row_record record;
       if (waiting_vsync) return;
+
+      // only an accepted line counts as cut short
+      if (truncated) status[STATUS_TRUNCATED] = 1'b1;
       if (pixel_in_line) line_start(1'b0);
       if (vsync_seen) begin
         if (row0_seen) frame_lines = line;
