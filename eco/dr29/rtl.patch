diff -ruN a/rtl/ela_ring_node.sv b/rtl/ela_ring_node.sv
--- a/rtl/ela_ring_node.sv	2026-12-27 14:49:14.581787042 +0000
+++ b/rtl/ela_ring_node.sv	2026-12-27 14:49:14.585362465 +0000
@@ -54,6 +54,26 @@
     return 1'b0;
   endfunction
 
+  // Check a read address against the register map, as the units that own the
+  // addresses answer it. The node decides bit 1 of a read itself, so that a
+  // reply that misses its slot still counts towards it.
+  function automatic logic readable(input logic [15:0] address);
+    if (address < 16'h0400) begin
+      return (32'(address[6:4]) < CMP_PER_PORT) && (address[3:0] <= 4'd9);
+    end
+    if (address < 16'h0480) begin
+      return address[2:0] <= 3'd4;
+    end
+    if (address < 16'h0500) begin
+      return address[6:0] <= 7'h01 || address[6:3] == 4'd1 || address[6:3] == 4'd2
+          || ((address[6:5] == 2'b01 || address[6:5] == 2'b10) && address[2:0] <= 3'd5);
+    end
+    if (address < 16'h0540) begin
+      return address[2:0] <= 3'd3;
+    end
+    return address[15];
+  endfunction
+
   localparam int DEPTH = 8;
   localparam int LAST = DEPTH - 1;
 
@@ -100,6 +120,7 @@
   logic        write_pushed;
   logic        write_behind;
   logic [15:0] write_addr;
+  logic        slot_in;
   logic        write_word;
   logic        write_push;
   logic        write_end;
@@ -171,6 +192,8 @@
     end
   end
 
+  assign slot_in = kind_in == KIND_SLOT;
+
   // Track the run
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -221,6 +244,8 @@
 
   // Queue write data as it passes, and close the packet with an entry that
   // commits the writes only for a run of the right length
+  // write_addr follows the run's address word by word: the address of each
+  // write, or that of each read slot as the slot comes in.
   assign write_word  = write_open & ~write_too_long & accept
                      & (pos_in >= 9'd2) & (pos_in < {1'b0, run_length} + 9'd2);
   assign write_push  = write_word & ~write_failed & ~close_pending & cmd_room & ~la_in_reset;
@@ -251,8 +276,10 @@
     end else begin
       write_la_reset <= write_la_reset | la_in_reset;
       write_pushed   <= write_pushed | write_push;
-      if (write_word) begin
+      if (write_word || slot_in) begin
         write_addr   <= write_addr + 16'd1;
+      end
+      if (write_word) begin
         write_failed <= write_failed | ~write_push;
         write_error  <= write_error | ~writable(write_addr);
       end
@@ -354,7 +381,7 @@
       out_taken      <= out_taken + {7'd0, resp_take};
       out_slot       <= out_slot + {7'd0, at_slot};
       out_missed     <= out_missed | (at_slot & ~resp_fill);
-      out_addr_error <= out_addr_error | (resp_fill & resp_addr_error);
+      out_addr_error <= out_addr_error | (at_slot & stage_data[LAST-1][0]) | (resp_fill & resp_addr_error);
       out_busy       <= out_busy | (resp_fill & resp_busy);
       out_la_reset   <= out_la_reset | (stage_valid[LAST-1] & stage_la_reset[LAST-1]) | la_in_reset;
     end
@@ -390,6 +417,9 @@
   end
 
   // Pass every word through the fixed path
+  // A read slot's word carries no data on its way, since the last stage
+  // fills it. Its bit 0 carries instead whether the slot's address is
+  // outside the map, as the slot came in.
   always_ff @(posedge clk) begin
     if (rst) begin
       stage_valid <= '0;
@@ -401,7 +431,7 @@
   assign second_word = write_exact ? write_status : stage_data[0];
 
   always_ff @(posedge clk) begin
-    stage_data[0]     <= ring_in_data;
+    stage_data[0]     <= {ring_in_data[15:1], slot_in ? ~readable(write_addr) : ring_in_data[0]};
     stage_kind[0]     <= kind_in;
     stage_la_reset[0] <= la_in_reset;
     stage_data[1]     <= second_word;
