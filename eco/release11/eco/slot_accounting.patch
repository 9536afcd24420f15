--- a/rtl/slice/bin_lane.sv
+++ b/rtl/slice/bin_lane.sv
@@ -449,7 +449,12 @@
           end
         end
       end
-      possible = member_valid[j] & !seen & (level[member_addr[j]] <= same_bin);
+      // a request in the write stage alone in its bin completes exactly when it says so
+      if (j == 0 && same_bin == 3'd1) begin
+        possible = write_valid & write_complete;
+      end else begin
+        possible = member_valid[j] & !seen & (level[member_addr[j]] <= same_bin);
+      end
       possible_completions = possible_completions + 3'(possible);
       possible_handoffs = possible_handoffs + 3'(possible & last_group[member_addr[j]]);
       members = members + 3'(member_valid[j]);
--- a/rtl/slice/group_drain.sv
+++ b/rtl/slice/group_drain.sv
@@ -199,7 +199,9 @@
       end
     end
 
-    assign free_slots[l] = 2'(SLOTS) - slot_count[l];
+    // a slot that sends its second flit in this cycle is free before any request
+    // issued now can complete
+    assign free_slots[l] = 2'(SLOTS) - slot_count[l] + 2'(second && send_lane == 2'(l));
   end
 
   // oldest slot of each lane
@@ -215,7 +217,10 @@
       head_word[l] = '0;
       for (int s = 0; s < SLOTS; s++) begin
         if (head_pointer[l] == SLOT_BITS'(s)) begin
-          head_ready[l] = slot_valid[l][s] & (slot_landed[l][s] == 4'hf);
+          // the first flit may go once words 0 to 2 have landed and word 3 lands in
+          // this cycle, in time for the second flit
+          head_ready[l] = slot_valid[l][s] & ((slot_landed[l][s] == 4'hf) |
+                          ((slot_landed[l][s] == 4'h7) & read_tag_valid[l] & (read_tag_slot[l] == SLOT_BITS'(s)) & (read_tag_word[l] == 2'd3)));
           head_group[l] = slot_group[l][s];
           head_end[l] = slot_end[l][s];
           head_word[l] = slot_word[l][s];
