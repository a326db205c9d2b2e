The cases of release 1.6, whose node store has 2,048 words, appended to five runs of the bench after their locked
part: a cascade of 112 trees to passthrough, the node store writes that wrap from word 1,023 to 0 and from 2,047 to
1,024 to busy and conflict, header bit 12 on a leaf store write to bitmap, and BIST with a fault in the upper half
of a node store macro to corners, whose plusargs name the fault. Each case starts from a reset, reads its files
from tests/cases_large (model/gen_large_cases.py) and prints a note once it has run. The patch only adds lines.

A monitor bound to the 1024x64 wrapper checks that its capture register loads on exactly the edge after a read
of its macro, functional or BIST. A load after a write takes the word that the register already holds, because a
write leaves A_DOUT as it was, so a wrong load changes nothing at the ports and only the monitor sees it. Every run
prints the monitor's counts at its end.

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
@@ -943,6 +1047,11 @@
             $display("BENCH NOTE: track table accesses checked at %0d tile-done records", u_records.track_tiles_checked);
         else
             $display("BENCH NOTE: no track table monitor bound");
+        if (node_store_monitors > 0)
+            $display("BENCH NOTE: node store capture registers checked by %0d monitors at %0d edges, %0d loads",
+                     node_store_monitors, node_store_edges, node_store_loads);
+        else
+            $display("BENCH NOTE: no node store capture monitor bound");
         $display("BENCH NOTE: %0d records, %0d tiles, %0d faces, %0d error records (%0d drops), %0d edges",
                  u_records.records, u_records.tile_done_count, u_records.face_count, u_records.error_records,
                  u_records.drop_sum, cycle);
--- a/tb/fde_bench_pkg.sv
+++ b/tb/fde_bench_pkg.sv
@@ -40,6 +40,11 @@
     longint unsigned track_enables     = 0;
     longint unsigned track_writes      = 0;
 
+    // the node store wrappers' capture registers, in the copy of release 1.6
+    int unsigned     node_store_monitors = 0;
+    longint unsigned node_store_edges    = 0;
+    longint unsigned node_store_loads    = 0;
+
     // Each face reads word 0 of all 16 entries and words 1 and 2 of its own entry, then writes the three.
     localparam int TRACK_READS_PER_FACE  = 18;
     localparam int TRACK_WRITES_PER_FACE = 3;
--- a/tb/fde_bench.f
+++ b/tb/fde_bench.f
@@ -24,6 +24,7 @@
 tb/tile_bank_monitor.sv
 tb/refinement_monitor.sv
 tb/track_table_monitor.sv
+tb/node_store_monitor.sv
 tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
 tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
 tb/reset_model.sv
--- a/tb/node_store_monitor.sv
+++ b/tb/node_store_monitor.sv
@@ -0,0 +1,67 @@
+// Capture register of a node store wrapper against the reads of its macro
+`timescale 1ns/1ps
+module node_store_monitor (
+    input  logic clk,
+    input  logic capture,
+    input  logic bist_enable,
+    input  logic enable,
+    input  logic read,
+    input  logic bist_enable_memory,
+    input  logic bist_read
+);
+
+    // The DUT's first reset acts within this many edges, because the bench holds rst_n low from the start.
+    localparam longint unsigned SETTLE_EDGES = 16;
+
+    // The first misses are printed, and every one is counted.
+    localparam int unsigned PRINTED_MISSES = 10;
+
+    longint unsigned cycle = 0;
+    bit              read_before = 0;
+    int unsigned     misses = 0;
+
+    initial
+        fde_bench_pkg::node_store_monitors++;
+
+    task automatic miss(input string rule);
+        fde_bench_pkg::note_failure();
+        misses++;
+        if (misses <= PRINTED_MISSES)
+            $error("node_store_monitor: %m at edge %0d: %s (capture %b, macro read on the edge before %b)",
+                   cycle, rule, capture, read_before);
+    endtask
+
+    // A write leaves A_DOUT as it was, so a load after a write takes the word that the register already holds.
+    // The rule is therefore checked on the load itself and not on the data.
+    always @(posedge clk) begin
+        bit macro_read;
+        cycle <= cycle + 1;
+        if (bist_enable === 1'b1)
+            macro_read = bist_enable_memory === 1'b1 && bist_read === 1'b1;
+        else
+            macro_read = enable === 1'b1 && read === 1'b1;
+
+        if (cycle >= SETTLE_EDGES) begin
+            fde_bench_pkg::node_store_edges++;
+            if (capture === 1'b1)
+                fde_bench_pkg::node_store_loads++;
+            if (capture === 1'b1 && !read_before)
+                miss("the capture register loads with no read of the macro on the edge before");
+            else if (capture !== 1'b1 && read_before)
+                miss("a read of the macro is not captured");
+        end
+        read_before = macro_read;
+    end
+
+endmodule
+
+// The macro's own pins, so that the check sits outside the wrapper's capture logic.
+bind sram_1024x64 node_store_monitor u_capture_monitor (
+    .clk                (clk),
+    .capture            (read_q),
+    .bist_enable        (u_macro.A_BIST_EN),
+    .enable             (u_macro.A_MEN),
+    .read               (u_macro.A_REN),
+    .bist_enable_memory (u_macro.A_BIST_MEN),
+    .bist_read          (u_macro.A_BIST_REN)
+);
