diff -ru a/rtl/dlr_beacon.sv b/rtl/dlr_beacon.sv
--- a/rtl/dlr_beacon.sv
+++ b/rtl/dlr_beacon.sv
@@ -11,6 +11,7 @@
   input  logic        ring_normal,
   input  logic [8:0]  interval_us,
   input  logic [15:0] timeout_us,
+  input  logic [7:0]  precedence,
 
   output logic [31:0] out_data,
   output logic        out_last,
@@ -39,7 +40,7 @@
       4'd3:    next_word = 32'h80E1_0201;
       4'd4:    next_word = {8'h01, SOURCE_PORT, 16'h0000};
       4'd5:    next_word = {16'h0000, held_sequence[31:16]};
-      4'd6:    next_word = {held_sequence[15:0], held_state, 8'h00};
+      4'd6:    next_word = {held_sequence[15:0], held_state, precedence};
       4'd7:    next_word = {23'd0, interval_us};
       4'd8:    next_word = {16'd0, timeout_us};
       default: next_word = 32'd0;
diff -ru a/rtl/dlr_engine.sv b/rtl/dlr_engine.sv
--- a/rtl/dlr_engine.sv
+++ b/rtl/dlr_engine.sv
@@ -7,6 +7,7 @@
   input  logic        cfg_supervisor_en,
   input  logic [8:0]  cfg_interval_us,
   input  logic [15:0] cfg_timeout_us,
+  input  logic [7:0]  cfg_precedence,
 
   input  logic [1:0]  beacon_rx,
 
@@ -93,6 +94,7 @@
     .ring_normal (ring_state),
     .interval_us (cfg_interval_us),
     .timeout_us  (cfg_timeout_us),
+    .precedence  (cfg_precedence),
     .out_data    (bcn0_data),
     .out_last    (bcn0_last),
     .out_valid   (bcn0_valid),
@@ -108,6 +110,7 @@
     .ring_normal (ring_state),
     .interval_us (cfg_interval_us),
     .timeout_us  (cfg_timeout_us),
+    .precedence  (cfg_precedence),
     .out_data    (bcn1_data),
     .out_last    (bcn1_last),
     .out_valid   (bcn1_valid),
diff -ru a/rtl/ovar_dlr.sv b/rtl/ovar_dlr.sv
--- a/rtl/ovar_dlr.sv
+++ b/rtl/ovar_dlr.sv
@@ -94,6 +94,7 @@
   logic [8:0]  cfg_interval_us;
   logic [15:0] cfg_timeout_us;
   logic [7:0]  cfg_age_limit;
+  logic [7:0]  cfg_precedence;
   logic        ring_state;
   logic [1:0]  blocked;
   logic        flush_start;
@@ -799,6 +800,7 @@
     .cfg_supervisor_en (cfg_supervisor_en),
     .cfg_interval_us   (cfg_interval_us),
     .cfg_timeout_us    (cfg_timeout_us),
+    .cfg_precedence    (cfg_precedence),
     .beacon_rx         (beacon_rx),
     .bcn0_data         (bcn0_up_data),
     .bcn0_keep         (bcn0_up_keep),
@@ -993,6 +995,7 @@
     .cfg_interval_us   (cfg_interval_us),
     .cfg_timeout_us    (cfg_timeout_us),
     .cfg_age_limit     (cfg_age_limit),
+    .cfg_precedence    (cfg_precedence),
     .tbl_req_valid     (tbl_req_valid),
     .tbl_req_write     (tbl_req_write),
     .tbl_req_target    (tbl_req_target),
diff -ru a/rtl/reg_node.sv b/rtl/reg_node.sv
--- a/rtl/reg_node.sv
+++ b/rtl/reg_node.sv
@@ -22,6 +22,7 @@
   output logic [8:0]  cfg_interval_us,
   output logic [15:0] cfg_timeout_us,
   output logic [7:0]  cfg_age_limit,
+  output logic [7:0]  cfg_precedence,
 
   output logic        tbl_req_valid,
   output logic        tbl_req_write,
@@ -56,6 +57,7 @@
   logic [8:0]  held_interval;
   logic [15:0] held_timeout;
   logic [7:0]  held_age;
+  logic [7:0]  held_precedence;
   logic        cfg_toggle;
   logic        mbx_write;
   logic [1:0]  mbx_target;
@@ -82,6 +84,7 @@
     .held_interval (held_interval),
     .held_timeout  (held_timeout),
     .held_age      (held_age),
+    .held_precedence (held_precedence),
     .cfg_toggle    (cfg_toggle),
     .mbx_write     (mbx_write),
     .mbx_target    (mbx_target),
@@ -104,6 +107,7 @@
     .held_interval     (held_interval),
     .held_timeout      (held_timeout),
     .held_age          (held_age),
+    .held_precedence   (held_precedence),
     .cfg_toggle        (cfg_toggle),
     .mbx_write         (mbx_write),
     .mbx_target        (mbx_target),
