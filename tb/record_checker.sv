// Up-link words at the chip: tags, own records against the expected ones, error records by their counts
`timescale 1ns/1ps
module record_checker (
    input  logic            clk,
    input  longint unsigned cycle,
    input  logic            window,
    input  logic [1:0]      copy_id,
    input  logic            valid,
    input  logic [31:0]     data,
    input  logic            credit,
    input  logic            passed_valid
);

    import fde_bench_pkg::*;

    logic [31:0] expected [$];

    // results for the test
    int unsigned     records         = 0;
    int unsigned     tile_done_count = 0;
    int unsigned     face_count      = 0;
    int unsigned     error_records   = 0;
    int unsigned     drop_sum        = 0;
    logic [2:0]      drop_causes     = '0;
    longint unsigned evaluations     = 0;
    int unsigned     lanes           = 0;
    longint unsigned tile_done_edges [$];

    logic [31:0] record [$];
    logic [2:0]  next_index [4];
    longint unsigned record_edge = 0;

    // refinement time, set by a run whose cases have no split pixel pair
    bit          refinement_exact     = 0;
    int unsigned track_tiles_checked  = 0;
    int unsigned refinements_checked  = 0;
    int unsigned refinements_split    = 0;
    int unsigned face_gaps_checked    = 0;

    // Word 0 of face i leaves D + 1 edges after word 0 of face i-1 unless one of them waits.
    typedef struct {
        int unsigned     face;
        longint unsigned edges;
    } face_gap_t;

    face_gap_t       face_gaps [$];
    int              credits            = 0;
    longint unsigned busy_edge          = 0;
    longint unsigned record_busy_edge   = 0;
    bit              previous_face_seen = 0;
    int unsigned     previous_face      = 0;
    longint unsigned previous_face_edge = 0;

    initial
        for (int i = 0; i < 4; i++)
            next_index[i] = '0;

    task automatic expect_word(input logic [31:0] word);
        expected.push_back(word);
    endtask

    task automatic clear_expected();
        expected.delete();
    endtask

    task automatic miss(input string message);
        note_failure();
        $error("record_checker: %s", message);
    endtask

    task automatic clear_tile_timing();
        fde_bench_pkg::track_enables = 0;
        fde_bench_pkg::track_writes  = 0;
        fde_bench_pkg::refinements.delete();
        face_gaps.delete();
        previous_face_seen = 0;
    endtask

    // Refinement times and track table accesses of one tile. Its faces x rounds x 5 x 4 landmark evaluations give
    // the rounds.
    task automatic check_tile_timing(input logic [31:0] words [$]);
        int unsigned     faces;
        int unsigned     rounds;
        longint unsigned duration;
        fde_bench_pkg::refinement_t entry;
        faces  = words[0][12:8];
        rounds = faces == 0 ? 0 : words[4][23:0] / (20 * faces);
        duration = fde_bench_pkg::refinement_cycles(rounds);

        foreach (face_gaps[i]) begin
            face_gaps_checked++;
            if (face_gaps[i].edges != duration + 1)
                miss($sformatf("word 0 of face %0d left %0d edges after face %0d, expected %0d with %0d rounds",
                               face_gaps[i].face, face_gaps[i].edges, face_gaps[i].face - 1, duration + 1, rounds));
        end

        // The track table is idle between tiles, so the sums since the last tile-done record belong to this tile.
        if (fde_bench_pkg::track_monitors > 0) begin
            track_tiles_checked++;
            if (fde_bench_pkg::track_writes != TRACK_WRITES_PER_FACE * faces
                || fde_bench_pkg::track_enables != (TRACK_READS_PER_FACE + TRACK_WRITES_PER_FACE) * faces)
                miss($sformatf("the track table macro was enabled in %0d cycles with %0d writes for %0d faces, expected %0d and %0d",
                               fde_bench_pkg::track_enables, fde_bench_pkg::track_writes, faces,
                               (TRACK_READS_PER_FACE + TRACK_WRITES_PER_FACE) * faces, TRACK_WRITES_PER_FACE * faces));
        end

        if (fde_bench_pkg::landmark_monitors > 0) begin
            if (fde_bench_pkg::refinements.size() != faces)
                miss($sformatf("the landmark unit refined %0d faces, the tile-done record at edge %0d gives %0d",
                               fde_bench_pkg::refinements.size(), record_edge, faces));
            foreach (fde_bench_pkg::refinements[i]) begin
                entry = fde_bench_pkg::refinements[i];
                if (entry.face != i)
                    miss($sformatf("refinement %0d of the tile was face %0d", i, entry.face));
                if (entry.waited) begin
                    refinements_split++;
                    if (refinement_exact)
                        miss($sformatf("face %0d has a split pixel pair, which this run's cases exclude", entry.face));
                end else begin
                    refinements_checked++;
                    if (entry.cycles != duration)
                        miss($sformatf("face %0d took %0d cycles from PHASE_INIT to PHASE_OUTPUT, expected %0d with %0d rounds",
                                       entry.face, entry.cycles, duration, rounds));
                end
            end
        end
        clear_tile_timing();
    endtask

    function automatic string record_text(input logic [31:0] words [$]);
        string text = "";
        foreach (words[i])
            text = {text, $sformatf(" %h", words[i])};
        return text;
    endfunction

    task automatic finish_record();
        logic [2:0] kind;
        logic [31:0] wanted [$];
        bit differs;
        kind = record[0][26:24];
        records++;

        // error records leave the comparison
        if (kind == RECORD_ERROR) begin
            previous_face_seen = 0;
            error_records++;
            drop_sum = drop_sum + record[0][15:0];
            drop_causes = drop_causes | record[0][18:16];
            if (record[0][23:19] != 0 || record[0][15:0] == 0) begin
                note_failure();
                $error("record_checker: malformed error record%s at edge %0d", record_text(record), cycle);
            end
            for (int i = 1; i < 8; i++)
                if (record[i][26:0] != 0) begin
                    note_failure();
                    $error("record_checker: error record word %0d is not zero%s", i, record_text(record));
                end
            return;
        end

        // own records in order
        if (expected.size() < 8) begin
            note_failure();
            $error("record_checker: record%s at edge %0d was not expected", record_text(record), cycle);
        end else begin
            differs = 0;
            for (int i = 0; i < 8; i++) begin
                wanted.push_back(expected[i]);
                if (record[i] !== expected[i])
                    differs = 1;
            end
            for (int i = 0; i < 8; i++)
                void'(expected.pop_front());
            if (differs) begin
                note_failure();
                $error("record_checker: record%s at edge %0d, expected%s", record_text(record), cycle, record_text(wanted));
            end
        end
        if (kind == RECORD_TILE_DONE) begin
            check_tile_timing(record);
            tile_done_count++;
            tile_done_edges.push_back(record_edge);
            evaluations = evaluations + record[3][23:0];
            lanes = record[1][22:20];
        end else if (kind == RECORD_FACE) begin
            face_count++;
            if (refinement_exact && previous_face_seen && record[7][3:0] == previous_face + 1
                && record_busy_edge + 3 < previous_face_edge)
                face_gaps.push_back('{face: record[7][3:0], edges: record_edge - previous_face_edge});
            previous_face_seen = 1;
            previous_face      = record[7][3:0];
            previous_face_edge = record_edge;
        end
    endtask

    always @(posedge clk) begin
        // Own words may wait while the copy's credit count is low or a passed word comes up.
        if (valid === 1'b1)
            credits = credits - 1;
        if (credit === 1'b1)
            credits = credits + 1;
        if (window)
            credits = 0;
        if (credits < 3 || passed_valid === 1'b1)
            busy_edge = cycle;

        if (window) begin
            // partial records are lost in a reset
            record.delete();
            for (int i = 0; i < 4; i++)
                next_index[i] = '0;
            clear_tile_timing();
        end else if (valid === 1'b1) begin
            logic [1:0] source;
            logic [2:0] index;
            source = data[31:30];
            index  = data[29:27];

            // word tags
            if ($isunknown(data)) begin
                note_failure();
                $error("record_checker: unknown word %h at edge %0d", data, cycle);
            end else if (source == 2'd3) begin
                note_failure();
                $error("record_checker: word %h at edge %0d names source copy 3", data, cycle);
            end else begin
                if (index != next_index[source]) begin
                    note_failure();
                    $error("record_checker: word %h of copy %0d at edge %0d has index %0d, expected %0d",
                           data, source, cycle, index, next_index[source]);
                end
                next_index[source] = index + 3'd1;

                // own words
                if (source == copy_id) begin
                    if (index == 0) begin
                        record.delete();
                        record_edge = cycle;
                        record_busy_edge = busy_edge;
                    end
                    record.push_back(data);
                    if (index == 7 && record.size() == 8)
                        finish_record();
                    if (index == 7)
                        record.delete();
                end
            end
        end
    end

endmodule
