The landmark unit's scan mask is clocked in every cycle, and on the frame workload it never changes (64
registers, 0.31 mW in the release 1.0 power report, run 14). Once empty it only reloads its own zero, so it now
holds instead, which gives synthesis an enable to gate. The function is unchanged.

--- a/rtl/landmark_unit.sv
+++ b/rtl/landmark_unit.sv
@@ -495,7 +495,7 @@
             if (word_load) begin
                 scan_mask  <= (load_index == LAST_READ) ? (ns_data & LAST_WORD_MASK) : ns_data;
                 load_index <= load_index + 8'd1;
-            end else begin
+            end else if (scan_mask != 64'd0) begin
                 scan_mask <= mask_less;
             end
         end