@@ -122,6 +126,7 @@
     .cfg_interval_us   (cfg_interval_us),
     .cfg_timeout_us    (cfg_timeout_us),
     .cfg_age_limit     (cfg_age_limit),
+    .cfg_precedence    (cfg_precedence),
     .tbl_req_valid     (tbl_req_valid),
     .tbl_req_write     (tbl_req_write),
     .tbl_req_target    (tbl_req_target),
diff -ru a/rtl/reg_node_core.sv b/rtl/reg_node_core.sv
--- a/rtl/reg_node_core.sv
+++ b/rtl/reg_node_core.sv
@@ -8,6 +8,7 @@
   input  logic [8:0]  held_interval,
   input  logic [15:0] held_timeout,
   input  logic [7:0]  held_age,
+  input  logic [7:0]  held_precedence,
   input  logic        cfg_toggle,
 
   input  logic        mbx_write,
@@ -29,6 +30,7 @@
   output logic [8:0]  cfg_interval_us,
   output logic [15:0] cfg_timeout_us,
   output logic [7:0]  cfg_age_limit,
+  output logic [7:0]  cfg_precedence,
 
   output logic        tbl_req_valid,
   output logic        tbl_req_write,
@@ -115,6 +117,7 @@
       cfg_interval_us <= 9'd400;
       cfg_timeout_us <= 16'd1960;
       cfg_age_limit <= 8'd20;
+      cfg_precedence <= 8'd0;
     end else if (!live) begin
       cfg_seen <= cfg_delayed;
     end else if (cfg_delayed != cfg_seen) begin
@@ -126,6 +129,7 @@
       cfg_interval_us <= held_interval;
       cfg_timeout_us <= held_timeout;
       cfg_age_limit <= held_age;
+      cfg_precedence <= held_precedence;
     end
   end
 
diff -ru a/rtl/reg_node_ring.sv b/rtl/reg_node_ring.sv
--- a/rtl/reg_node_ring.sv
+++ b/rtl/reg_node_ring.sv
@@ -16,6 +16,7 @@
   output logic [8:0]  held_interval,
   output logic [15:0] held_timeout,
   output logic [7:0]  held_age,
+  output logic [7:0]  held_precedence,
   output logic        cfg_toggle,
 
   output logic        mbx_write,
@@ -38,6 +39,7 @@
   localparam logic [7:0] ADDR_INTERVAL = 8'h04;
   localparam logic [7:0] ADDR_TIMEOUT  = 8'h05;
   localparam logic [7:0] ADDR_AGE      = 8'h06;
+  localparam logic [7:0] ADDR_PRECEDENCE = 8'h07;
   localparam logic [7:0] ADDR_MBX_CMD  = 8'h10;
   localparam logic [7:0] ADDR_MBX_ADDR = 8'h11;
   localparam logic [7:0] ADDR_WDATA_HI = 8'h12;
@@ -167,7 +169,7 @@
   assign mbx_done = mbx_busy && core_alive_sync && (ack_delayed == req_toggle);
   assign mbx_abort = mbx_busy && !core_alive_sync;
   assign core_waiting = !core_alive_sync || (!mbx_busy && !core_ready);
-  assign config_write = write_commit && (reg_addr >= ADDR_CONTROL) && (reg_addr <= ADDR_AGE);
+  assign config_write = write_commit && (reg_addr >= ADDR_CONTROL) && (reg_addr <= ADDR_PRECEDENCE);
 
   always_ff @(posedge reg_clk or negedge reg_reset_n) begin
     if (!reg_reset_n) begin
@@ -229,6 +231,7 @@
       held_interval <= 9'd400;
       held_timeout <= 16'd1960;
       held_age <= 8'd20;
+      held_precedence <= 8'd0;
       mbx_write <= 1'b0;
       mbx_target <= 2'd0;
       mbx_addr <= '0;
@@ -243,6 +246,7 @@
           ADDR_INTERVAL: held_interval <= packet_data[8:0];
           ADDR_TIMEOUT:  held_timeout <= packet_data[15:0];
           ADDR_AGE:      held_age <= packet_data[7:0];
+          ADDR_PRECEDENCE: held_precedence <= packet_data[7:0];
           default:       ;
         endcase
       end
@@ -275,6 +279,7 @@
       ADDR_INTERVAL: read_value = {23'd0, held_interval};
       ADDR_TIMEOUT:  read_value = {16'd0, held_timeout};
       ADDR_AGE:      read_value = {24'd0, held_age};
+      ADDR_PRECEDENCE: read_value = {24'd0, held_precedence};
       ADDR_MBX_CMD:  read_value = {26'd0, mbx_target, 3'd0, mbx_write};
       ADDR_MBX_ADDR: read_value = {24'd0, mbx_addr};
       ADDR_WDATA_HI: read_value = mbx_wdata[63:32];
