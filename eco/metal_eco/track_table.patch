The track table's oldest-entry gate, u_track_table.u_oldest_gate, has an enable that is unknown in 83 workload
cycles on every netlist since release 1.0. make gate_activity on the synthesized netlist of release 1.3 reports:

    NOTE u_track_table.u_oldest_gate.u_cell: enable unknown in 83 cycles
    MISS known u_track_table.u_oldest_gate*: 1 gates, enable unknown in 83 of 156876 cycles

The search for the oldest entry compares the age read from every row, written or not, and a row that was never
written reads as unknown. The oldest entry is chosen only when all 16 entries are valid, so the search now runs
only then. The valid bits change only at a decision, after the search, and by reset and the clear at BIST start,
which both make the condition false. The oldest entry and its age take no reset value, so the gate needs no
reset term. No port sees a change.

--- a/rtl/track_table.sv
+++ b/rtl/track_table.sv
@@ -337,7 +337,9 @@
                        & (offset_y <= {MATCH_RANGE[10:0], 1'b0});
 
     assign take_match  = read_valid2 & entry_match & ~found;
-    assign take_oldest = read_valid2 & ((read_entry2 == 4'd0) | (entry_age > oldest_age));
+    // The oldest entry is chosen only when every entry is valid, so the search runs only then and never
+    // compares the age of a row that was not written.
+    assign take_oldest = read_valid2 & ~any_invalid & ((read_entry2 == 4'd0) | (entry_age > oldest_age));
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
