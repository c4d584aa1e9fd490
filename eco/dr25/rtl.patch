diff -ruN a/rtl/ela_ring_bridge.sv b/rtl/ela_ring_bridge.sv
--- a/rtl/ela_ring_bridge.sv	2026-12-26 16:09:17.571931005 +0000
+++ b/rtl/ela_ring_bridge.sv	2026-12-26 16:09:17.574823700 +0000
@@ -1,6 +1,8 @@
 // Ring to register hub bridge
 
-module ela_ring_bridge (
+module ela_ring_bridge #(
+  parameter int PID_BITS = 6
+) (
   input  logic        clk_ring,
   input  logic        rst_ring,
   input  logic        rst_la_in_ring,
@@ -10,15 +12,16 @@
   input  logic        cmd_push_close,
   input  logic [15:0] cmd_push_addr,
   input  logic [15:0] cmd_push_wdata,
-  input  logic [1:0]  cmd_push_tag,
+  input  logic [PID_BITS-1:0] cmd_push_tag,
   output logic        cmd_room,
   output logic [3:0]  cmd_queued,
+  output logic [3:0]  cmd_taken,
 
   output logic        resp_valid,
   output logic [15:0] resp_rdata,
   output logic        resp_addr_error,
   output logic        resp_busy,
-  output logic [1:0]  resp_tag,
+  output logic [PID_BITS-1:0] resp_tag,
   input  logic        resp_pop,
 
   input  logic        clk_la,
@@ -36,10 +39,10 @@
 );
 
   localparam int CMD_DEPTH  = 8;
-  localparam int CMD_BITS   = 36;
+  localparam int CMD_BITS   = 34 + PID_BITS;
   localparam int HOLD_DEPTH = 8;
   localparam int RESP_DEPTH = 8;
-  localparam int RESP_BITS  = 20;
+  localparam int RESP_BITS  = 18 + PID_BITS;
 
   function automatic logic [3:0] to_gray(input logic [3:0] value);
     return value ^ (value >> 1);
@@ -82,7 +85,7 @@
   logic [RESP_BITS-1:0] resp_head;
 
   logic [CMD_BITS-1:0]  cmd_head;
-  logic [1:0]           head_tag;
+  logic [PID_BITS-1:0]  head_tag;
   logic                 head_write;
   logic                 head_close;
   logic [15:0]          head_addr;
@@ -96,12 +99,15 @@
 
   logic                 outstanding;
   logic                 outstanding_write;
-  logic [1:0]           outstanding_tag;
+  logic [PID_BITS-1:0]  outstanding_tag;
   logic                 reply_push;
   logic                 la_ready;
   logic                 bus_free;
   logic                 take_write;
   logic                 take_close;
+  logic                 close_start;
+  logic                 close_wait;
+  logic                 close_done;
   logic                 take_read;
   logic                 issue_write;
   logic                 launch;
@@ -148,8 +154,9 @@
     .q   (cmd_rptr_gray_ring)
   );
 
