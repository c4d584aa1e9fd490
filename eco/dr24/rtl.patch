--- a/rtl/ela_ring_node.sv
+++ b/rtl/ela_ring_node.sv
@@ -177,7 +177,9 @@
         run_ours   <= ours_in;
         run_write  <= ring_in_data[15:12] == CMD_WRITE;
         run_length <= ring_in_data[7:0];
-        in_pid     <= in_pid + {1'b0, ours_in};
+      end
+      if (run_ours && pos_in == 9'd1) begin
+        in_pid <= in_pid + 2'd1;
       end
     end
   end
@@ -289,7 +291,10 @@
   // Match read replies to the packet at the output
   // Replies carry the two-bit number of their packet. A reply of the next
   // packet waits for its header, and one of an older packet, or one that
-  // comes after its slot has passed, is dropped.
+  // comes after its slot has passed, is dropped. A packet is numbered at its
+  // address word, so that a header cut off alone takes no number at either
+  // end. Otherwise the reply of a read one idle cycle behind it arrives while
+  // the output is two numbers back, and is dropped as stale.
   assign at_header     = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_HEADER);
   assign at_slot       = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_SLOT);
   assign at_status     = stage_valid[LAST-1] & (stage_kind[LAST-1] == KIND_STATUS);
@@ -310,7 +315,7 @@
       out_write  <= 1'b0;
     end else if (at_header) begin
       out_open   <= 1'b1;
-      out_pid    <= out_pid + 2'd1;
+      out_pid    <= out_pid + {1'b0, stage_valid[LAST-2]};
       out_write  <= stage_data[LAST-1][15:12] == CMD_WRITE;
     end else if (at_status || !stage_valid[LAST-1]) begin
       out_open <= 1'b0;
