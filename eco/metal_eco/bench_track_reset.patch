The bench run track_reset, for release 1.4.1's change to the enable of the track table's oldest-entry gate. It
fills all 16 entries, then asserts reset in the middle of an oldest-entry search and raises bist_en in another,
with an access in the first cycle after the reset and after BIST. The records are checked against the model's,
from the case that eco/metal_eco/track_reset_case.py generates. The plusarg +cases=FOLDER/ points the bench at
a case folder other than tests/cases/.

--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -243,6 +243,7 @@
     logic [31:0] expect_entries [0:EXPECT_DEPTH-1];
     logic [31:0] info_entries   [0:INFO_DEPTH-1];
     string       case_name    = "";
+    string       case_root    = "tests/cases/";
     int          stim_length  = 0;
     int          expect_words = 0;
 
@@ -391,7 +392,7 @@
     // case loading
     task automatic load_case(input string name);
         string folder;
-        folder = {"tests/cases/", name, "/"};
+        folder = {case_root, name, "/"};
         case_name = name;
         stim_entries[0] = {8'hee, 72'h0};
         expect_entries[0] = MISSING;
@@ -887,6 +888,211 @@
             fail("murphi: no error record gave an unknown command as the cause");
     endtask
 
+    // The track table full, then a reset and a BIST request each in the middle of an oldest-entry search, and an
+    // access in the first cycle after each. The case adds three operations, each with a face index in its data.
+    localparam logic [7:0] OP_RESET_IN_SEARCH = 8'h10;
+    localparam logic [7:0] OP_BIST_IN_SEARCH  = 8'h11;
+    localparam logic [7:0] OP_BIST_END        = 8'h12;
+
+    // Edges from the first opening of the oldest-entry gate for a face to the reset or the BIST request. The gate
+    // opens at the read of entry 0, so the reset lands at about entry 8 of the 16 reads.
+    localparam int unsigned SEARCH_DELAY = 6;
+
+    logic oldest_enable;
+    assign oldest_enable = dut.u_track_table.u_oldest_gate.enable;
+
+    int          expect_cursor   = 0;
+    int unsigned tiles_started   = 0;
+    int unsigned tile_face_base  = 0;
+    int unsigned searches_cut    = 0;
+
+    // records of the next tile, up to and including its tile-done record
+    task automatic expect_next_tile();
+        int first;
+        first = expect_cursor;
+        while (expect_cursor < expect_words) begin
+            expect_cursor += 8;
+            if (expect_entries[expect_cursor - 8][26:24] == RECORD_TILE_DONE)
+                break;
+        end
+        for (int i = first; i < expect_cursor; i++)
+            u_records.expect_word(expect_entries[i]);
+    endtask
+
+    // Waits until the records of faces 0 to face-1 of the tile are out and the gate opens for face.
+    task automatic wait_search(input int unsigned face, output bit found, output longint unsigned open_edge);
+        longint unsigned deadline;
+        found = 0;
+        deadline = cycle + 200_000;
+        while (cycle < deadline && u_records.face_count - tile_face_base < face)
+            @(negedge clk);
+        if (u_records.face_count - tile_face_base != face) begin
+            fail($sformatf("track_reset: %0d face records of the tile before the search of face %0d, expected %0d",
+                           u_records.face_count - tile_face_base, face, face));
+            return;
+        end
+        deadline = cycle + 100;
+        while (cycle < deadline && oldest_enable !== 1'b1)
+            @(negedge clk);
+        if (oldest_enable !== 1'b1) begin
+            fail($sformatf("track_reset: the oldest-entry gate did not open for face %0d of a full table", face));
+            return;
+        end
+        open_edge = cycle - 1;
+        found = 1;
+    endtask
+
+    task automatic test_track_reset();
+        int unsigned     tile_base;
+        logic [7:0]      operation;
+        logic [1:0]      beat_type;
+        logic [63:0]     beat;
+        logic [31:0]     face;
+        bit              found;
+        bit              finished;
+        longint unsigned open_edge;
+        longint unsigned deadline;
+        longint unsigned tile_done_edge;
+        longint unsigned stop_edge;
+        int              i;
+
+        load_case("track_reset");
+        if (stim_length == 0)
+            return;
+        copy_id = info_entries[0][1:0];
+        pulse_reset(8);
+        clocks(1);
+        wait_reset_end();
+        set_links(100, 100, 0);
+        u_records.refinement_exact = 1;
+        tile_base = u_records.tile_done_count;
+
+        i = 0;
+        while (i < stim_length) begin
+            operation = stim_entries[i][79:72];
+            beat_type = stim_entries[i][65:64];
+            beat      = stim_entries[i][63:0];
+            face      = stim_entries[i][31:0];
+            case (operation)
+                OP_SEND: begin
+                    if (is_header(beat_type) && beat_command(beat) == COMMAND_START && beat_destination(beat) == copy_id) begin
+                        expect_next_tile();
+                        tile_face_base = u_records.face_count;
+                        tiles_started++;
+                        u_dl_sender.push({beat_type, beat}, 1);
+                    end else begin
+                        u_dl_sender.push({beat_type, beat});
+                    end
+                end
+
+                OP_WAIT_DONE: begin
+                    deadline = cycle + 200_000;
+                    while (cycle < deadline && u_records.tile_done_count - tile_base < tiles_started)
+                        @(negedge clk);
+                    if (u_records.tile_done_count - tile_base != tiles_started) begin
+                        fail($sformatf("track_reset: %0d tiles done, expected %0d",
+                                       u_records.tile_done_count - tile_base, tiles_started));
+                        return;
+                    end
+                end
+
+                // reset in the search, then the next start in the first cycle the sender may send
+                OP_RESET_IN_SEARCH: begin
+                    wait_search(face, found, open_edge);
+                    if (!found)
+                        return;
+                    clocks(SEARCH_DELAY);
+                    pulse_reset(1);
+                    $display("BENCH NOTE: track_reset: gate open for face %0d at edge %0d, reset sampled at edge %0d",
+                             face, open_edge, cycle - 1);
+                    clocks(1);
+                    if (u_records.face_count - tile_face_base != face)
+                        fail($sformatf("track_reset: %0d face records of the cut tile, expected %0d",
+                                       u_records.face_count - tile_face_base, face));
+                    u_records.clear_expected();
+                    tiles_started--;
+                    searches_cut++;
+                    i++;
+                    while (i < stim_length && stim_entries[i][79:72] == OP_SEND) begin
+                        beat_type = stim_entries[i][65:64];
+                        beat      = stim_entries[i][63:0];
+                        if (is_header(beat_type) && beat_command(beat) == COMMAND_START) begin
+                            expect_next_tile();
+                            tile_face_base = u_records.face_count;
+                            tiles_started++;
+                        end
+                        u_dl_sender.push({beat_type, beat}, is_header(beat_type) && beat_command(beat) == COMMAND_START);
+                        i++;
+                    end
+                    wait_reset_end();
+                    clocks(8);
+                    check_first_access("dl_in", u_dl_sender.reset_end_edge, u_dl_sender.first_drive_edge);
+                    continue;
+                end
+
+                // BIST asked for in the search takes effect only after the tile-done record
+                OP_BIST_IN_SEARCH: begin
+                    wait_search(face, found, open_edge);
+                    if (!found)
+                        return;
+                    clocks(SEARCH_DELAY);
+                    u_bist.start();
+                    $display("BENCH NOTE: track_reset: gate open for face %0d at edge %0d, bist_en raised at edge %0d",
+                             face, open_edge, cycle);
+                    searches_cut++;
+                end
+
+                // The first beat after BIST is driven at edge k+1, with bist_en first sampled low at edge k, so
+                // it is at the buffer head in the first cycle in which a header can be taken.
+                OP_BIST_END: begin
+                    tile_done_edge = u_records.tile_done_edges[u_records.tile_done_edges.size() - 1];
+                    u_bist.wait_done(10_000, finished);
+                    if (!finished) begin
+                        fail("track_reset: bist_done never rose");
+                        return;
+                    end
+                    if (u_bist.done_edge < tile_done_edge + MARCH_EDGES)
+                        fail($sformatf("track_reset: bist_done at edge %0d, too soon after the tile-done record at edge %0d",
+                                       u_bist.done_edge, tile_done_edge));
+                    if (bist_fail !== 8'h00)
+                        fail($sformatf("track_reset: bist_fail is %b with no fault", bist_fail));
+                    u_bist.stop();
+                    stop_edge = cycle;
+                    clocks(1);
+                    i++;
+                    if (i >= stim_length || stim_entries[i][79:72] != OP_SEND || u_dl_sender.pending() != 0) begin
+                        fail("track_reset: no beat to send after BIST");
+                        return;
+                    end
+                    beat_type = stim_entries[i][65:64];
+                    beat      = stim_entries[i][63:0];
+                    u_dl_sender.push({beat_type, beat});
+                    clocks(1);
+                    if (dl_in_valid !== 1'b1 || {dl_in_type, dl_in_data} !== {beat_type, beat})
+                        fail($sformatf("track_reset: first beat after BIST not driven at edge %0d", stop_edge + 1));
+                    i++;
+                    continue;
+                end
+
+                default: begin
+                    fail($sformatf("case %s: unknown operation %h in stimulus entry %0d", case_name, operation, i));
+                    return;
+                end
+            endcase
+            i++;
+        end
+
+        settle_records(400_000);
+        if (searches_cut != 2)
+            fail($sformatf("track_reset: %0d searches met a reset or BIST request, expected 2", searches_cut));
+        if (u_records.tile_done_count - tile_base != info_entries[1] - 1 || tiles_started != info_entries[1] - 1)
+            fail($sformatf("track_reset: %0d tile-done records, expected %0d", u_records.tile_done_count - tile_base,
+                           info_entries[1] - 1));
+        if (expect_cursor != expect_words)
+            fail($sformatf("track_reset: %0d of %0d expected words were queued", expect_cursor, expect_words));
+        drain_links();
+    endtask
+
     // watchdog
     initial begin : watchdog
         void'($value$plusargs("watchdog=%d", watchdog_edges));
@@ -904,6 +1110,7 @@
             test_name = "workload";
         if (!$value$plusargs("seed=%d", seed))
             seed = 1;
+        void'($value$plusargs("cases=%s", case_root));
         random_state  = stream_seed(seed, 0);
         foreign_state = stream_seed(seed, 5);
         passed_state  = stream_seed(seed, 6);
@@ -927,6 +1134,7 @@
             "corners":     test_case_alone("corners", 90, 90);
             "faces":       test_faces();
             "murphi":      test_murphi();
+            "track_reset": test_track_reset();
             default:       fail($sformatf("unknown run %s", test_name));
         endcase
 
