The cases of release 1.6, whose node store has 2,048 words, appended to five runs of the bench after their locked
part: a cascade of 112 trees to passthrough, the node store writes that wrap from word 1,023 to 0 and from 2,047 to
1,024 to busy and conflict, header bit 12 on a leaf store write to bitmap, and BIST with a fault in the upper half
of a node store macro to corners, whose plusargs name the fault. Each case starts from a reset, reads its files
from tests/cases_large (model/gen_large_cases.py) and prints a note once it has run. The patch only adds lines.

--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -887,6 +887,109 @@
             fail("murphi: no error record gave an unknown command as the cause");
     endtask
 
+    // Cases of release 1.6, whose node store has 2,048 words. Each follows the locked part of its run, starts from
+    // a reset and reads its files from tests/cases_large.
+    localparam logic [7:0]      OP_BIST           = 8'h20;
+    localparam longint unsigned LARGE_MARCH_EDGES = 10 * 1024;
+
+    // March of an idle copy with the fault that +sram_fault names, then bist_en low again
+    task automatic large_bist();
+        logic [7:0]      wanted;
+        bit              finished;
+        longint unsigned start_edge;
+        wanted = expected_fail_bits();
+        if (wanted == 0)
+            fail("large: no SRAM matches +sram_fault");
+        while (u_dl_sender.pending() > 0)
+            @(negedge clk);
+        clocks(20);
+        start_edge = cycle;
+        u_bist.start();
+        u_bist.wait_done(LARGE_MARCH_EDGES + 1_000, finished);
+        if (!finished) begin
+            fail("large: bist_done never rose");
+            return;
+        end
+        if (u_bist.done_edge < start_edge + LARGE_MARCH_EDGES || u_bist.done_edge > start_edge + LARGE_MARCH_EDGES + 64)
+            fail($sformatf("large: bist_done %0d edges after bist_en rose, expected a march over 1,024 words",
+                           u_bist.done_edge - start_edge));
+        if (bist_fail !== wanted)
+            fail($sformatf("large: bist_fail is %b, expected %b", bist_fail, wanted));
+        u_bist.stop();
+        clocks(20);
+        if (bist_done !== 1'b0)
+            fail("large: bist_done still high after bist_en fell");
+        if (bist_fail !== wanted)
+            fail($sformatf("large: bist_fail is %b after bist_en fell, expected it held at %b", bist_fail, wanted));
+        $display("BENCH NOTE: large: bist_done %0d edges after bist_en rose, bist_fail %b",
+                 u_bist.done_edge - start_edge, bist_fail);
+    endtask
+
+    task automatic run_large_case(input string name);
+        int unsigned     tile_base;
+        int              index;
+        longint unsigned start_edge;
+        start_edge = cycle;
+        foreign_traffic = 0;
+        passed_traffic  = 0;
+        passed_on_own   = 0;
+        error_traffic   = 0;
+
+        // The locked loader reads below tests/cases/, so the cases of release 1.6 are reached from there.
+        load_case({"../cases_large/", name});
+        if (stim_length == 0)
+            return;
+        copy_id = info_entries[0][1:0];
+        pulse_reset(8);
+        clocks(1);
+        wait_reset_end();
+        set_links(90, 90, 5);
+        u_records.refinement_exact = 1;
+        foreign_traffic = 1;
+        foreign_percent = 10;
+        passed_traffic  = 1;
+        passed_gap      = 60;
+
+        // Drops before the reset are lost or already counted.
+        expected_drops = u_records.drop_sum + info_entries[3];
+        tile_base = u_records.tile_done_count;
+        expect_records(0, expect_words / 8);
+        index = 0;
+        while (index < stim_length) begin
+            if (stim_entries[index][79:72] == OP_BIST) begin
+                large_bist();
+                index++;
+            end else begin
+                feed_stim(index, index);
+                if (index < stim_length) begin
+                    wait_tile_done(tile_base + stim_entries[index][15:0]);
+                    index++;
+                end
+            end
+        end
+        settle_records(400_000);
+        if (u_records.tile_done_count - tile_base != info_entries[1]) begin
+            fail($sformatf("case %s: %0d tile-done records, expected %0d", name,
+                           u_records.tile_done_count - tile_base, info_entries[1]));
+            return;
+        end
+        drain_links();
+        $display("BENCH NOTE: large case %s ran, %0d records, %0d tiles, %0d edges", name, expect_words / 8,
+                 info_entries[1], cycle - start_edge);
+    endtask
+
+    // the runs that carry a case of release 1.6
+    task automatic run_large_cases();
+        case (test_name)
+            "passthrough": run_large_case("cascade112");
+            "busy":        run_large_case("wrap_low");
+            "conflict":    run_large_case("wrap_high");
+            "bitmap":      run_large_case("leaf_bit12");
+            "corners":     run_large_case("bist_upper");
+            default:       ;
+        endcase
+    endtask
+
     // watchdog
     initial begin : watchdog
         void'($value$plusargs("watchdog=%d", watchdog_edges));
@@ -929,6 +1032,7 @@
             "murphi":      test_murphi();
             default:       fail($sformatf("unknown run %s", test_name));
         endcase
+        run_large_cases();
 
         report_links();
         $display("BENCH NOTE: refinement timed on %0d faces, %0d with a split pair left out, %0d face record gaps timed",
