The packet decoder copies the down-link's data, address and target into its store write registers in every
cycle, and they change in half of all cycles on the frame workload (77 registers, 0.59 mW in the release 1.0
power report, run 14). The stores read them only in the cycle that load_valid marks, so they now load only when
load_valid will be set, which gives synthesis an enable to gate. Writes into every store are unchanged.

--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -161,10 +161,13 @@
         end
     end
 
+    // The stores read these only with load_valid, so they load only when it will be set.
     always_ff @(posedge clk) begin
-        load_target <= target_q;
-        load_addr   <= address_q;
-        load_data   <= head_data;
+        if (body_pop & local_q & ~bist_active) begin
+            load_target <= target_q;
+            load_addr   <= address_q;
+            load_data   <= head_data;
+        end
     end
 
     // start command