-  assign cmd_used = cmd_wptr - from_gray(cmd_rptr_gray_ring);
-  assign cmd_room = ~ring_side_rst & (cmd_used != 4'(CMD_DEPTH));
+  assign cmd_taken  = from_gray(cmd_rptr_gray_ring);
+  assign cmd_used   = cmd_wptr - cmd_taken;
+  assign cmd_room   = ~ring_side_rst & (cmd_used != 4'(CMD_DEPTH));
   assign cmd_queued = cmd_used;
 
   // Take commands on the clk_la side
@@ -167,7 +174,7 @@
 
   assign cmd_ready_la = cmd_wptr_gray_la != cmd_rptr_gray;
   assign cmd_head     = cmd_mem[cmd_rptr[2:0]];
-  assign head_tag     = cmd_head[35:34];
+  assign head_tag     = cmd_head[CMD_BITS-1:34];
   assign head_write   = cmd_head[33];
   assign head_close   = cmd_head[32];
   assign head_addr    = cmd_head[31:16];
@@ -184,17 +191,34 @@
 
   // Collect the writes of a packet and issue them only after its closing
   // entry says commit. Reads go to the hub at once.
+  // A closing entry that commits held writes stays at the head of the queue
+  // until the reply of the last write, which the hub gives after the write
+  // has taken effect. The ring side sees the entry leave through the read
+  // pointer, and so knows that every write of the packet has been made.
   always_ff @(posedge clk_la) begin
     la_ready <= ~la_side_rst & ~la_pointer_clear;
   end
 
   assign bus_free    = ~outstanding | bus_reply_valid;
-  assign take_write  = la_ready & cmd_ready_la & ~hold_issue & head_write & ~head_close;
-  assign take_close  = la_ready & cmd_ready_la & ~hold_issue & head_close;
-  assign take_read   = la_ready & cmd_ready_la & ~hold_issue & ~head_write & ~head_close & bus_free & resp_room;
+  assign take_write  = la_ready & cmd_ready_la & ~hold_issue & ~close_wait & head_write & ~head_close;
+  assign take_close  = la_ready & cmd_ready_la & ~hold_issue & ~close_wait & head_close;
+  assign take_read   = la_ready & cmd_ready_la & ~hold_issue & ~close_wait & ~head_write & ~head_close & bus_free
+                     & resp_room;
+  assign close_start = take_close & head_wdata[0] & (hold_count != 4'd0);
+  assign close_done  = close_wait & ~hold_issue & outstanding & outstanding_write & bus_reply_valid;
   assign issue_write = la_ready & hold_issue & bus_free;
   assign launch      = take_read | issue_write;
-  assign pop         = take_write | take_close | take_read;
+  assign pop         = take_write | (take_close & ~close_start) | take_read | close_done;
+
+  always_ff @(posedge clk_la) begin
+    if (la_side_rst) begin
+      close_wait <= 1'b0;
+    end else if (close_start) begin
+      close_wait <= 1'b1;
+    end else if (close_done) begin
+      close_wait <= 1'b0;
+    end
+  end
 
   always_ff @(posedge clk_la) begin
     if (take_write) begin
@@ -308,7 +332,7 @@
     end
   end
 
-  assign resp_tag        = resp_head[19:18];
+  assign resp_tag        = resp_head[RESP_BITS-1:18];
   assign resp_busy       = resp_head[17];
   assign resp_addr_error = resp_head[16];
   assign resp_rdata      = resp_head[15:0];
diff -ruN a/rtl/ela_ring_node.sv b/rtl/ela_ring_node.sv
--- a/rtl/ela_ring_node.sv	2026-12-26 16:09:17.572230125 +0000
+++ b/rtl/ela_ring_node.sv	2026-12-26 16:09:17.575054322 +0000
@@ -2,7 +2,8 @@
 
 module ela_ring_node #(
   parameter logic [3:0] NODE_ID      = 4'h0,
-  parameter int         CMP_PER_PORT = 8
+  parameter int         CMP_PER_PORT = 8,
+  parameter int         PID_BITS     = 6
 ) (
   input  logic        clk,
   input  logic        rst,
@@ -18,15 +19,16 @@
   output logic        cmd_push_close,
   output logic [15:0] cmd_push_addr,
   output logic [15:0] cmd_push_wdata,
-  output logic [1:0]  cmd_push_tag,
+  output logic [PID_BITS-1:0] cmd_push_tag,
   input  logic        cmd_room,
   input  logic [3:0]  cmd_queued,
+  input  logic [3:0]  cmd_taken,
 
   input  logic        resp_valid,
   input  logic [15:0] resp_rdata,
   input  logic        resp_addr_error,
   input  logic        resp_busy,
-  input  logic [1:0]  resp_tag,
+  input  logic [PID_BITS-1:0] resp_tag,
   output logic        resp_pop
 );
 
@@ -82,7 +84,7 @@
   logic        run_ours;
   logic        run_write;
   logic [7:0]  run_length;
-  logic [1:0]  in_pid;
+  logic [PID_BITS-1:0] in_pid;
   logic        run_cut;
 
   logic        issue_active;
@@ -104,12 +106,15 @@
   logic        write_exact;
   logic        write_good;
   logic [15:0] write_status;
+  logic        close_own;
+  logic [3:0]  close_index;
+  logic [5:0]  close_check;
   logic        close_pending;
   logic        close_commit;
   logic        close_push;
 
   logic        out_open;
-  logic [1:0]  out_pid;
+  logic [PID_BITS-1:0] out_pid;
   logic        out_write;
   logic [7:0]  out_taken;
   logic [7:0]  out_slot;
@@ -122,7 +127,10 @@
   logic        at_slot;
   logic        at_status;
   logic        status_exact;
-  logic [1:0]  resp_distance;
+  logic [3:0]  close_ahead;
+  logic        close_queued;
+  logic        write_late;
+  logic [PID_BITS-1:0] resp_distance;
   logic        resp_current;
   logic        resp_stale;
   logic        resp_fill;
@@ -170,7 +178,7 @@
       run_ours   <= 1'b0;
       run_write  <= 1'b0;
       run_length <= 8'd0;
-      in_pid     <= 2'd0;
+      in_pid     <= '0;
     end else if (accept) begin
       run_pos <= pos_in;
       if (header_in) begin
@@ -179,7 +187,7 @@
         run_length <= ring_in_data[7:0];
       end
       if (run_ours && pos_in == 9'd1) begin
-        in_pid <= in_pid + 2'd1;
+        in_pid <= in_pid + 1'b1;
       end
     end
   end
@@ -268,13 +276,23 @@
   // arrived can delay its writes past the status word, so they set not ready
   // in time. Up to two fit in the margin, and the synchronized read pointer
   // can show that many already taken entries as queued.
+  // The status word also carries, in its bits 15 to 10, what the last stage
+  // needs to see whether the writes have been made: whether the packet
+  // pushed writes, whether its closing entry is still held back, and the
+  // queue index of that entry. The clk_la side takes the closing entry off
+  // the queue only after the reply of the packet's last write, so the entry
+  // is no longer queued once every write of the packet has been made.
+  assign close_own   = close_push & ~close_pending;
+  assign close_index = cmd_taken + cmd_queued;
+  assign close_check = {write_pushed, ~close_own, close_index};
+
   always_comb begin
     if (write_la_reset || la_in_reset) begin
       write_status = 16'h0011;
     end else if (write_failed) begin
       write_status = 16'h0009;
     end else begin
-      write_status = {12'd0, write_behind, 1'b0, write_error, 1'b1};
+      write_status = {close_check, 6'd0, write_behind, 1'b0, write_error, 1'b1};
     end
   end
 
@@ -289,19 +307,21 @@
   end
 
   // Match read replies to the packet at the output
-  // Replies carry the two-bit number of their packet. A reply of the next
-  // packet waits for its header, and one of an older packet, or one that
-  // comes after its slot has passed, is dropped. A packet is numbered at its
+  // Replies carry the number of their packet. A reply of the next packet
+  // waits for its header, and one of an older packet, or one that comes
+  // after its slot has passed, is dropped. A packet is numbered at its
   // address word, so that a header cut off alone takes no number at either
   // end. Otherwise the reply of a read one idle cycle behind it arrives while
-  // the output is two numbers back, and is dropped as stale.
+  // the output is two numbers back, and is dropped as stale. The number is
+  // PID_BITS wide so that it cannot wrap while a reply is in flight at the
+  // slowest clk_la: a reply is at most 62 packets old when it is judged.
   assign at_header     = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_HEADER);
   assign at_slot       = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_SLOT);
   assign at_status     = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_STATUS);
   assign status_exact  = at_status & ~stage_valid[LAST-2];
   assign resp_distance = resp_tag - out_pid;
-  assign resp_current  = resp_valid & out_open & (resp_distance == 2'd0);
-  assign resp_stale    = resp_valid & (resp_distance[1] | (~out_open & (resp_distance == 2'd0)));
+  assign resp_current  = resp_valid & out_open & (resp_distance == '0);
+  assign resp_stale    = resp_valid & ((resp_distance > PID_BITS'(1)) | (~out_open & (resp_distance == '0)));
   assign resp_fill     = resp_current & at_slot & (out_taken == out_slot);
   assign resp_take     = resp_current & ((out_taken != out_slot) | at_slot);
   assign resp_pop      = resp_stale | resp_take;
@@ -311,11 +331,11 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       out_open   <= 1'b0;
-      out_pid    <= 2'd0;
+      out_pid    <= '0;
       out_write  <= 1'b0;
     end else if (at_header) begin
       out_open   <= 1'b1;
-      out_pid    <= out_pid + {1'b0, stage_valid[LAST-2]};
+      out_pid    <= out_pid + PID_BITS'(stage_valid[LAST-2]);
       out_write  <= stage_data[LAST-1][15:12] == CMD_WRITE;
     end else if (at_status || !stage_valid[LAST-1]) begin
       out_open <= 1'b0;
@@ -342,13 +362,18 @@
 
   // Build the status word of a read
   // A write's status word is already in place, unless clk_la went into reset.
+  // It gets bit 3 here when its closing entry is still queued, or was never
+  // queued, as the word leaves: then a write may not have been made yet.
   assign seen_la_reset = out_la_reset | stage_la_reset[LAST-1] | la_in_reset;
+  assign close_ahead   = stage_data[LAST-1][13:10] - cmd_taken;
+  assign close_queued  = close_ahead < cmd_queued;
+  assign write_late    = stage_data[LAST-1][15] & (stage_data[LAST-1][14] | close_queued);
 
   always_comb begin
     if (seen_la_reset) begin
       status_word = 16'h0011;
     end else if (out_write) begin
-      status_word = stage_data[LAST-1];
+      status_word = {11'd0, stage_data[LAST-1][4], stage_data[LAST-1][3] | write_late, stage_data[LAST-1][2:0]};
     end else begin
       status_word = {12'd0, out_missed, out_busy, out_addr_error, 1'b1};
     end
diff -ruN a/rtl/foraker_ela.sv b/rtl/foraker_ela.sv
--- a/rtl/foraker_ela.sv	2026-12-26 16:09:17.572158150 +0000
+++ b/rtl/foraker_ela.sv	2026-12-26 16:09:17.575013575 +0000
@@ -59,6 +59,10 @@
   // the sample's port edge, so the counter starts four counts below zero.
   localparam int TS_LEAD = 4;
 
+  // Ring packet numbers: wide enough that a reply is judged before its
+  // number comes round again, at every clk_la period up to 10 ns.
+  localparam int PID_BITS = 6;
+
   logic rst_la;
   logic rst_ring;
   logic rst_ring_in_la;
@@ -117,14 +121,15 @@
   logic        cmd_push_close;
   logic [15:0] cmd_push_addr;
   logic [15:0] cmd_push_wdata;
-  logic [1:0]  cmd_push_tag;
+  logic [PID_BITS-1:0] cmd_push_tag;
   logic        cmd_room;
   logic [3:0]  cmd_queued;
+  logic [3:0]  cmd_taken;
   logic        resp_valid;
   logic [15:0] resp_rdata;
   logic        resp_addr_error;
   logic        resp_busy;
-  logic [1:0]  resp_tag;
+  logic [PID_BITS-1:0] resp_tag;
   logic        resp_pop;
 
   // Synchronize the resets
@@ -350,7 +355,9 @@
     .rsp_busy         (rsp_busy)
   );
 
-  ela_ring_bridge u_ring_bridge (
+  ela_ring_bridge #(
+    .PID_BITS (PID_BITS)
+  ) u_ring_bridge (
     .clk_ring             (clk_ring),
     .rst_ring             (rst_ring),
     .rst_la_in_ring       (rst_la_in_ring),
@@ -362,6 +369,7 @@
     .cmd_push_tag         (cmd_push_tag),
     .cmd_room             (cmd_room),
     .cmd_queued           (cmd_queued),
+    .cmd_taken            (cmd_taken),
     .resp_valid           (resp_valid),
     .resp_rdata           (resp_rdata),
     .resp_addr_error      (resp_addr_error),
@@ -383,7 +391,8 @@
 
   ela_ring_node #(
     .NODE_ID      (NODE_ID),
-    .CMP_PER_PORT (CMP_PER_PORT)
+    .CMP_PER_PORT (CMP_PER_PORT),
+    .PID_BITS     (PID_BITS)
   ) u_ring_node (
     .clk             (clk_ring),
     .rst             (rst_ring),
@@ -400,6 +409,7 @@
     .cmd_push_tag    (cmd_push_tag),
     .cmd_room        (cmd_room),
     .cmd_queued      (cmd_queued),
+    .cmd_taken       (cmd_taken),
     .resp_valid      (resp_valid),
     .resp_rdata      (resp_rdata),
     .resp_addr_error (resp_addr_error),
