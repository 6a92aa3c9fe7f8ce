--- a/tb/ovar_dlr_tb.sv
+++ b/tb/ovar_dlr_tb.sv
@@ -1106,8 +1106,12 @@
     model.supervisor_enable = 1'b0;
     model.filter_enable = 1'b0;
     model.producer_enable = 1'b0;
+    model.precedence_write_start(8'h00, core_cycle);
     #(length_ns);
     reg_rst_n = 1'b1;
+
+    // Beacons stop once the core has the reset configuration, well within 200 cycles of the release
+    model.precedence_write_end(core_cycle + 200);
   endtask
 
   task automatic start_feeding();
@@ -1302,9 +1306,103 @@
       if (model.beacon_shortest[p] < interval_us * 400 / 3 - 400 || model.beacon_longest[p] > interval_us * 400 / 3 + 400)
         report_error($sformatf("%s beacons %0d to %0d cycles apart for %0d us", source_name(p),
                                model.beacon_shortest[p], model.beacon_longest[p], interval_us));
+    dlr_precedence(interval_us, timeout_us);
     finish_test();
   endtask
 
+  // SUPERVISOR PRECEDENCE
+  // Register 0x07 alone, with the model told when the write may reach the core
+  task automatic write_precedence(logic [31:0] value);
+    model.precedence_write_start(value[7:0], core_cycle);
+    regs.write(REG_SUPERVISOR_PRECEDENCE, value);
+    model.precedence_write_end(core_cycle);
+  endtask
+
+  // The register side holds the value, and both ports' next beacons carry it
+  task automatic expect_precedence(logic [7:0] value, string when);
+    logic [31:0] held;
+    regs.read(REG_SUPERVISOR_PRECEDENCE, held);
+    if (held != {24'h0, value})
+      report_error($sformatf("SUPERVISOR_PRECEDENCE reads %08h %s, expected %02h", held, when, value));
+    wait_beacons(1, 16000);
+    for (int p = 0; p < 2; p++)
+      if (model.beacon_precedence[p] != value)
+        report_error($sformatf("%s beacon %0d carries precedence %02h %s, expected %02h", source_name(p),
+                               model.beacon_sequence[p], model.beacon_precedence[p], when, value));
+  endtask
+
+  // Ring port 1 is held by a longest DLR frame from ring port 0 when beacon N starts, so ring port 0 sends N
+  // before the write and ring port 1 builds its word 6 after it
+  task automatic precedence_behind_frame(int interval_us, logic [7:0] old_byte, logic [7:0] new_byte);
+    frame_t frame = ether_frame(48'h01_21_6C_00_00_02, station(95), ETHERTYPE_DLR, MAX_FRAME_WORDS, 4, 1'b0,
+                                32'h0201_0700);
+    longint next_beacon;
+    longint written;
+    longint seen;
+    logic [31:0] sequence_id;
+    logic [7:0] port0_byte;
+
+    next_beacon = model.beacon_cycle[PORT_RING0] + longint'(real'(interval_us) * 400.0 / 3.0);
+    while (next_beacon - 100 <= core_cycle)
+      next_beacon += longint'(real'(interval_us) * 400.0 / 3.0);
+    while (core_cycle < next_beacon - 100)
+      @(posedge core_clk);
+    push_frame(PORT_RING0, frame);
+    seen = model.beacons_seen[PORT_RING0];
+    while (model.beacons_seen[PORT_RING0] == seen && core_cycle < next_beacon + 400)
+      @(posedge core_clk);
+    sequence_id = model.beacon_sequence[PORT_RING0];
+    port0_byte = model.beacon_precedence[PORT_RING0];
+    if (model.beacon_sequence[PORT_RING1] == sequence_id)
+      report_error($sformatf("ring port 1 sent beacon %0d before the write, so no long frame held it", sequence_id));
+
+    write_precedence({24'h0, new_byte});
+    written = core_cycle;
+    while (model.beacon_sequence[PORT_RING1] != sequence_id && core_cycle < written + 2000)
+      @(posedge core_clk);
+    if (model.beacon_sequence[PORT_RING1] != sequence_id || model.beacon_cycle[PORT_RING1] <= written)
+      report_error($sformatf("ring port 1 sent beacon %0d at cycle %0d, not after the write that ended at cycle %0d",
+                             sequence_id, model.beacon_cycle[PORT_RING1], written));
+    if (model.precedence_loose != sequence_id)
+      report_error($sformatf("beacon %0d was not under way at the write", sequence_id));
+    if (port0_byte != old_byte || model.beacon_precedence[PORT_RING1] != new_byte)
+      report_error($sformatf("beacon %0d carries precedence %02h on ring port 0 and %02h on ring port 1, expected %02h and %02h",
+                             sequence_id, port0_byte, model.beacon_precedence[PORT_RING1], old_byte, new_byte));
+  endtask
+
+  task automatic dlr_precedence(int interval_us, int timeout_us);
+    logic [31:0] sequence_id[2];
+
+    // a write of the register alone, far from any beacon: the next sequence ID carries it on both ports
+    while (core_cycle < model.beacon_cycle[PORT_RING0] + 1000)
+      @(posedge core_clk);
+    sequence_id = model.beacon_sequence;
+    write_precedence(32'hFFFF_FFA5);
+    expect_precedence(8'hA5, "after a write of the register alone");
+    for (int p = 0; p < 2; p++)
+      if (model.beacon_sequence[p] != sequence_id[p] + 1)
+        report_error($sformatf("%s beacon %0d is the first checked after beacon %0d", source_name(p),
+                               model.beacon_sequence[p], sequence_id[p]));
+    if (model.precedence_loose >= 0)
+      report_error($sformatf("beacon %0d was under way at a write between two beacons", model.precedence_loose));
+
+    precedence_behind_frame(interval_us, 8'hA5, 8'h5A);
+    expect_precedence(8'h5A, "from the sequence ID after the held beacon");
+
+    // core reset alone: the core takes the value again with the rest of the configuration
+    core_reset_pulse(CORE_RESET_MIN_NS);
+    wait_app_abort();
+    discard_first_frames();
+    expect_precedence(8'h5A, "after a core reset");
+
+    // register reset alone: 0x07 clears, and the core takes the reset configuration
+    reg_reset_pulse(REG_RESET_MIN_NS);
+    wait_reg(6);
+    write_config(32'h1, interval_us, timeout_us);
+    expect_precedence(8'h00, "after a register reset");
+    drain(3000);
+  endtask
+
   // STALLED EGRESS
   task automatic test_stall();
     logic [47:0] west = station(71);
@@ -1573,14 +1671,15 @@
 
   // MAILBOX AND REGISTERS
   task automatic check_registers();
-    logic [7:0] addresses[11] = '{REG_CONTROL, REG_MAC_HI, REG_MAC_LO, REG_BEACON_INTERVAL, REG_BEACON_TIMEOUT,
-                                  REG_AGE_LIMIT, REG_MBX_ADDR, REG_MBX_WDATA_HI, REG_MBX_WDATA_LO, REG_MBX_CMD,
-                                  REG_ID};
-    logic [31:0] resets[11] = '{0, 0, 0, 400, 1960, 20, 0, 0, 0, 0, ID_VALUE};
-    logic [31:0] masks[10] = '{32'h7, 32'hFFFF, 32'hFFFF_FFFF, 32'h1FF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFFFF_FFFF,
-                               32'hFFFF_FFFF, 32'h31};
-    logic [31:0] patterns[10] = '{32'hFFFF_FFFA, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FEC8, 32'h1234_5678,
-                                  32'h8765_4321, 32'h0000_0000, 32'h0F0F_F0F0, 32'hF0F0_0F0F, 32'hFFFF_FFFE};
+    logic [7:0] addresses[12] = '{REG_CONTROL, REG_MAC_HI, REG_MAC_LO, REG_BEACON_INTERVAL, REG_BEACON_TIMEOUT,
+                                  REG_AGE_LIMIT, REG_SUPERVISOR_PRECEDENCE, REG_MBX_ADDR, REG_MBX_WDATA_HI,
+                                  REG_MBX_WDATA_LO, REG_MBX_CMD, REG_ID};
+    logic [31:0] resets[12] = '{0, 0, 0, 400, 1960, 20, 0, 0, 0, 0, 0, ID_VALUE};
+    logic [31:0] masks[11] = '{32'h7, 32'hFFFF, 32'hFFFF_FFFF, 32'h1FF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFF,
+                               32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h31};
+    logic [31:0] patterns[11] = '{32'hFFFF_FFFA, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FEC8, 32'h1234_5678,
+                                  32'h8765_4321, 32'hC3C3_C35A, 32'h0000_0000, 32'h0F0F_F0F0, 32'hF0F0_0F0F,
+                                  32'hFFFF_FFFE};
     logic [31:0] value;
     logic [31:0] previous;
     logic [31:0] read_data;
@@ -1589,7 +1688,7 @@
     bit answered;
     logic [7:0] packet[7];
     logic [7:0] answer[7];
-    logic [7:0] unknown[4] = '{8'h07, 8'h0F, 8'h17, 8'hFF};
+    logic [7:0] unknown[4] = '{8'h08, 8'h0F, 8'h17, 8'hFF};
 
     foreach (resets[i]) begin
       regs.read(addresses[i], value);
@@ -1597,7 +1696,10 @@
         report_error($sformatf("register %02h reads %08h after reset, expected %08h", addresses[i], value, resets[i]));
     end
     foreach (patterns[i]) begin
-      regs.write(addresses[i], patterns[i]);
+      if (addresses[i] == REG_SUPERVISOR_PRECEDENCE)
+        write_precedence(patterns[i]);
+      else
+        regs.write(addresses[i], patterns[i]);
       if (addresses[i] == REG_MBX_CMD)
         wait_reg(20);
       regs.read(addresses[i], value);
--- a/tb/ovar_dlr_tb_pkg.sv
+++ b/tb/ovar_dlr_tb_pkg.sv
@@ -76,6 +76,7 @@
   localparam logic [7:0] REG_BEACON_INTERVAL = 8'h04;
   localparam logic [7:0] REG_BEACON_TIMEOUT = 8'h05;
   localparam logic [7:0] REG_AGE_LIMIT = 8'h06;
+  localparam logic [7:0] REG_SUPERVISOR_PRECEDENCE = 8'h07;
   localparam logic [7:0] REG_MBX_CMD = 8'h10;
   localparam logic [7:0] REG_MBX_ADDR = 8'h11;
   localparam logic [7:0] REG_MBX_WDATA_HI = 8'h12;
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -642,9 +642,36 @@
   logic [31:0] beacon_sequence[2] = '{32'h0, 32'h0};
   bit beacon_sequence_known[2] = '{1'b0, 1'b0};
 
+  // SUPERVISOR PRECEDENCE
+  // Each beacon builder takes the core's value when it builds word 6. After a write, the one sequence ID under
+  // way may therefore carry the old value on one port and the new one on the other, and later IDs carry the new
+  // value on both.
+  logic [7:0] precedence = 8'h00;
+  logic [7:0] precedence_before = 8'h00;
+  longint precedence_start = -1;               // cycles in which a write may reach the core
+  longint precedence_end = -1;
+  longint precedence_loose = -1;               // the sequence ID that may carry either value
+  logic [7:0] beacon_precedence[2] = '{8'h00, 8'h00};
+
+  // A beacon sent on one port only is under way on the other
+  function automatic void precedence_write_start(logic [7:0] value, longint cycle);
+    precedence_before = precedence;
+    precedence = value;
+    precedence_start = cycle;
+    precedence_end = 64'h7FFF_FFFF_FFFF_FFFF;
+    precedence_loose = -1;
+    if (beacon_sequence_known[0] && beacon_sequence_known[1] && beacon_sequence[0] != beacon_sequence[1])
+      precedence_loose = beacon_sequence[0] > beacon_sequence[1] ? beacon_sequence[0] : beacon_sequence[1];
+  endfunction
+
+  function automatic void precedence_write_end(longint cycle);
+    precedence_end = cycle;
+  endfunction
+
   function automatic void beacon_layout(int port, frame_t frame, longint cycle);
     logic [31:0] sequence_id;
     logic [7:0] state;
+    logic [7:0] precedence_seen;
     logic [31:0] layout[15];
     if (frame.size() != 15 || word_keep(frame[14]) != 4'b1111 || word_error(frame[14])) begin
       fail($sformatf("%s egress: beacon of %0d words at cycle %0d", source_name(port), frame.size(), cycle));
@@ -652,9 +679,10 @@
     end
     sequence_id = {word_data(frame[5])[15:0], word_data(frame[6])[31:16]};
     state = word_data(frame[6])[15:8];
+    precedence_seen = word_data(frame[6])[7:0];
     layout = '{32'h0121_6C00, {16'h0001, own_mac[47:32]}, own_mac[31:0], 32'h80E1_0201,
                {8'h01, 8'(port + 1), 16'h0000}, {16'h0000, sequence_id[31:16]},
-               {sequence_id[15:0], state, 8'h00}, 32'(beacon_interval), 32'(beacon_timeout),
+               {sequence_id[15:0], state, precedence_seen}, 32'(beacon_interval), 32'(beacon_timeout),
                32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
     for (int w = 0; w < 15; w++)
       if (word_data(frame[w]) != layout[w]) begin
@@ -672,6 +700,14 @@
         && sequence_id != beacon_sequence[1 - port] + 1)
       fail($sformatf("%s egress: beacon sequence %0d while the other port sent %0d at cycle %0d", source_name(port),
                      sequence_id, beacon_sequence[1 - port], cycle));
+
+    // The first beacon that may have met a write names the loose sequence ID, if no port had named it yet
+    if (precedence_start >= 0 && cycle <= precedence_end && precedence_loose < 0)
+      precedence_loose = sequence_id;
+    if (precedence_seen != precedence && !(precedence_seen == precedence_before && precedence_loose == sequence_id))
+      fail($sformatf("%s egress: beacon %0d carries precedence %02h, expected %02h at cycle %0d", source_name(port),
+                     sequence_id, precedence_seen, precedence, cycle));
+    beacon_precedence[port] = precedence_seen;
     beacon_sequence[port] = sequence_id;
     beacon_sequence_known[port] = 1'b1;
   endfunction
@@ -832,6 +868,8 @@
       abort_required[p] = 1'b1;
     end
     blocked = 2'b00;
+    precedence_start = -1;
+    precedence_loose = -1;
     for (int i = 0; i < 64; i++) begin
       connection_valid[i] = 1'b0;
       frame_port[i] = -1;
